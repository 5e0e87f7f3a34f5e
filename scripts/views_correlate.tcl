# Port slacks of the block, timed flat or through its timing model at one corner

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set design register_cache

# Port constraints of the func mode, the same on both sides
# Input and output delays count from the clock port, since the model has no
# register pin to refer to. Exceptions and derates on inner objects stay on
# the flat side only.
proc read_port_constraints {side} {
  global views design corner
  set source [open $views/${design}_func.sdc]
  set text [read $source]
  close $source
  set commands {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {^(set_driving_cell|current_design) } $line]} {
      continue
    }
    if {$side eq "model" && [regexp {get_pins|get_cells|get_lib_cells} $line]} {
      continue
    }
    lappend commands $line
  }
  set file [open $views/logs/correlate_${side}_$corner.sdc w]
  puts $file [join $commands "\n"]
  close $file
  read_sdc $views/logs/correlate_${side}_$corner.sdc
}

# Every ninth data port, by name
proc sample_ports {} {
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {clk hclk scan_en test_mode VDD VSS}} {
      lappend names $name
    }
  }
  set sample {}
  set index 0
  foreach name [lsort $names] {
    if {[incr index] % 9 == 1} {
      lappend sample $name
    }
  }
  return $sample
}

proc port_slack {name delay} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Design
if {$side eq "flat"} {
  set flow_corners [list $corner]
  source [file dirname [info script]]/../flow/setup.tcl
  read_db $::env(VIEWS_DB)
  read_port_constraints flat
  read_spef $views/${design}_$corner.spef
} else {
  # A wrapper with the block's ports around one instance of the model, as
  # the parent sees it through the abstract and the timing model
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
  set netlist [open $views/$design.v]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  set wrapper [open $views/logs/correlate_top_$corner.v w]
  puts $wrapper "module correlate_top ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  $design u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $views/logs/correlate_top_$corner.v
  link_design correlate_top
  read_port_constraints model
}

# Slacks
set file [open $views/logs/correlate_${side}_$corner.txt w]
foreach name [sample_ports] {
  set direction [get_property [get_ports $name] direction]
  puts $file "$name $direction [port_slack $name max] [port_slack $name min]"
}
close $file

# Model against flat, once both sides are timed
if {$side ne "model"} {
  exit
}
set flat {}
set source [open $views/logs/correlate_flat_$corner.txt]
while {[gets $source line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $source
set model {}
set source [open $views/logs/correlate_model_$corner.txt]
while {[gets $source line] >= 0} {
  dict set model [lindex $line 0] [lrange $line 1 end]
}
close $source

set lines [list "# $design timing model at $corner against flat timing, written by scripts/views_correlate.tcl" \
  "# class ports min_ps mean_ps max_ps worst_port (model slack minus flat slack)"]
foreach direction {input output} {
  foreach {check column} {setup 1 hold 2} {
    set differences {}
    set worst ""
    dict for {name values} $flat {
      if {[lindex $values 0] ne $direction || ![dict exists $model $name]} {
        continue
      }
      set flat_slack [lindex $values $column]
      set model_slack [lindex [dict get $model $name] $column]
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      if {![llength $differences] || $difference > [tcl::mathfunc::max {*}$differences]} {
        set worst $name
      }
      lappend differences $difference
    }
    if {![llength $differences]} {
      error "no $direction $check slack to compare at $corner"
    }
    lappend lines [format "%s_%s %d %.1f %.1f %.1f %s" $direction $check [llength $differences] \
      [tcl::mathfunc::min {*}$differences] \
      [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
      [tcl::mathfunc::max {*}$differences] $worst]
  }
}
set report [open $views/correlation_$corner.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
