# Timing of a database under the kit update's raised wire capacitance, for one sign-off mode and corner

# Each corner is timed alone, as sign-off does. With three corners loaded,
# hold at SS and FF read up to 19 ps better on run 7, and the memory rose
# from about 4 GB to 6.6 GB.
set corner $::env(KIT_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/setup.tcl
set kit $::env(KIT_DIR)
set name $::env(KIT_REPORT)
set mode $::env(KIT_MODE)
set spef $build/$name.spef

read_db $::env(KIT_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Extraction with the scaled rules, once for every mode and corner
# The database is not written here, since extraction drops the router's patches.
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/kit_rcx.rules
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}
read_spef -corner $corner $spef

set lines {}
foreach {check path} {setup max hold min} {
  lappend lines [format "%s_wns_ps_%s_%s %.1f" $check $mode $corner [sta::worst_slack -corner $corner -$path]]
  lappend lines [format "%s_tns_ps_%s_%s %.1f" $check $mode $corner [sta::total_negative_slack -corner $corner -$path]]
}
lappend lines "slew_violations_${mode}_$corner [sta::max_slew_violation_count]" \
  "capacitance_violations_${mode}_$corner [sta::max_capacitance_violation_count]"
report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build/reports/${name}_${mode}_setup_$corner.rpt
report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build/reports/${name}_${mode}_hold_$corner.rpt
write_report ${name}_${mode}_$corner.rpt [join $lines "\n"]
puts [join $lines "\n"]
