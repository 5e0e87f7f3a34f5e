# Timing ECO on the routed block: repair with extracted parasitics, reroute the touched nets

set flow_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/vt_swap.tcl

read_db $build/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# Extracted parasitics of the routed stage report, read once for each corner
# Extracting in this session would drop the router's patches from the database.
foreach corner $flow_corners {
  read_spef -corner $corner $build/routed.spef
}
report_worst_slack -max > $build/reports/eco_slack_before.rpt
report_worst_slack -min >> $build/reports/eco_slack_before.rpt
report_tns >> $build/reports/eco_slack_before.rpt

# Nothing to mend, or no repair asked for: the routed database passes on as it is
if {!$::env(ECO_REPAIR)} {
  puts "eco: ECO_REPAIR is 0, the routed database passes on unrepaired"
  write_db $build/eco_grt.odb
  exit
}
# The 40 ps of setup margin covers what the late kit update's wire
# capacitance takes from the longest paths at SS (the specification, Timing
# budget, Kit-update margin).
set setup_margin 40
# The fanout count is left out: no fanout limit is set, and the count crashes
# the timer (signal 11 in CheckFanouts) on this database.
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= 0 && $violations == 0} {
  puts "eco: setup with its margin, hold, slew and capacitance met, nothing to repair"
  write_db $build/eco_grt.odb
  exit
}

# Cells as routed
set record [eco_record $block]

# Threshold swaps first
# A swap keeps every pin where it was, so its nets keep their wires, on the
# extracted values that hold for them. The resizer's own swaps would take
# the wires off every net that they touch (flow/vt_swap.tcl).
vt_swap_setup $setup_margin 6 20000
report_worst_slack -max > $build/reports/eco_slack_vt_swap.rpt
report_tns >> $build/reports/eco_slack_vt_swap.rpt

# Repair
# The incremental global router starts on the routed database's guides
# before the repair, follows each net that the repair changes, and at its
# end gives only those nets new guides, while every other net keeps the
# guides that its wires follow. After a whole new global route instead, the
# detailed router took up the whole core again (run 12: 15,171 violations at
# 70% of its first pass). Started only after the repair, it left the changed
# nets as they were: on run 12's route the 251 new nets got no guides, and
# on the flow's small example marking the touched nets changed nothing and
# 83 of 114 nets whose guides had been taken off got none back and stayed
# unrouted (runs/probes/eco_guides.tcl).
# The repair estimates each net that it changes from its placement, under
# the extracted values of the rest. With global-route estimates the
# incremental router stopped the setup repair with an edge usage below zero
# (GRT-0229); on placement estimates one trial stopped in the setup repair
# with a pin without a segment (GRT-0703), while the electrical and hold
# repairs ran through (runs/12_routed.rst). With the extracted values alone
# the repair takes a changed net to have no wire (EST-0027).
source [file dirname [info script]]/grt_layers.tcl
set_flow_grt_layers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build/routed.spef
}
repair_design
# Sizing and pin swaps where the threshold swaps left a miss, buffers only
# where those leave one too. The resizer swaps no threshold here, since its
# swaps would take wires off.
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
# Cells in their routed place with pins of the routed shapes are locked, so
# that their wires stay valid.
set locked [eco_lock_unmoved $block $record]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Nets that the changes reach lose their wires and are routed again
set counts [eco_counts $block $record]
set rewired [eco_unwire $block $record]
set lines {}
dict for {class count} $counts {
  lappend lines "cells_$class $count"
}
lappend lines "nets_unwired $rewired"
write_report eco_changes.rpt [join $lines "\n"]
puts "eco: [join $lines {, }]"
global_connect

# Guides for the changed nets only
# On a database with wires the detailed router runs incremental: its first
# three passes route the nets without wires along their guides and leave
# the nets that still have theirs as they are. It routes no net without a
# guide, so such a net stops the stage here.
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
require_guides [$block getNets]

# The detailed router runs in a session of its own (flow/eco_route.tcl),
# under the allocator that the make file gives it.
write_db $build/eco_grt.odb
