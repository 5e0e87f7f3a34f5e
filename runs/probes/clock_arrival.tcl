# Probe: clock arrival at every register clock pin at SS on the final
# database, with the SS SPEF of its hand-off views; clock gates left out
#
#   env FLOW_BUILD=build/register_cache FLOW_SDC=constraints/flow.sdc NUM_CORES=2 \
#     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit -threads 2 <this file>
#
# It lists the earliest 15 and the latest 30 pins and each unit's spread.
# The arrivals are the timer's under the flow's constraints, and run higher
# than the insertion of the own check in scripts/signoff_checks.tcl (its
# latest is 487.0 ps at SS on the same database); the order is what the
# probe is for.
# Result on run 17's final database (runs/17_eco_route.rst): 18,738 flops;
# the latest 30 are all event counters (u_counters, mean 491.1 ps against
# 438.8 to 454.1 ps for every other clk unit, latest 511.3 ps); the
# earliest clk flops are in the fill buffer, bank 1 and the cache array
# (410.9 to 413.1 ps); hclk's 74 flops lie at 186.0 to 196.1 ps; 2 min,
# 2.7 GB.

set flow_corners {SS}
source [file dirname [info script]]/../../flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
read_spef -corner SS $build/views/register_cache_SS.spef
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [$pin instance] cell]
  set cname [get_full_name $cell]
  if {[string match */ICG* $cname]} continue
  set arr [get_property $pin arrival_max_rise]
  if {$arr eq "" || $arr eq "INF"} continue
  lappend rows [list $arr [get_full_name $pin] $cname]
}
set rows [lsort -real -index 0 $rows]
puts "flops [llength $rows]"
puts "earliest:"; foreach r [lrange $rows 0 14] { puts [format "  %7.1f %s %s" {*}$r] }
puts "latest:"; foreach r [lrange $rows end-29 end] { puts [format "  %7.1f %s %s" {*}$r] }
# by unit prefix
set units {}
foreach r $rows { set u [lindex [split [lindex $r 1] .] 0]; dict lappend units $u [lindex $r 0] }
dict for {u l} $units { set n [llength $l]; puts [format "unit %-22s %5d flops, min %6.1f mean %6.1f max %6.1f" $u $n [tcl::mathfunc::min {*}$l] [expr {[tcl::mathop::+ {*}$l]/$n}] [tcl::mathfunc::max {*}$l]] }
