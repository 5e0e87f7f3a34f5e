# Late kit update on the closed database: banned cells out, repair under the raised wire capacitance, routing of the changed nets

set flow_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/vt_swap.tcl
set kit $::env(KIT_DIR)

read_db $::env(KIT_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Wire estimates of the kit update
# The flow estimates clock wires on M5, so that estimate is taken again from
# the raised M5 values.
set_flow_rc
source $kit/kit_rc.tcl
set_wire_rc -clock -layer M5

# Banned cells and their stand-ins, kept out of every repair
set stand_in {}
set file [open $kit/dont_use.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set stand_in {*}$line
  }
}
close $file
if {[dict size $stand_in] == 0} {
  error "no banned cell in $kit/dont_use.txt"
}
set_flow_dont_use
set_dont_use [dict keys $stand_in]

# Cells and wired nets as closed, without the filler
remove_fillers
set closed [eco_record $block]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Banned instances take the stand-in of the same function and footprint
# The swap comes ahead of the parasitic estimates, since a cell changed after
# them and outside the repair stops the repair with EST-0104.
set db [ord::get_db]
set banned_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $stand_in $master]} {
    incr banned_before
    $inst swapMaster [$db findMaster [dict get $stand_in $master]]
  }
}
puts "kit_update: $banned_before banned instances replaced"

# Extracted parasitics of the closed database under the scaled rules
# The stand-ins have the pins of the cells they replace, so the extracted
# values hold for them.
foreach corner $flow_corners {
  read_spef -corner $corner $::env(KIT_SPEF)
}
set figures {}
foreach corner $flow_corners {
  dict set figures setup_wns_ps_${corner}_start [sta::worst_slack -corner $corner -max]
  dict set figures setup_tns_ps_${corner}_start [sta::total_negative_slack -corner $corner -max]
  dict set figures hold_wns_ps_${corner}_start [sta::worst_slack -corner $corner -min]
  dict set figures hold_tns_ps_${corner}_start [sta::total_negative_slack -corner $corner -min]
}
dict set figures slew_violations_start [sta::max_slew_violation_count]
dict set figures capacitance_violations_start [sta::max_capacitance_violation_count]

# Threshold swaps first, which keep every wire (as in the timing ECO stage,
# flow/eco.tcl), never to a banned cell
set setup_margin 5
vt_swap_setup $setup_margin 6 20000

# The incremental global router starts on the closed database's guides, so
# that at the end only the changed nets get new guides (as in the timing ECO
# stage). The placement estimates go in first, so that the repair estimates
# the nets it changes from their placement. With the extracted values alone
# it takes a changed net to have no wire (EST-0027).
source [file dirname [info script]]/grt_layers.tcl
set_flow_grt_layers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $::env(KIT_SPEF)
}

# Repair, sizing first
# Sizing and pin swaps where the threshold swaps left a miss, buffers only
# where those leave one too. Hold repair is buffering by nature.
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap" \
    -skip_vt_swap -skip_crit_vt_swap -verbose
}
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -verbose
}
repair_timing -hold -hold_margin 8 -verbose

# Legalize the new and resized cells only
# Cells in their closed place with pins of the closed shapes are locked, so
# that their wires stay valid.
set locked [eco_lock_unmoved $block $closed]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Changes against the closed database
# A new master counts as resized, a threshold swap too. A cell whose pins
# only changed nets (a pin swap, or a load behind a new buffer) is counted
# apart, since neither its master nor its place changed. Nets that the
# changes reach lose their wires and are routed again (flow/eco_changes.tcl).
set counts [eco_counts $block $closed]
set added [dict get $counts new]
set removed [dict get $counts removed]
set resized [expr {[dict get $counts resized] + [dict get $counts flavour]}]
set moved [dict get $counts moved]
set pins_changed [dict get $counts pins]
eco_unwire $block $closed

# Nets left to route
# The count is taken from the nets themselves. The second count holds the new
# nets, and any net that had no wire at the start.
set unwired 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    if {[dict exists $wired [$net getName]]} {
      incr unwired
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr new_nets
    }
  }
}
set banned_after 0
foreach inst [$block getInsts] {
  incr banned_after [dict exists $stand_in [[$inst getMaster] getName]]
}
foreach corner $flow_corners {
  dict set figures setup_wns_ps_${corner}_repaired [sta::worst_slack -corner $corner -max]
  dict set figures setup_tns_ps_${corner}_repaired [sta::total_negative_slack -corner $corner -max]
  dict set figures hold_wns_ps_${corner}_repaired [sta::worst_slack -corner $corner -min]
  dict set figures hold_tns_ps_${corner}_repaired [sta::total_negative_slack -corner $corner -min]
}
dict set figures slew_violations_repaired [sta::max_slew_violation_count]
dict set figures capacitance_violations_repaired [sta::max_capacitance_violation_count]
set lines [list "banned_before $banned_before" "banned_after $banned_after" "cells_added $added" \
  "cells_removed $removed" "cells_resized $resized" "cells_moved $moved" "cells_pins_changed $pins_changed" \
  "nets_unwired $unwired" "nets_new $new_nets"]
dict for {key value} $figures {
  lappend lines [format "%s %.1f" $key $value]
}
write_report kit_eco.rpt [join $lines "\n"]
puts [join $lines "\n"]
if {$banned_after} {
  error "$banned_after banned instances left"
}

global_connect

# Guides for the changed nets only, as in the timing ECO stage
global_route -end_incremental -congestion_report_file $build/reports/kit_eco_congestion.rpt
require_guides [$block getNets]

# The detailed router runs in a session of its own (flow/eco_route.tcl),
# under the allocator that the make file gives it. With KIT_ECO_ROUTE = 0
# the make file stops here, for a trial on a database whose routing is
# unfinished.
puts "kit_update: [expr {$unwired + $new_nets}] nets without wires, left to the detailed router"
write_db $build/kit_grt.odb
write_def $build/kit_grt.def
