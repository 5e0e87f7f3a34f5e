# Probe: which order of repair and incremental global routing gives an ECO's
# changed nets their guides, on the flow's small example (gcd, routed by the
# installed flow into a build folder of its own)
#
#   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#     WORK_HOME=<folder> NUM_CORES=2 route
#   cd <folder>; PLATFORM_DIR=$FLOW_HOME/platforms/asap7 ORDER=before|after \
#     MARK=0|1 CLEAR=0|1 DRT=0|1 openroad -exit -threads 2 <this file>
#
# ORDER   before: the incremental global router starts ahead of the repair;
#         after: it starts once the repair and legalization are done
# MARK    1: each touched net is marked for the router by taking one pin off
#         the net and back, after the start
# CLEAR   1: the touched nets' guides are taken off before the start
# DRT     1: the detailed router runs on the result
# It ends with the project's require_guides check (flow/eco_changes.tcl).

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach file [glob $platform/lib/NLDM/*RVT_FF*.lib*] {
  read_liberty $file
}
read_db results/asap7/gcd/base/5_2_route.odb
read_sdc results/asap7/gcd/base/5_route.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set guides_before {}
foreach net [$block getNets] {
  dict set guides_before [$net getName] [llength [$net getGuides]]
}
proc without_guides {nets} {
  set count 0
  foreach net $nets {
    incr count [expr {[llength [$net getGuides]] == 0}]
  }
  return $count
}

# Hold repair with a wide margin, for a few dozen buffers
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M2-M7
if {$::env(ORDER) eq "before"} {
  global_route -start_incremental
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 40
detailed_placement

# Touched nets: those on a new, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "probe: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [dict size $touched] nets touched"
if {$::env(CLEAR)} {
  dict for {name net} $touched {
    $net clearGuides
  }
}
if {$::env(ORDER) eq "after"} {
  global_route -start_incremental
}
if {$::env(MARK)} {
  dict for {name net} $touched {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

# Which nets got new guides
set rerouted 0
dict for {name net} $touched {
  if {[dict exists $guides_before $name] && [llength [$net getGuides]] != [dict get $guides_before $name]} {
    incr rerouted
  }
}
set untouched_changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $touched $name] && [dict exists $guides_before $name]
      && [llength [$net getGuides]] != [dict get $guides_before $name]} {
    incr untouched_changed
  }
}
puts "probe: ORDER=$::env(ORDER) MARK=$::env(MARK) CLEAR=$::env(CLEAR): $rerouted touched nets with a new guide count,\
  [without_guides [dict values $touched]] without guides, $untouched_changed untouched nets with a new guide count"
source [file dirname [file dirname [file normalize [info script]]]]/../flow/eco_changes.tcl
if {[catch {require_guides [dict values $touched]} message]} {
  puts "probe: require_guides failed: $message"
}
if {$::env(DRT)} {
  detailed_route -verbose 1
  puts "probe: routed [design_is_routed]"
}
