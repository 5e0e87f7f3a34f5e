# Faulty copy of the placed block for the floorplan check: bank 2 turned, bank 6 off its tracks,
# iq_hit[0] moved east

set build $::env(FLOW_BUILD)
read_db $build/placed.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[2\\?\]\.} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
  if {[regexp {^g_bank\\?\[6\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.006]}]
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm "iq_hit\[0\]"] getBPins] {
  foreach box [lrange [$pin getBoxes] 0 0] {
    set layer [$box getTechLayer]
    set height [$box getDY]
    set width [$box getDX]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] \
      [$die xMax] [expr {[$die yMax] / 2 + $height}]
  }
}

write_db $build/faulty.odb
