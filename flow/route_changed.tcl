# Detailed routing of the nets that an ECO left without wires
# A routed block can stop the router with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. Such a net loses its wires too,
# and the router starts again.
proc route_changed {report} {
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]} {
      return
    }
    if {$round == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {\S+} $message] {
      set iterm [[ord::get_db_block] findITerm [string trim $word "(),."]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {$nets eq {}} {
      error "DRT-1231 names no pin: $message"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_changed: DRT-1231, [llength $nets] more nets rerouted"
  }
}

# The detailed router routes no net without a guide. An ECO that leaves a
# signal net without wires and without guides stops here, before detailed
# routing.
proc require_guides {nets} {
  set unguided {}
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {$unguided ne {}} {
    error "[llength $unguided] nets without wires and without guides, the first [lrange $unguided 0 4]"
  }
  puts "require_guides: [llength $nets] nets, each routed or with guides"
}
