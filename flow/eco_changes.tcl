# Changes of an ECO against the routed database that it starts from
#
# An ECO records every cell before its repair: master, location,
# orientation and the net on each pin. After the repair each cell falls in
# one class:
#   same     as recorded
#   flavour  a new master with the recorded one's outline and the same pin
#            and obstruction shapes on every routing and cut layer, in the
#            recorded place, on the recorded nets
#   pins     the recorded master and place, other nets on its pins (a pin
#            swap, or a load moved behind a new buffer)
#   resized  a new master of other shapes, in the recorded place
#   moved    another location or orientation
#   new      not in the record
# The kit's threshold flavours of one cell differ only in their implant
# layers (LVTN, SLVTN and the like), so a threshold swap is a flavour change:
# its nets keep their wires. Every net on a new, resized or moved cell loses
# its wires and is routed again, under the name it had before the repair
# and the name it has after. Of a pins cell, only the nets of the pins that
# changed net are, old and new, so that a net which lost a load to a new
# buffer, or a pin to a swap, is rerouted too, while the cell's clock and
# scan-enable nets keep theirs. So are the nets of a removed cell.

# One master's shapes on routing and cut layers, with its outline
proc eco_wiring_shape {master} {
  set name [$master getName]
  if {[info exists ::eco_shapes($name)]} {
    return $::eco_shapes($name)
  }
  set items {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set item [eco_box $box]
        if {$item ne {}} {
          lappend items [list pin [$mterm getName] {*}$item]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set item [eco_box $box]
    if {$item ne {}} {
      lappend items [list obs {*}$item]
    }
  }
  set ::eco_shapes($name) [list [$master getWidth] [$master getHeight] [lsort $items]]
  return $::eco_shapes($name)
}

# A shape on a routing or cut layer, or nothing for other layers
proc eco_box {box} {
  if {[$box isVia]} {
    set layer [[$box getTechVia] getName]
  } else {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      return {}
    }
    set layer [$layer getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pin and net pairs of one cell, signal nets only
proc eco_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc eco_record {block} {
  set record {}
  foreach inst [$block getInsts] {
    dict set record [$inst getName] \
      [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [eco_pins $inst]]
  }
  return $record
}

proc eco_class {inst record} {
  set name [$inst getName]
  if {![dict exists $record $name]} {
    return new
  }
  lassign [dict get $record $name] master location orient pins
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    return moved
  }
  if {[$inst getMaster] ne $master
      && [eco_wiring_shape [$inst getMaster]] ne [eco_wiring_shape $master]} {
    return resized
  }
  if {[eco_pins $inst] ne $pins} {
    return pins
  }
  if {[$inst getMaster] ne $master} {
    return flavour
  }
  return same
}

# Cells in the recorded place with pins of the recorded shapes: the detailed
# placer leaves them where they are
proc eco_lock_unmoved {block record} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"
        && [eco_class $inst $record] in {same flavour pins}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Counts of each class, and of the recorded cells that are gone
proc eco_counts {block record} {
  set counts [dict create same 0 flavour 0 pins 0 resized 0 moved 0 new 0 removed 0]
  foreach inst [$block getInsts] {
    dict incr counts [eco_class $inst $record]
  }
  dict for {name cell} $record {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  return $counts
}

# Takes the wires off every net that the changes reach; returns the number
# of nets that lost their wires. A new, resized or moved cell's pins all
# moved, so each of its nets is routed again; a cell of the pins class kept
# its pins in place, so only the nets of the pins that changed net are.
proc eco_unwire {block record} {
  set names {}
  foreach inst [$block getInsts] {
    set class [eco_class $inst $record]
    if {$class in {same flavour}} {
      continue
    }
    set now [eco_pins $inst]
    if {$class eq "new"} {
      foreach {pin net} $now {
        dict set names $net 1
      }
      continue
    }
    set before [lindex [dict get $record [$inst getName]] 3]
    if {$class eq "pins"} {
      set was [dict create {*}$before]
      set is [dict create {*}$now]
      foreach pin [lsort -unique [concat [dict keys $was] [dict keys $is]]] {
        set old [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
        set new [expr {[dict exists $is $pin] ? [dict get $is $pin] : ""}]
        if {$old ne $new} {
          foreach net [list $old $new] {
            if {$net ne ""} {
              dict set names $net 1
            }
          }
        }
      }
      continue
    }
    foreach {pin net} [concat $before $now] {
      dict set names $net 1
    }
  }
  dict for {name cell} $record {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $cell 3] {
        dict set names $net 1
      }
    }
  }
  set unwired 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  return $unwired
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
