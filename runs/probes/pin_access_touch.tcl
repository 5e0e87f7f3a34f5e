# Probe: do the wires of a routed block meet each pin at one of its access
# points? It reads PROBE_DB and, with PROBE_PA = 1, runs the detailed
# router's pin access first (as detailed_route does), which rewrites the
# access points in the database.
#
#   env PROBE_DB=build/register_cache/eco_grt.odb PROBE_PA=1 PROBE_SETUP=1 FLOW_BUILD=build/register_cache \
#     NUM_CORES=4 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit -threads 4 <this file>
#
# For each pin of a standard cell on a net with wires, it takes the wire's
# via and path points that lie on the pin's shapes on the pin's layer, and
# looks for them among the access points of the pin's master pin, of every
# pin-access class, relative to the instance's origin. The router raises
# DRT-1231 when a net's wire meets a pin inside a worker's box and none of
# the pin's access points lies in that box. It then names the three nets on
# which the ECO's route of run 16 stopped (runs/17_eco_route.rst).
#
# Results: the flow's routed gcd example, 1,173 pins, none met away from an
# access point (1 s). Run 16's ECO database (flow/eco.tcl of 6bb21f9):
# without pin access, 257 nets with a pin met away from the stored access
# points (cells of new masters, whose access points the database did not
# hold yet); after pin access, 499,918 pins, none met away from an access
# point, the three nets included (554 s, 2.4 GB). The probe cannot tell an
# access point of the instance's own class from one of another class of
# the same master (the Tcl interface gives no class of an access point), so
# it does not predict DRT-1231 here.

# PROBE_SETUP = 0 reads a database that carries its own technology, such as
# the flow's gcd example, without the project's set-up.
if {$::env(PROBE_SETUP)} {
  source [file dirname [info script]]/../../flow/setup.tcl
  read_db $::env(PROBE_DB)
  set_flow_rc
} else {
  read_db $::env(PROBE_DB)
}
set block [ord::get_db_block]
if {$::env(PROBE_PA)} {
  pin_access
}
# master coordinates to the design's, for the row orientations R0 and MX
proc to_design {inst x y} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  switch $orient {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "orientation $orient of [$inst getName]" }
  }
}
# every access point of each master pin, of every pin-access class, relative to the instance origin
set mpin_aps {}
foreach ap [$block getAccessPoints] {
  set mp [$ap getMPin]
  if {$mp eq "NULL"} continue
  dict set mpin_aps $mp [$ap getPoint] 1
}
puts "probe: [dict size $mpin_aps] master pins with access points"
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set ps [odb::dbWirePathShape]
set flagged {}
set checked 0
set nopref 0
set untouched 0
set t0 [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set pts {}
  $itr begin $w
  while {[$itr getNextPath $path]} {
    set p [$path cget -point]
    lappend pts [list [[$path cget -layer] getName] [$p x] [$p y]]
    while {[$itr getNextShape $ps]} {
      set p [$ps cget -point]
      lappend pts [list [[$ps cget -layer] getName] [$p x] [$p y]]
      set s [$ps cget -shape]
      if {[$s isVia]} {
        # a via's bottom layer
        set v [$s getTechVia]
        if {$v ne "NULL"} { lappend pts [list [[$v getBottomLayer] getName] [$p x] [$p y]] }
      }
    }
  }
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr checked
    set aps [$it getPrefAccessPoints]
    if {[llength $aps] == 0} { incr nopref }
    lassign [$inst getLocation] ox oy
    set touch {}
    foreach mpin [[$it getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set lay [[$box getTechLayer] getName]
        lassign [to_design $inst [$box xMin] [$box yMin]] x1 y1
        lassign [to_design $inst [$box xMax] [$box yMax]] x2 y2
        if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
        if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
        foreach pt $pts {
          lassign $pt l x y
          if {$l eq $lay && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend touch [list $x $y]
          }
        }
      }
    }
    if {$touch eq {}} { incr untouched }
    set hits {}
    foreach mpin [[$it getMTerm] getMPins] {
      foreach tp [lsort -unique $touch] {
        lassign $tp x y
        if {[dict exists $mpin_aps $mpin [list [expr {$x - $ox}] [expr {$y - $oy}]]]} { lappend hits $tp }
      }
    }
    if {$touch ne {} && $hits eq {}} { dict lappend flagged [$net getName] "[$inst getName]/[[$it getMTerm] getName] at [lsort -unique $touch]" }
  }
}
puts "probe: $checked pins on wired nets, $nopref without a preferred access point, $untouched met by no wire point, [dict size $flagged] nets with a pin met away from its access point ([expr {[clock seconds] - $t0}] s)"
foreach n {net18066 net18039 net18034} {
  if {[dict exists $flagged $n]} { puts "probe: $n flagged: [dict get $flagged $n]" } else { puts "probe: $n not flagged" }
}
set i 0
dict for {n pins} $flagged { if {[incr i] > 40} break; puts "probe:   $n [llength $pins] pins, [lrange $pins 0 1]" }
