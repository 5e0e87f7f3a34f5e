# Detailed routing of an ECO
#
# Reads $ECO_ROUTE_IN, whose changed nets have guides and no wires, and
# writes $ECO_ROUTE_OUT. It runs in a session of its own, since
# the make file loads jemalloc for the detailed router, and under jemalloc
# the global router stopped with signal 11 as it started incremental on run
# 12's routed database (grt::Net::hasStackedVias); under the C library's
# allocator the same start ran through (runs/15_density_cap.rst).
#
# ECO_ROUTE_WHOLE=1 (the make file's default) takes the wires off every
# signal net and routes the whole block again from the guides (unwire_all):
# the ECO's guides for the changed nets, global routing's for the rest. It
# costs a whole detailed route (5 h 24 min in run 19; on a slower machine
# the first pass alone took 1 h 56 min in run 22).
#
# ECO_ROUTE_WHOLE=0 routes incremental: the nets that kept their wires keep
# them, the cells beside each cell that the ECO added, moved or resized
# (against ECO_ROUTE_BEFORE, the database that the ECO started from) lose
# the wires of their signal nets (unwire_neighbours, flow/route_changed.tcl),
# and the router's first three passes route only the nets without wires
# before its later passes repair the markers. In run 22 it raised DRT-1231
# ten minutes into its first pass, at D and SI pins of three flops whose
# nets it was routing, and was stopped by hand; the incremental routes of
# runs 17 and 18 stopped so, and their retries stopped again. The router
# raises it when every access point of a pin lies outside the worker's box.
#
# ECO_ROUTE_CONTINUE=1 reads a database whose nets all have wires, such as
# the router's last snapshot of a route stopped with its session, and
# routes on from it. The router's first pass on a wired block sets up every
# worker box, and stops with DRT-1231 where a wire of its own earlier pass
# touches a pin in a box that holds none of the pin's access points (run
# 22: three flop pins, ten minutes in). ECO_ROUTE_UNWIRE names a file of
# nets, one a line, that lose their wires first (flow/pin_crossings.py
# lists those whose wires touch a pin so), and are routed again from their
# guides.
#
# A route that ends with markers left (DROUTE_END_ITER below what it needs)
# is written all the same, with its marker count; one that ends clean must
# pass the antenna check and have every net routed.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_changes.tcl
source [file dirname [info script]]/route_changed.tcl

read_db $::env(ECO_ROUTE_IN)
set_flow_rc

set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unwired
  }
}
puts "eco_route: $unwired nets without wires"
set continue [expr {[info exists ::env(ECO_ROUTE_CONTINUE)] && $::env(ECO_ROUTE_CONTINUE)}]
set whole [expr {[info exists ::env(ECO_ROUTE_WHOLE)] && $::env(ECO_ROUTE_WHOLE)}]

if {$continue} {
  if {$unwired != 0} {
    error "eco_route: a route goes on only from a database whose nets all have wires"
  }
  if {[info exists ::env(ECO_ROUTE_UNWIRE)]} {
    unwire_listed $::env(ECO_ROUTE_UNWIRE)
  }
} elseif {$unwired == 0} {
  # A database that the ECO left with every net wired passes on as it is
  write_db $::env(ECO_ROUTE_OUT)
  exit
} elseif {$whole} {
  unwire_all
} else {
  unwire_neighbours $::env(ECO_ROUTE_BEFORE) 1.0
}

set report $build/reports/$::env(ECO_ROUTE_REPORT)_drc.rpt
route_changed $report
set markers [route_markers $report]
write_db $::env(ECO_ROUTE_OUT)
if {$markers > 0} {
  puts "eco_route: $markers markers left after pass $::env(DROUTE_END_ITER); the database is written unfinished"
  exit
}
set antennas [check_antennas -report_file $build/reports/$::env(ECO_ROUTE_REPORT)_antennas.rpt]
# The antenna repair is global-router code, which is not run under jemalloc
# here: a violation stops the stage, for a repair of its own.
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO's detailed routing"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
