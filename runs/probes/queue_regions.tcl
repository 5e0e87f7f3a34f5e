# Trial: placement regions for the overflow and miss queues
#
# Sourced by flow/place.tcl ahead of global placement, in a work tree of its
# own (run 14's record, section Placement regions for the queues, first
# trial). Each bus's overflow queue keeps its registers in a square around
# their centroid in run 14's placement; the miss queue's registers go
# between the tag CAM and the cache array at mid-height, as the
# specification places them (section Floorplan). Each square holds the
# unit's registers at 30% of its area, so the gates on their nets have room
# beside them. The regions are inclusive:
# other cells may sit in them too.
set region_density 0.30
set queue_regions {
  u_write_overflow.g_bus[0] 67.1 168.0
  u_write_overflow.g_bus[1] 87.4 169.2
  u_write_overflow.g_bus[2] 51.9 156.6
  u_write_overflow.g_bus[3] 28.0 218.2
  u_miss_replay 75.0 118.0
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {prefix x y} $queue_regions {
  # The database keeps the brackets of generate blocks escaped
  set db_prefix [string map {[ \\[ ] \\]} $prefix]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$db_prefix." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {$members eq {}} {
    error "queue_regions: no register under $prefix"
  }
  set half [expr {sqrt($area / $region_density) / 2.0}]
  set x0 [expr {max([ord::dbu_to_microns [$core xMin]], $x - $half)}]
  set y0 [expr {max([ord::dbu_to_microns [$core yMin]], $y - $half)}]
  set x1 [expr {min([ord::dbu_to_microns [$core xMax]], $x + $half)}]
  set y1 [expr {min([ord::dbu_to_microns [$core yMax]], $y + $half)}]
  set name [string map {. _ [ _ ] {}} $prefix]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "queue_regions: %s, %d registers, %.1f um2, box (%.1f %.1f) (%.1f %.1f)" \
    $prefix [llength $members] $area $x0 $y0 $x1 $y1]
}
