# Hand-off SDC of one mode, written by the timer from the mode's source

set flow_corners {SS TT FF}
source [file dirname [info script]]/setup.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc
