# ============================================================================
# buffers_top.tcl : port buffers in the bands, repeaters in the channels
# ============================================================================

source $::env(FLOW_SCRIPTS)/side_edge_top.tcl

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
# A side-edge net between one partition and the top logic gets a repeater in
# every channel that lies between its two ends, and one just inside the
# centre region, so no unbuffered stretch runs over more than one
# partition. Where edge_top.tcl placed a register beside the partition, the
# repeaters go on that register's other net instead. Nets shared by all
# partitions are left to repair. Repair would otherwise remove the
# repeaters again, or add its own beside them where it finds rows, so the
# nets between them are not touched later.
set repeater_cell BUFx16f_ASAP7_75t_L
set channels {}
for {set c 0} {$c < 7} {incr c} {
  if {$c != 3} {
    dict set channels $c [list [[[$block findInst u_port$c] getBBox] xMax] [[[$block findInst u_port[expr {$c + 1}]] getBBox] xMin]]
  }
}
set inside [expr {round(4.0 * $dbu)}]
set centre_west [[[$block findInst u_port3] getBBox] xMax]
set centre_east [[[$block findInst u_port4] getBBox] xMin]
dict set channels centre_west [list $centre_west [expr {$centre_west + $inside}]]
dict set channels centre_east [list [expr {$centre_east - $inside}] $centre_east]

# Channels from the partition toward the centre, leaving out the one that
# its own side edge faces.
proc channels_toward_centre {p} {
  set crossed {}
  if {$p < 4} {
    for {set c [expr {$p + 1}]} {$c <= 2} {incr c} {
      lappend crossed $c
    }
    lappend crossed centre_west
  } else {
    for {set c [expr {$p - 2}]} {$c >= 4} {incr c -1} {
      lappend crossed $c
    }
    lappend crossed centre_east
  }
  return $crossed
}

# The register's output pin that has a net
proc driving_pin {inst} {
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] drives no net"
}

# The far end is the driver of a partition input, or the farthest load of
# a partition output.
proc far_end {iterm pin_x} {
  set far $pin_x
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm || [$iterm isInputSignal] != [$other isOutputSignal]} {
      continue
    }
    lassign [$other getAvgXY] found x y
    if {abs($x - $pin_x) > abs($far - $pin_x)} {
      set far $x
    }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {abs($x - $pin_x) > abs($far - $pin_x)} {
      set far $x
    }
  }
  return $far
}

set repeaters 0
set kept {}
for {set p 0} {$p < 8} {incr p} {
  set inst [$block findInst u_port$p]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(in_|out_|clk$)} $name]} {
      continue
    }
    set partitions 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr partitions
      }
    }
    if {$partitions != 1} {
      continue
    }

    set cells [partner $iterm]
    if {$cells ne "" && $p ni {3 4}} {
      set register [lindex $cells 0]
      set start [expr {[$iterm isInputSignal] ? [$register findITerm D] : [driving_pin $register]}]
    } else {
      set start $iterm
    }

    # Repeaters go in from the partition toward the far end.
    lassign [$start getAvgXY] found pin_x pin_y
    set far  [far_end $start $pin_x]
    set row  [expr {max([$core yMin], min([$core yMax] - $row_height, $pin_y / $row_height * $row_height))}]
    set next $start
    foreach c [channels_toward_centre $p] {
      lassign [dict get $channels $c] west east
      set x [expr {($west + $east) / 2}]
      if {($x - $pin_x) * ($x - $far) >= 0} {
        continue
      }
      set location [list [expr {$x / double($dbu)}] [expr {$row / double($dbu)}]]
      if {[$start isInputSignal]} {
        set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$next getName]] \
          -buffer_name side_repeater_ -net_name side_repeater_net_ -location $location]
        set buffer [sta::sta_to_db_inst $buffer]
        set next   [$buffer findITerm A]
        lappend kept [$buffer findITerm Y]
      } else {
        # Only the loads beyond the repeater go behind it. A scan neighbour
        # beside the register stays on its own side.
        set loads {}
        foreach load [[$next getNet] getITerms] {
          lassign [$load getAvgXY] found load_x load_y
          if {[$load isInputSignal] && ($load_x - $x) * ($far - $x) > 0} {
            lappend loads [$load getName]
          }
        }
        if {$loads eq ""} {
          continue
        }
        set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $loads] \
          -buffer_name side_repeater_ -net_name side_repeater_net_ -location $location]
        set buffer [sta::sta_to_db_inst $buffer]
        set next   [$buffer findITerm Y]
        lappend kept [$buffer findITerm A]
      }
      place_at $buffer $x $row
      incr repeaters
    }
  }
}

# Marked only now, since a buffer cannot be inserted ahead of a marked one.
# Only the nets are marked, because repair stops on a marked load when it
# buffers the net ahead of the first repeater.
foreach iterm $kept {
  [$iterm getNet] setDoNotTouch 1
}
puts "Inserted $repeaters channel repeaters on side-edge nets"
