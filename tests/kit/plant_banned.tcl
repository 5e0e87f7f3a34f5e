# Copy of a database with banned cells planted, for a trial of the kit update's ECO stage
# usage: PLANT_IN=in.odb PLANT_OUT=out.odb openroad -exit tests/kit/plant_banned.tcl

set flow_corners {SS}
source [file dirname [info script]]/../../flow/setup.tcl
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Ten cells of each family that has a stronger cell in the block, in place
# The planted cell is narrower, so its pins no longer meet their wires. The
# copy serves the repair and the change count, not routing.
set plants {
  AOI22x1_ASAP7_75t_SL AOI22xp33_ASAP7_75t_SL
  AOI211x1_ASAP7_75t_SL AOI211xp5_ASAP7_75t_SL
  OAI22x1_ASAP7_75t_SL OAI22xp33_ASAP7_75t_SL
  AOI22x1_ASAP7_75t_R AOI22xp33_ASAP7_75t_SL
  AOI211x1_ASAP7_75t_R AOI211xp5_ASAP7_75t_SL
  OAI22x1_ASAP7_75t_R OAI22xp33_ASAP7_75t_SL
}
set planted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $plants $master] && (![dict exists $planted $master] || [dict get $planted $master] < 10)} {
    dict incr planted $master
    $inst swapMaster [$db findMaster [dict get $plants $master]]
  }
}
dict for {master count} $planted {
  puts "plant: $count of $master made [dict get $plants $master]"
}
if {[dict size $planted] == 0} {
  error "no cell to plant"
}
write_db $::env(PLANT_OUT)
write_def [file rootname $::env(PLANT_OUT)].def
