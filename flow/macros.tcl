# SRAM banks: two rows of four, each bank with a routing channel on its west side

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set row_start 35.0
set channel 8.0
set mouth 5.0

# 16 um east of the last bank leave rows of 15 um after the halo, long enough
# to keep their taps.
set east_clearance 16.0

# Banks by master and name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] does not follow g_bank\[B\].u_bank.u_sram.u_macro"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set macro_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]

# North row ends on a row boundary just under the core edge, so no row is left above it
set rows_under [expr {int(ceil($macro_height / $row_height - 1e-6))}]
set north_y [expr {$core_north - $rows_under * $row_height}]
set south_y $core_south

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Distance from the middle of each signal pin of the bank up to the next M4
# track, or -1 when the pins disagree
proc pin_track_offset {inst} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [lrange [$grid getGridY] 0 1] origin next
  set pitch [expr {$next - $origin}]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set offsets [expr {($pitch - ($middle - $origin) % $pitch) % $pitch}] 1
  }
  if {[dict size $offsets] != 1} {
    return -1
  }
  return [dict keys $offsets]
}

# True when every signal pin lies between two M5 tracks, at least 4 nm clear
# of both. The detailed router found no path to pins with a track along their
# edge, and no bank with a track through its pins has been routed.
proc pins_between_m5_tracks {inst} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  lassign [lrange [$grid getGridX] 0 1] origin next
  set pitch [expr {$next - $origin}]
  set clear [ord::microns_to_dbu 0.004]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set offset [expr {([$box xMin] - $origin) % $pitch}]
    if {$offset < $clear || $offset > $pitch - [$box dx] - $clear} {
      return 0
    }
  }
  return 1
}

# A narrow core moves both rows west to keep the east edge clear
set row_length [expr {4 * ($channel + $macro_width + $site_width)}]
set row_start [expr {min($row_start, $core_east - $core_west - $east_clearance - $row_length)}]
puts [format "macro rows start %.2f um from the west core edge" $row_start]

# The banks' M4 pins are 24 nm squares on a 96 nm pitch, as tall as an M4
# wire, and an M4 track must run through their middle. A track a few
# nanometres off the middle leaves the router's access wire overhanging the
# pin, which breaks the rectangles-only and end-of-line rules of M4 and M5: in
# run 10 the detailed router cleaned every other part of the block in four
# passes and stalled on 8,404 such violations at the banks' pins. Each row
# therefore moves off the placement-row grid by the few nanometres that put
# the pins' middles on tracks (north down, south up). The rows under the
# banks are cut with a 1 um halo, so the shift costs no placement site.
set m4_pitch [ord::microns_to_dbu 0.048]
set channel_boxes {}
foreach {row first orientation y} [list north 0 R0 $north_y south 4 MX $south_y] {
  set channel_west [snap_up [expr {$core_west + $row_start}] $core_west $site_width]
  set y_dbu [ord::microns_to_dbu $y]
  set boxes {}
  for {set bank $first} {$bank < $first + 4} {incr bank} {
    set x [snap_up [expr {$channel_west + $channel}] $core_west $site_width]
    set inst [dict get $banks $bank]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] $y_dbu
    if {$bank == $first} {
      set offset [pin_track_offset $inst]
      if {$offset < 0} {
        error "the pins of bank $bank are not on one M4 track pitch"
      }
      if {$row eq "north"} {
        set y_dbu [expr {$y_dbu - ($m4_pitch - $offset) % $m4_pitch}]
      } else {
        set y_dbu [expr {$y_dbu + $offset}]
      }
      $inst setLocation [ord::microns_to_dbu $x] $y_dbu
    }
    for {set shift 0} {$shift < 8 && ![pins_between_m5_tracks $inst]} {incr shift} {
      set x [expr {$x + $site_width}]
      $inst setLocation [ord::microns_to_dbu $x] $y_dbu
    }
    if {![pins_between_m5_tracks $inst]} {
      error "no position within 8 sites puts the pins of bank $bank between M5 tracks"
    }
    if {[pin_track_offset $inst] != 0} {
      error "the pins of bank $bank are off the middle of the M4 tracks"
    }
    $inst setPlacementStatus FIRM
    lappend boxes [list $row $channel_west $x [ord::dbu_to_microns $y_dbu]]
    set channel_west [expr {$x + $macro_width}]
  }
  lappend channel_boxes {*}$boxes
  if {$core_east - $channel_west < $east_clearance} {
    error [format "macro row %s leaves %.2f um at the east edge, under %.1f" $row \
      [expr {$core_east - $channel_west}] $east_clearance]
  }
}

# Soft blockages over each channel and its mouth keep global placement out.
# Buffers may still be legalized there.
foreach box $channel_boxes {
  lassign $box row west east y
  if {$row eq "north"} {
    set low [expr {$y - $mouth}]
    set high $core_north
  } else {
    set low $core_south
    set high [expr {$y + $macro_height + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $high]]
  $blockage setSoft
}

set macro_log {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  lappend macro_log [format "bank %d %s %s %.3f %.3f %.3f %.3f" $bank [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
write_report macros.rpt [join $macro_log "\n"]
