# Clock tree stage: trees of clk and hclk, then setup and hold repair at SS and FF

set flow_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/placed.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# Bank clock pins off the tree
# The tree builder gives the 16 SRAM clock pins (25 fF each) a macro tree of
# their own, clocked well ahead of the flops, and skips a net that already has
# a buffer. So we take the pins off before the tree, and drive each bank's two
# from a buffer of its own beside them, fed from the nearest leaf.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$pin is on [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
  }
  lappend banks $inst
}

# Clock gates by cluster
source [file dirname [info script]]/clock_gates.tcl
clone_wide_clock_gates 100 50

# Trees
# Clusters of at most 10 sinks within 30 um keep each leaf net short enough
# for the 60 ps clock-pin slew at TT; the default of 20 sinks in 50 um gave
# leaf nets of 100 ps and more on the placement estimate. BUFx16f and BUFx24
# beside BUFx12f mended most of the rest, but put 60 ps on the insertion.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L

# Trunk
# The tree builder puts its root at the sinks' centre, about 110 um from the
# clk pin on the south edge, and leaves that wire to the port's driver. So
# repeaters go every 25 um from the port to the loads that the tree builder
# left on it.
proc buffer_clock_trunk {port_name master_name step_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    error "clock port $port_name drives nothing"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $loads]}]
  set target_y [expr {$sum_y / [llength $loads]}]

  # The first repeater stands in the gap between banks next to the port, just
  # inside the core, so that the port's driver sees a short wire.
  set first_x $port_x
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu 1.0]
  set first_y [expr {min(max($port_y, [$core yMin] + $inside), [$core yMax] - $inside)}]
  set halo [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank [$inst getBBox]
    if {$first_x > [$bank xMin] - $halo && $first_x < [$bank xMax] + $halo
        && $first_y >= [$bank yMin] - $halo && $first_y <= [$bank yMax] + $halo} {
      if {$first_x - [$bank xMin] < [$bank xMax] - $first_x} {
        set first_x [expr {[$bank xMin] - 2 * $halo}]
      } else {
        set first_x [expr {[$bank xMax] + 2 * $halo}]
      }
    }
  }

  # Repeaters every step from there towards the loads' centre
  set step [ord::microns_to_dbu $step_um]
  set dx [expr {$target_x - $first_x}]
  set dy [expr {$target_y - $first_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set driven $net
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set x [expr {int($first_x + $fraction * $dx)}]
    set y [expr {int($first_y + $fraction * $dy)}]
    set buffer [odb::dbInst_create $block $master ${port_name}_trunk_$i]
    set trunk [odb::dbNet_create $block ${port_name}_trunk_${i}_net]
    $trunk setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $trunk
    }
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $trunk
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $trunk
    puts [format "%s_trunk_%d at %.1f %.1f um" $port_name $i [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

buffer_clock_trunk clk BUFx12f_ASAP7_75t_L 25.0
# The hclk tree sits in the south-west corner, 60 um from its pin along the
# bank row: one buffer at the pin takes that wire off the port.
buffer_clock_trunk hclk BUFx12f_ASAP7_75t_L 100.0

# Bank clock buffers on the nearest leaves
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no leaf buffer of the clk tree"
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach inst $banks {
  set name [$inst getName]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  set x [expr {$pin_x - [ord::microns_to_dbu 3.0]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  regexp {(\d+)} $name -> bank
  # One buffer for each clock pin: a bank's pins are on its outer edge, and
  # the nearest row is past the bank's other end, 27 um away, where one
  # BUFx12f for both 25 fF pins gave 100 ps of slew.
  foreach pin {wclk rclk} {
    set buffer_name bank_clock_${bank}_$pin
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin] connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
  }
  puts [format "bank_clock_%s fed from %s, %.1f um away" $bank [$best getName] [ord::dbu_to_microns $best_distance]]
}

detailed_placement

# Scan chains in clock-leaf order
source [file dirname [info script]]/scan_reorder.tcl

# Constraints with the built tree
# Port budgets now count from the propagated mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew_before_repair.rpt
report_worst_slack -max > $build/reports/cts_slack_before_repair.rpt
report_worst_slack -min >> $build/reports/cts_slack_before_repair.rpt

# Setup and hold repair at SS and FF
# The setup margin stands for what routing takes from these placement
# estimates, since the block is routed once and only threshold swaps that
# keep every wire follow (flow/trim.tcl): with a margin of 5 ps here, setup
# lost 52 ps on run 16's worst path from global routing to the extracted
# route. Hold keeps its margin of 8 ps. At 30 ps, 17,649 endpoints were
# under it, and the repair had added 16,623 buffers (5.5% of the area) for
# a hold TNS of -7.85 ns against -8.28 ns at 6,836 buffers, when it was
# stopped (run 24); what routing takes from hold (-17.2 ps at SS and -19.0
# ps at FF at global routing in run 21) is left to the trim's swaps.
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $build/cts.odb
