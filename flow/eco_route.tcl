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
# ECO_ROUTE_CONTINUE=1 reads a database whose nets all have wires from the
# router's passes up to ECO_ROUTE_FIRST_PASS - 1, such as the router's
# snapshot of a route stopped with its session, and routes on from it pass
# by pass (route_on, flow/route_changed.tcl) until the route is clean or the
# next pass would likely end after ECO_ROUTE_HOURS; it then writes the
# database, also as the pass's snapshot in ROUTE_SNAPSHOT_DIR, for the next
# continuation. Its first pass sets up every worker box and stops with
# DRT-1231 where a wire touches a pin in a box that holds none of the pin's
# access points: the router's wires end on the edges of the boxes that laid
# them, so at three flop pins of run 22 a pass on the same boxes as the
# pass before stopped ten minutes in. The nets whose wires touch a pin so
# on the first pass's boxes (flow/pin_crossings.py) therefore lose their
# wires first and are routed again from their guides. A pass stopped by an
# error keeps the passes before it: the database is written, then the
# error raised.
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
  set first_pass $::env(ECO_ROUTE_FIRST_PASS)
  set crossings $build/reports/$::env(ECO_ROUTE_REPORT)_crossings.txt
  exec openroad -python -no_splash -exit [file dirname [info script]]/pin_crossings.py \
    $::env(ECO_ROUTE_IN) $crossings 0 >@ stdout 2>@ stderr
  if {[file size $crossings] > 0} {
    unwire_listed $crossings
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
if {$continue} {
  set pass [route_on $report $first_pass $::env(ECO_ROUTE_HOURS)]
} else {
  route_changed $report
  set pass $::env(DROUTE_END_ITER)
}
set markers [route_markers $report]
write_db $::env(ECO_ROUTE_OUT)
if {$markers > 0 || [info exists ::route_on_error]} {
  if {$continue} {
    file mkdir $::env(ROUTE_SNAPSHOT_DIR)
    write_db $::env(ROUTE_SNAPSHOT_DIR)/drt_iter$pass.odb
  }
  puts "eco_route: $markers markers left after pass $pass; the database is written unfinished"
  if {[info exists ::route_on_error]} {
    error "eco_route: the pass after pass $pass stopped: $::route_on_error"
  }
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
