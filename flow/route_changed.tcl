# Detailed routing of an ECO and its recovery from DRT-1231
# A routed block can stop the router with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. Such a net loses its wires too,
# and the router starts again. The error that the router returns carries
# only the message's number, so the pins are read from the router's log
# lines, which are copied to a string as they print.
#
# With ROUTE_SNAPSHOT_DIR set, the router writes its database after each pass
# there (drt_iterN.odb, the router's snapshot), so that a route stopped with
# its session can go on from its last pass (flow/eco_route.tcl,
# ECO_ROUTE_CONTINUE).
proc route_changed {report} {
  set here [pwd]
  set report [file normalize $report]
  if {[info exists ::env(ROUTE_SNAPSHOT_DIR)]} {
    file mkdir $::env(ROUTE_SNAPSHOT_DIR)
    set_debug_level DRT snapshot 1
  }
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    if {[info exists ::env(ROUTE_SNAPSHOT_DIR)]} {
      cd $::env(ROUTE_SNAPSHOT_DIR)
    }
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]
    cd $here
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

# Every signal net loses its wires before an ECO's detailed routing, and the
# router builds the whole block again from the guides: those of global
# routing for untouched nets and the ECO's incremental ones for the rest.
# An incremental route on a routed block stopped with DRT-1231 on untouched
# nets again and again: first at SE pins of scan flops on wired scan-enable
# nets (three times in run 17, 45 minutes into a first pass that each retry
# repeats), then, with the scan-enable nets unwired, at SI and D pins of bank
# flops 1 h 45 min in, as the third pass began (run 18). The router raises it
# when a wire that it did not build ends on a pin whose access points all lie
# outside the worker's box; a block routed from guides alone never stopped
# so (runs 12 and 16, clean in 8 and 10 passes). It costs a whole route
# (4 h 08 min in run 16) against two hours or more for each stop.
# Returns the number of nets unwired.
proc unwire_all {} {
  set nets {}
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  if {$unwired == 0} {
    error "unwire_all: no net had wires: this is not a routed database"
  }
  require_guides $nets
  puts "unwire_all: [llength $nets] nets, $unwired of them unwired"
  return $unwired
}

# The cells beside a changed cell: their signal nets lose their wires too
# Before an incremental route, so that the wires that it did not build end
# only on pins whose neighbours are as they were when the wires were laid.
# The DRT-1231 stops of runs 17 and 18 came at pins of unchanged cells (SE,
# SI and D pins of scan and bank flops) in rows that the ECO had filled with
# hold buffers. A changed cell is one that is new, moved or of other pin
# shapes than in the database before the ECO (before_path); a threshold swap
# keeps its shapes and is no change here. Its neighbours are the cells in
# its own row and the rows above and below that come within reach_um of it.
# Clock nets keep their wires, so that the tree's wiring stays as balanced;
# a stop on one of their pins is handled by route_changed.
# Returns the number of nets unwired.
proc unwire_neighbours {before_path reach_um} {
  set block [ord::get_db_block]
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $before_path
  set before {}
  foreach inst [[[$before_db getChip] getBlock] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $before_db
  if {[dict size $before] == 0} {
    error "unwire_neighbours: $before_path holds no cell"
  }

  set reach [ord::microns_to_dbu $reach_um]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set db [ord::get_db]
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend changed $inst
    } elseif {$old_master ne [$master getName]
              && [eco_wiring_shape [$db findMaster $old_master]] ne [eco_wiring_shape $master]} {
      lappend changed $inst
    }
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x0 x1 other
        if {$x1 >= $left && $x0 <= $right && $other ne $inst} {
          dict set neighbours $other 1
        }
      }
    }
  }
  set unwired 0
  set nets {}
  foreach inst [dict keys $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
  }
  require_guides [lsort -unique $nets]
  puts "unwire_neighbours: [llength $changed] cells new, moved or resized, [dict size $neighbours] cells within $reach_um um of them, $unwired more nets unwired"
  return $unwired
}

# The nets named in a file, one a line, lose their wires
# Every name must be a signal or clock net of the block with wires, and
# guides to route it again by.
# Returns the number of nets unwired.
proc unwire_listed {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "unwire_listed: $path names $name, which is no net of the block"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      error "unwire_listed: $path names $name, which is no wired signal or clock net"
    }
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
  }
  require_guides $nets
  puts "unwire_listed: [llength $nets] nets unwired from $path"
  return [llength $nets]
}

# The detailed router's default pass schedule, passes 0 to 33 (FlexDR's
# strategy, with its default shape cost of 8 and marker cost of 32): worker
# size in routing cells, offset, maze iterations, DRC, marker and fixed-shape
# costs, marker decay, rip-up mode and whether to follow the guides. A clean
# route of this block ended by pass 15 (runs 16 and 19).
proc drt_schedule {} {
  return {
    {7 0 3 8 0 8 0.950 ALL 1}
    {7 -2 3 8 8 8 0.950 ALL 1}
    {7 -5 3 8 8 8 0.950 ALL 1}
    {7 0 8 8 32 16 0.950 DRC 0}
    {7 -1 8 8 32 16 0.950 DRC 0}
    {7 -2 8 8 32 16 0.950 DRC 0}
    {7 -3 8 8 32 16 0.950 DRC 0}
    {7 -4 8 8 32 16 0.950 DRC 0}
    {7 -5 8 8 32 16 0.950 DRC 0}
    {7 -6 8 8 32 16 0.950 DRC 0}
    {7 0 8 16 32 24 0.950 DRC 0}
    {7 -1 8 16 32 24 0.950 DRC 0}
    {7 -2 8 16 32 24 0.950 DRC 0}
    {7 -3 8 16 32 24 0.950 DRC 0}
    {7 -4 8 16 32 24 0.950 DRC 0}
    {7 -5 8 16 32 32 0.950 DRC 0}
    {7 -6 8 16 32 32 0.950 DRC 0}
    {7 -3 8 8 32 32 0.950 ALL 0}
    {7 0 8 32 32 32 0.950 DRC 0}
    {7 -1 8 32 32 32 0.950 DRC 0}
    {7 -2 8 32 32 80 0.950 DRC 0}
    {7 -3 8 32 32 80 0.950 DRC 0}
    {7 -4 8 32 32 80 0.950 DRC 0}
    {7 -5 8 8 32 80 0.950 NEARDRC 0}
    {7 -6 8 32 32 80 0.950 DRC 0}
    {5 -2 8 8 32 80 0.950 ALL 0}
    {7 0 8 64 64 80 0.950 DRC 0}
    {7 -1 8 64 64 80 0.950 DRC 0}
    {7 -2 8 64 64 80 0.950 DRC 0}
    {7 -3 8 64 64 80 0.950 DRC 0}
    {7 -4 8 8 32 400 0.950 NEARDRC 0}
    {7 -5 8 64 64 400 0.950 DRC 0}
    {7 -6 8 64 64 400 0.950 DRC 0}
    {3 -1 8 8 32 400 0.950 ALL 0}
  }
}

# Routes on from a database whose nets have the wires of the router's
# passes up to first_pass - 1, pass by pass, in the router's single-step
# mode, until the violations are gone, the schedule ends, or the next pass
# would likely end after budget_hours (judged by the last pass's time).
# The router's own loop would run its first three passes incremental on a
# wired block, and an incremental pass routes only the nets without wires:
# it repairs no marker. This session's first pass is incremental all the
# same, since the router needs it to find the markers, on the boxes of the
# router's own first pass (offset 0: the router takes no other there);
# after it, the schedule goes on from first_pass as in a route from the
# guides. A pass that raises an error (DRT-1231) keeps the work of the
# batches of workers before it: the route is ended and written all the
# same, and the error is raised after.
# Returns the number of the last pass that ended.
proc route_on {report first_pass budget_hours} {
  set schedule [drt_schedule]
  if {$first_pass < 1 || $first_pass >= [llength $schedule]} {
    error "route_on: no pass $first_pass in the schedule"
  }
  set modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $report -verbose 1
  puts "route_on: the session's incremental pass"
  set failed [catch {drt::step_dr 7 0 3 8 0 8 0.950 [dict get $modes INCR] 1} message]
  set markers [drt::detailed_route_num_drvs]
  set last [expr {[clock seconds] - $start}]
  puts "route_on: incremental pass: $markers violations, [format %.1f [expr {$last / 60.0}]] min"
  set pass [expr {$first_pass - 1}]
  while {!$failed && $markers > 0 && $pass + 1 < [llength $schedule]} {
    set elapsed [expr {[clock seconds] - $start}]
    if {$elapsed + $last > $budget_hours * 3600} {
      puts "route_on: pass [expr {$pass + 1}] would likely end after the budget of $budget_hours h; stopping"
      break
    }
    lassign [lindex $schedule [expr {$pass + 1}]] size offset maze drc marker fixed decay mode guide
    set begin [clock seconds]
    set failed [catch {drt::step_dr $size $offset $maze $drc $marker $fixed $decay [dict get $modes $mode] $guide} message]
    set markers [drt::detailed_route_num_drvs]
    set last [expr {[clock seconds] - $begin}]
    if {!$failed} {
      incr pass
    }
    puts "route_on: pass [expr {$pass + ($failed ? 1 : 0)}] ($mode, offset $offset): $markers violations, [format %.1f [expr {$last / 60.0}]] min[expr {$failed ? ", stopped by an error" : ""}]"
  }
  drt::step_end
  if {$failed} {
    set ::route_on_error $message
  }
  return $pass
}

# Markers in a detailed router's violation report
proc route_markers {report} {
  if {![file exists $report]} {
    error "route_markers: no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
