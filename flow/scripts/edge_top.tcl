# ============================================================================
# edge_top.tcl : relay registers placed in their channel
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_top.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Relay channel of each outer partition
# ----------------------------------------------------------------------------
# The centre fence holds every top cell near the centre during global
# placement. The relay registers of an outer partition belong in the second
# channel from the centre on its side, so that neither the centre's nets to
# them nor theirs to the partition span more than two partitions.
set strip_centre [expr {([[[$block findInst u_port3] getBBox] xMax] + [[[$block findInst u_port4] getBBox] xMin]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $strip_centre)}]
    if {[$box xMax] < $strip_centre} {
      lappend west [list $inst $distance]
    } else {
      lappend east [list $inst $distance]
    }
  }
}

set relay_channels {}
foreach side [list $west $east] {
  set side [lsort -integer -increasing -index 1 $side]
  set inner [[lindex $side 1 0] getBBox]
  set outer [[lindex $side 2 0] getBBox]
  set channel [expr {[$outer xMax] < [$inner xMin] ? [list [$outer xMax] [$inner xMin]] : [list [$inner xMax] [$outer xMin]]}]
  foreach entry [lrange $side 2 end] {
    dict set relay_channels [[lindex $entry 0] getName] $channel
  }
}

# ----------------------------------------------------------------------------
# Cells of each relay path
# ----------------------------------------------------------------------------
proc flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# The partition pin on a net, if any
proc partition_pin {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# A relay register with the inverter that synthesis may have put between
# it and the partition pin. Returns the cells to move and the pin.
proc relay_path {flop} {
  foreach name {QN Q} {
    set output [$flop findITerm $name]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [partition_pin [$output getNet]]
    if {$pin ne ""} {
      return [list [list $flop] $pin]
    }
    foreach load [[$output getNet] getITerms] {
      set inst [$load getInst]
      if {[inverter $inst] && [$load isInputSignal]} {
        set pin [partition_pin [[$inst findITerm Y] getNet]]
        if {$pin ne ""} {
          return [list [list $flop $inst] $pin]
        }
      }
    }
  }
  set input [[$flop findITerm D] getNet]
  set pin   [partition_pin $input]
  if {$pin ne ""} {
    return [list [list $flop] $pin]
  }
  if {$input ne "NULL"} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [inverter [$driver getInst]]} {
      set pin [partition_pin [[[$driver getInst] findITerm A] getNet]]
      if {$pin ne ""} {
        return [list [list $flop [$driver getInst]] $pin]
      }
    }
  }
  return [list [list $flop] ""]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each relay path goes into its channel at the height of its partition pin,
# packed from the channel's west side. The detailed placer legalizes them.
set gap   [expr {2 * $site}]
set moved 0
set next_x {}
foreach inst [$block getInsts] {
  if {![flop $inst] || ![regexp {u_relay_port(\d+)} [$inst getName] -> port]} {
    continue
  }
  set partition u_port$port
  if {![dict exists $relay_channels $partition]} {
    error "[$inst getName] relays $partition, which is not an outer partition"
  }
  lassign [dict get $relay_channels $partition] channel_west channel_east
  lassign [relay_path $inst] cells pin
  if {$pin eq ""} {
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  } else {
    lassign [$pin getAvgXY] found pin_x y
  }
  set row [row_of $block $y]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set x [expr {[dict exists $next_x $channel_west,$row] ? [dict get $next_x $channel_west,$row] : $channel_west + $gap}]
    if {$x + $width > $channel_east - $gap} {
      set x [expr {$channel_west + $gap}]
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set group [$cell getGroup]
    if {$group ne "NULL"} {
      $group removeInst $cell
    }
    $cell setLocation $x $row
    dict set next_x $channel_west,$row [expr {$x + $width}]
  }
  incr moved
}
puts "Moved $moved relay registers into their channels"

source $::env(FLOW_SCRIPTS)/scan_top.tcl
