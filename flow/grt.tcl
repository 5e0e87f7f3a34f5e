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
# No hold repair here. On global-route estimates it stalled on scan hops
# between clock-gate groups (runs 13 and 14), adding a buffer a pass with no
# gain; capped at 0.25% of the cells (run 14) its 331 buffers landed on bank
# 1's fill-register inputs, behind drivers with up to 488 ps of slew, and
# setup fell from +5.3 to -270.7 ps. Hold is repaired by the timing ECO on
# the routed database with extracted parasitics, which mended run 12's hold
# with 74 buffers (flow/eco.tcl).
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
