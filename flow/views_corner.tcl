# Hand-off views of one corner: extracted SPEF and the Liberty timing model
# The timing model is written with this corner alone loaded, since with
# several corners the fast view takes the slow clock-to-output.

set corner $::env(VIEWS_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/setup.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# Parasitics
# The kit's extraction rules hold one process corner (model 0), so every
# corner is extracted with it.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# Constraints of the func mode without the input drivers
# write_timing_model would count the clock port's driving cell into every
# arc, which the parent then counts again with its own driver.
set source [open $views/${design}_func.sdc]
set model_sdc $views/logs/model_$corner.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
read_spef $views/${design}_$corner.spef

# Timing model
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Area
# The writer gives the cells' area without its semicolon. The parent counts
# the block by its outline, so the outline goes in its place.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set file [open $liberty]
set text [read $file]
close $file
if {![regsub -line {^(\s*area\s*:)\s*[0-9.]+\s*;?\s*$} $text "\\1 $area;" text]} {
  error "no area in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
