# Global routing stage: routes on M2 to M7, repair with routed parasitics

set flow_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# Global route
source [file dirname [info script]]/grt_layers.tcl
set_flow_grt_layers
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Clock nets that the router sent the long way round
# The router moves nets off crowded edges whatever they carry. In run 15 it
# took clknet_2_0_0_clk, a branch of the tree whose three pins span 41 um,
# over 245 um of guides through the scoreboard's crowded columns; the gates
# behind it were clocked 110 ps late at SS, and the stage ended at -65.4 ps
# of setup and -119.7 ps of hold on that branch (runs/15_density_cap.rst).
# A clock net is taken as sent round when its guides run more than four
# times its pins' half-perimeter and 40 um; run 15's ran six times. The
# incremental router takes again only a net whose pins change gcell, so
# each such net's driver moves by 1.2 um and back, through the incremental
# router each way with the layers' derating lifted, and every other net
# keeps its route. These two incremental routes may end congested; the
# repair's incremental routes below take no -allow_congestion, so an
# overflow that is left stops the stage. At the earlier threshold of twice
# the span and 20 um, run 20 found 13 nets at 2.3 to 3.9 times, and the
# overflow that their new routes left stopped the stage in the repair's
# first incremental route (runs/20_write_path.rst). Nets below the
# threshold stay as routed, and the repair and the timing ECO time them so.
proc planar_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [ord::dbu_to_microns $length]
}
proc clock_detours {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    set driver NULL
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $xs] < 2 || $driver eq "NULL"} {
      continue
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set length [planar_guide_length $net]
    if {$length > 4 * $span + 40} {
      lappend found [list $net $driver $length $span]
    }
  }
  return $found
}
set detours [clock_detours]
foreach detour $detours {
  lassign $detour net driver length span
  puts [format "grt: clock net %s sent round: %.0f um of guides for %.0f um of pins" [$net getName] $length $span]
}
if {$detours ne {}} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0
  }
  set step [ord::microns_to_dbu 1.2]
  foreach offset [list $step [expr {-$step}]] {
    global_route -start_incremental
    foreach detour $detours {
      set driver [lindex $detour 1]
      lassign [$driver getLocation] x y
      $driver setLocation [expr {$x + $offset}] $y
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $build/reports/grt_congestion_clock_detours.rpt
  }
  set_flow_grt_layers
  foreach detour $detours {
    lassign $detour net driver length span
    puts [format "grt: clock net %s routed again: %.0f um of guides (was %.0f) for %.0f um of pins" \
      [$net getName] [planar_guide_length $net] $length $span]
  }
}
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/grt_slack_before_repair.rpt
report_worst_slack -min >> $build/reports/grt_slack_before_repair.rpt

# Repair with routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
# The margin stands for what detailed routing takes from global routing's
# estimate: 52 ps on run 16's worst path, whose total grew from 0.14 to
# 9.54 ns. The block is routed once; only threshold swaps follow.
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
# No hold repair here. On global-route estimates it stalled on scan hops
# between clock-gate groups (runs 13 and 14), adding a buffer a pass with no
# gain; capped at 0.25% of the cells (run 14) its 331 buffers landed on bank
# 1's fill-register inputs, behind drivers with up to 488 ps of slew, and
# setup fell from +5.3 to -270.7 ps. Hold is repaired after the tree with a
# margin for what routing takes, and what routing leaves under it is met by
# the finishing stage's threshold swaps (flow/trim.tcl).
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_timing.rpt
check_placement -verbose
global_connect

# Antennas
repair_antennas -iterations 3
check_antennas -report_file $build/reports/grt_antennas.rpt
estimate_parasitics -global_routing

write_db $build/grt.odb

# Congestion map, whole block with the cache array in the centre
# The picture is for the run records, so a failure here leaves the stage's
# database standing.
gui::set_heatmap Routing ShowLegend 1
if {[catch {save_image -width 600 -display_option {{Heat Maps/Routing Congestion} true} \
               -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
               $build/reports/grt_congestion.png} message]} {
  puts "grt: no congestion picture: $message"
}
