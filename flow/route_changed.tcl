# Detailed routing of the nets that an ECO left without wires
# A routed block can stop the router with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. Such a net loses its wires too,
# and the router starts again. The error that the router returns carries
# only the message's number, so the pins are read from the router's log
# lines, which are copied to a string as they print.
proc route_changed {report} {
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$round == 3 || ![string match *DRT-1231* "$message $output"]} {
      error $message
    }
    set nets {}
    foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {[dict size $nets] == 0} {
      error "DRT-1231 names no pin of the block: $message"
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_changed: DRT-1231, [dict size $nets] more nets rerouted: [dict keys $nets]"
  }
}

# The scan-enable nets of the scan flops lose their wires before an ECO's
# detailed routing. On run 16's timing ECO the router stopped with DRT-1231
# three times, each time at the SE pin of an untouched SDFHx1 on a wired
# scan-enable net, 45 minutes into a first pass that each retry repeats
# (runs/17_eco_route.rst). The cause inside the router was not found. The
# scan-enable nets carry 18,738 pins on 235 nets, 4% of the block's pins,
# and are timed in shift mode only, at 10 ns, so routing them again costs
# the mission mode nothing. Returns the number of nets unwired.
proc unwire_scan_enable {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || ![string match SDF* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "scan flop [$inst getName] has no net on SE"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {[dict size $nets] == 0} {
    error "no scan flop found: the scan-enable nets cannot be unwired"
  }
  set unwired 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  require_guides [dict values $nets]
  puts "unwire_scan_enable: [dict size $nets] scan-enable nets, $unwired of them unwired"
  return $unwired
}
