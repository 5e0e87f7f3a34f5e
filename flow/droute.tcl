# Detailed routing stage
#
# With ROUTE_SNAPSHOT_DIR set, the router writes its database after each
# pass there (drt_iterN.odb, the router's snapshot), so that a route that
# its session stopped goes on from its last pass (`make route-continue`,
# flow/eco_route.tcl with ECO_ROUTE_CONTINUE). On this machine the route
# takes longer than a working session (runs/24_rebuild.rst).

source [file dirname [info script]]/setup.tcl

read_db $build/grt.odb
set_flow_rc

set here [pwd]
set drc_report [file normalize $build/reports/droute_drc.rpt]
set maze_log [file normalize $build/logs/droute_maze.log]
if {[info exists ::env(ROUTE_SNAPSHOT_DIR)]} {
  file mkdir $::env(ROUTE_SNAPSHOT_DIR)
  set_debug_level DRT snapshot 1
  cd $::env(ROUTE_SNAPSHOT_DIR)
}
detailed_route -output_drc $drc_report -output_maze $maze_log \
  -droute_end_iter $::env(DROUTE_END_ITER) -drc_report_iter_step 5 -verbose 1
cd $here
check_antennas -report_file $build/reports/droute_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/routed.odb
