# Hand-off views from the layout alone: netlists, abstract LEF and pin order

set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set design register_cache
set_thread_count $::env(NUM_CORES)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Netlists
# Cells without a signal pin (taps, filler, decaps) are physical only. The
# logic netlist leaves them and the supplies out; the physical one keeps both.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# Abstract
write_abstract_lef $views/$design.lef

# Pin order
# Each edge is listed from its south or west end, with the pin's centre. The
# supply straps follow as their own edge.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        set edge supply
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } else {
        error "pin [$bterm getName] does not touch the die edge"
      }
      lappend rows [list $edge $along [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$bterm getName]]
    }
  }
}

set file [open $views/${design}_pins.txt w]
puts $file "# $design pin order, written by flow/views_layout.tcl from $::env(VIEWS_DB)"
puts $file "# edge layer x_um y_um port"
foreach edge {west east south north supply} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along layer x y name
    puts $file [format "%s %s %.3f %.3f %s" $edge $layer $x $y $name]
  }
}
close $file
