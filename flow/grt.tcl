# Global routing stage: routes on M2 to M7, repair with routed parasitics

set flow_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# Global route
# M2 and M3 carry the cells' pin access, and at 0.35 and 0.25 the global router
# filled them to 61% and 71% while M6 and M7 stayed near a quarter full, which
# the detailed router could not build. Holding back half of M2 and M3 moves
# the long wires up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/grt_slack_before_repair.rpt
report_worst_slack -min >> $build/reports/grt_slack_before_repair.rpt

# Repair with routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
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
