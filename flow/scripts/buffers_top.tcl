# ============================================================================
# buffers_top.tcl : port buffers in the bands, repeaters in the channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set cell  BUFx4_ASAP7_75t_L
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set partition [[$block findInst u_port0] getBBox]

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port but the clock gets a buffer, placed in the band of its edge
# under its pin.
buffer_ports -buffer_cell $cell

# The band row next to the partitions is cut over them, see MACRO_ROWS_HALO_Y.
set north_row [expr {[$partition yMax] + $row_height}]
set south_row [$core yMin]

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match $cell [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$y > [$die yMax] / 2} {
    place_at $inst $x $north_row
  } else {
    place_at $inst $x $south_row
  }
  incr port_buffers
}
puts "Placed $port_buffers port buffers in the bands"

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------
# The top has rows only in the centre, the channels and the bands, so a net
# that runs along the strip gets a repeater in every channel between its
# driver and a load beyond it, and one just inside the centre region where
# it leaves the centre. No unbuffered stretch then runs over more than one
# partition. Repair would otherwise remove the repeaters again, or add its
# own beside them where it finds rows, so the nets between them are not
# touched later.
set repeater_cell BUFx16f_ASAP7_75t_L
set inside [expr {round(4.0 * $dbu)}]
set centre_west [[[$block findInst u_port3] getBBox] xMax]
set centre_east [[[$block findInst u_port4] getBBox] xMin]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]

# Channels as {west east}, west to east, with the two strips at the centre
# region's edges
set channels {}
foreach box [lrange $partitions 0 end-1] next [lrange $partitions 1 end] {
  if {[$box xMax] == $centre_west} {
    lappend channels [list $centre_west [expr {$centre_west + $inside}]]
    lappend channels [list [expr {$centre_east - $inside}] $centre_east]
  } else {
    lappend channels [list [$box xMax] [$next xMin]]
  }
}

# Channels met on the way from x to beyond far, nearest first. A channel
# that holds either end is not crossed.
proc crossed {channels x far} {
  set found {}
  foreach channel $channels {
    lassign $channel west east
    set middle [expr {($west + $east) / 2}]
    if {($middle - $x) * ($middle - $far) >= 0 || ($x >= $west && $x <= $east) || ($far >= $west && $far <= $east)} {
      continue
    }
    lappend found [list $middle [expr {abs($middle - $x)}]]
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

proc pin_x {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return $x
}

proc pin_y {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return $y
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lappend candidates $net
}

set repeaters 0
set kept {}
set refused {}
foreach net $candidates {
  set driver [$net getFirstOutput]
  set driver_x [pin_x $driver]
  foreach direction {-1 1} {
    set loads {}
    set far $driver_x
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set x [pin_x $iterm]
      if {($x - $driver_x) * $direction > 0} {
        lappend loads $iterm
        if {abs($x - $driver_x) > abs($far - $driver_x)} {
          set far $x
          set far_y [pin_y $iterm]
        }
      }
    }
    if {$far == $driver_x} {
      continue
    }

    # Repeaters go in from the driver toward the far end, at the height of
    # the farthest load, each taking only the loads beyond it. A far load in
    # a band, a scan_out port buffer, would put them in band rows, where the
    # router laid the spans of about 185 um between them on M2 and M3 and
    # they read up to 509 ps (run top_n6). Such a net keeps its driver's
    # height instead, over the partitions, where its spans take M6.
    set row_y $far_y
    if {$far_y < [$partition yMin] || $far_y >= [$partition yMax]} {
      set row_y [expr {max([$partition yMin] + $inside, min([$partition yMax] - $inside, [pin_y $driver]))}]
    }
    set row [expr {max([$core yMin], min([$core yMax] - $row_height, $row_y / $row_height * $row_height))}]
    set first 1
    foreach x [crossed $channels $driver_x $far] {
      set beyond [lmap load $loads {expr {([pin_x $load] - $x) * $direction > 0 ? [$load getName] : [continue]}}]
      if {$beyond eq ""} {
        break
      }
      set location [list [expr {$x / double($dbu)}] [expr {$row / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [lmap name $beyond {sta::find_pin $name}] \
        -buffer_name channel_repeater_ -net_name channel_repeater_net_ -location $location]
      set buffer [sta::sta_to_db_inst $buffer]
      if {$buffer eq "NULL"} {
        lappend refused [$net getName]
        break
      }
      place_at $buffer $x $row
      if {!$first} {
        lappend kept [$buffer findITerm A]
      }
      set first 0
      set loads [lmap load $loads {expr {([pin_x $load] - $x) * $direction > 0 ? $load : [continue]}}]
      incr repeaters
    }
  }
}

# Marked only now, since a buffer cannot be inserted ahead of a marked one.
# Only a net that joins two repeaters and nothing else is marked. The
# driver's own net stays free, so repair can size the driver or buffer it
# in the centre, and so does every net with loads of its own, for slew and
# hold repair.
set marked 0
foreach iterm $kept {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr marked
  }
}
puts "Inserted $repeaters channel repeaters on [llength $candidates] nets, $marked spans between them kept from repair"
if {$refused ne ""} {
  puts "No repeater could be inserted on [llength $refused] nets: [lrange $refused 0 9]"
}
