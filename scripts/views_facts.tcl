# Facts of a finished database that its hand-off views must agree with

source [file dirname [info script]]/../flow/pin_order.tcl

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set facts [open $::env(VIEWS_FACTS) w]

# Outline
set die [$block getDieArea]
puts $facts [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Instances by master
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $facts "master $master $count"
}

# Ports, with the number of cell pins on each port's net
foreach bterm [$block getBTerms] {
  puts $facts [format "port %s %s %s %d" [$bterm getName] [string tolower [$bterm getIoType]] \
    [string tolower [$bterm getSigType]] [[$bterm getNet] getITermCount]]
}

# Routed signal nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts $facts "routed_nets $routed"

# Pin order as the floorplan places it, in the groups whose layers alternate
foreach {edge group} [list west iq_stall west [west_slot_pins] west [west_free_pins] east [east_pins] \
                        south [south_pins]] {
  puts $facts "group $edge [join [pin_layers $edge] /] [join $group]"
}

# Views read back by the tools
set views $::env(VIEWS_DIR)
set design [$block getName]
if {[catch {read_lef $views/$design.lef} error]} {
  puts $facts "readable lef failed: [string map {"\n" " "} $error]"
} else {
  set master [[ord::get_db] findMaster $design]
  puts $facts "readable lef [expr {$master eq "NULL" ? "failed: no macro $design" : "ok [$master getMTermCount] pins"}]"
}
foreach corner {SS TT FF} {
  set library ${design}_$corner
  if {[catch {read_liberty $views/$library.lib} error]} {
    puts $facts "readable liberty_$corner failed: [string map {"\n" " "} $error]"
    continue
  }
  set pins [get_lib_pins -quiet $library/$design/*]
  puts $facts "readable liberty_$corner [expr {[llength $pins] ? "ok [llength $pins] pins" : "failed: no cell $design"}]"
}
close $facts
