# ============================================================================
# clock_top.tcl : procedures shared by the top clock hooks
# ============================================================================

set ::clock_trunk_cell BUFx12f_ASAP7_75t_L
set ::clock_tap_cell   BUFx24_ASAP7_75t_L
set ::clock_pad_cell   BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc row_height {block} {
  return [[[lindex [$block getRows] 0] getSite] getHeight]
}

proc row_of {block y} {
  set core   [$block getCoreArea]
  set height [row_height $block]
  set row    [expr {max(0, min(([$core yMax] - [$core yMin]) / $height - 1, ($y - [$core yMin]) / $height))}]
  return [expr {[$core yMin] + $row * $height}]
}

proc place_cell {block inst x y} {
  set core  [$block getCoreArea]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set left  [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set left  [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
  $inst setLocation $left [row_of $block $y]
  $inst setPlacementStatus PLACED
}

# A buffer at (x, y) in dbu, fed by the net input. Its output net, named
# after the buffer with the suffix _out, is returned. A net and a cell of
# one name make the written netlist unreadable to Yosys.
proc add_buffer {block name master_name x y input} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  place_cell $block $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
# One buffer between an input pin and its net, placed beside the pin's cell
proc pad_ahead {block iterm prefix} {
  lassign [$iterm getAvgXY] found x y
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [list [sta::find_pin [$iterm getName]]] \
    -buffer_name $prefix -net_name ${prefix}net_ \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set buffer [sta::sta_to_db_inst $buffer]
  place_cell $block $buffer $x $y
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

proc remove_pad {block pad} {
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads  [lmap iterm [$output getITerms] {expr {$iterm eq [$pad findITerm Y] ? [continue] : $iterm}}]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Clock arrival of a rising edge at a pin in ps, midway between early and
# late as sign-off measures it, for each corner
proc pin_arrivals {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set clock  [get_name [lindex [all_clocks] 0]]
  set found  [::clock_arrival::at_vertex $vertex rise 1]
  return [dict map {corner time} [dict get $found $clock] {expr {$time * 1e12}}]
}

proc partition_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc report_partition_arrivals {stream} {
  set block [ord::get_db_block]
  set pins  [partition_pins $block]
  set corners [dict keys [pin_arrivals [lindex $pins 0]]]
  puts $stream [format "%-12s%s" pin [join [lmap corner $corners {format "%12s" "$corner ps"}] ""]]
  foreach iterm $pins {
    set arrivals [pin_arrivals $iterm]
    puts $stream [format "%-12s%s" [$iterm getName] \
      [join [lmap corner $corners {format "%12.1f" [dict get $arrivals $corner]}] ""]]
  }
}

# Mean, earliest and latest arrival at the top's registers in ps, for each
# corner, with the partitions left out as sign-off does. The side-edge
# registers are left out too where only the centre's are asked for.
proc register_arrivals {{centre_only 0}} {
  lassign [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] name pins means
  set block [ord::get_db_block]
  set times {}
  dict for {pin corners} $pins {
    if {$centre_only && ![in_centre $block [sta::sta_to_db_pin $pin]]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  return [dict map {corner values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# ----------------------------------------------------------------------------
# Side-edge registers
# ----------------------------------------------------------------------------
# The group of a point along the strip: "centre" inside the centre region,
# else the partition whose side edge lies nearest
# The partitions are fixed, so their edges are read once.
proc side_edge_group {block x} {
  if {![info exists ::side_edges]} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set edges [$inst getName] [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
      }
    }
    set ::side_edges [list [dict get $edges u_port3] [dict get $edges u_port4] $edges]
  }
  lassign $::side_edges west east edges
  if {$x >= $west && $x <= $east} {
    return centre
  }
  set nearest ""
  dict for {name edge} $edges {
    if {$nearest eq "" || abs($x - $edge) < $distance} {
      set nearest  $name
      set distance [expr {abs($x - $edge)}]
    }
  }
  return $nearest
}

# Registers outside the centre region, which only edge_top.tcl puts there,
# grouped by the partition whose side edge lies nearest
proc side_edge_registers {block register_pins} {
  set found {}
  foreach iterm $register_pins {
    lassign [$iterm getAvgXY] ok x y
    set group [side_edge_group $block $x]
    if {$group ne "centre"} {
      dict lappend found $group $iterm
    }
  }
  return $found
}

# Whether a pin lies in the centre region
proc in_centre {block iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [expr {[side_edge_group $block $x] eq "centre"}]
}

# ----------------------------------------------------------------------------
# Partition view
# ----------------------------------------------------------------------------
# Clock pin to register latency of a hardened block, read from the
# max_clock_tree_path arc (rising edge) of its Liberty view for each corner
proc view_insertion {master pin} {
  set found {}
  foreach corner [string tolower $::env(CORNERS)] {
    set variable [string toupper $corner]_LIB_FILES
    foreach path $::env($variable) {
      if {[file extension $path] eq ".gz"} {
        continue
      }
      set stream [open $path]
      set text   [read $stream]
      close $stream
      if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
        continue
      }
      set start [string first "pin(\"$pin\")" $text]
      if {$start < 0} {
        set start [string first "pin($pin)" $text]
      }
      set end [string first "pin(" $text [expr {$start + 4}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("\s*([-0-9.eE]+)} $body -> latency]} {
        error "$path gives no max_clock_tree_path for $master/$pin"
      }
      if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set latency [expr {$latency * 1000.0}]
      }
      dict set found $corner $latency
    }
    if {![dict exists $found $corner]} {
      error "no Liberty view of $master in $variable"
    }
  }
  return $found
}

# Insertion delay that the registers are balanced against, for each corner
proc port_insertion {partition_pins} {
  set iterm     [lindex $partition_pins 0]
  set insertion [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  switch $::env(PORT_INSERTION_DELAY) {
    view {
      return $insertion
    }
    none {
      return [dict map {corner latency} $insertion {expr {0.0}}]
    }
  }
  error "PORT_INSERTION_DELAY is $::env(PORT_INSERTION_DELAY), not view or none"
}

proc report_balance {stream insertion} {
  report_partition_arrivals $stream
  puts $stream ""
  puts $stream [format "%-8s %10s %10s %10s %8s %12s %12s" corner "mean ps" "min ps" "max ps" registers "insertion ps" "offset ps"]
  set partitions {}
  foreach iterm [partition_pins [ord::get_db_block]] {
    dict for {corner time} [pin_arrivals $iterm] {
      dict lappend partitions $corner $time
    }
  }
  dict for {corner values} [register_arrivals] {
    lassign $values mean earliest latest count
    set pins [dict get $partitions $corner]
    puts $stream [format "%-8s %10.1f %10.1f %10.1f %8d %12.1f %12.1f" $corner $mean $earliest $latest $count \
      [dict get $insertion $corner] [expr {$mean - [tcl::mathop::+ {*}$pins] / [llength $pins] - [dict get $insertion $corner]}]]
  }
}

# ----------------------------------------------------------------------------
# Hold at the ports
# ----------------------------------------------------------------------------
# An input's -min budget counts from the registers' early mean clock
# arrival while the capturing register takes its late one, and an output's
# from their late arrival while the launching partition flop takes its
# early one. The timer gives the shared trunk no reconvergence credit, so
# these paths carry the derate spread of the whole tree. Each failing port
# gets delay buffers ahead of its port buffer in the band, about one per
# 25 ps missing in each round, since the stock repair ran for hours over
# the 2,048 mac_data bits. A buffer adds about 25 ps at SS as well, so a
# port keeps 20 ps of setup slack.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  return [expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : ""}]
}

proc pad_port_hold {margin rounds parasitics} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex $::env(HOLD_BUF_CELL) 0]
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set worst 0.0
    set refused {}
    set short {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $name eq "rst_n"} {
        continue
      }
      set slack [get_property [get_ports $name] slack_min]
      if {![string is double -strict $slack] || $slack >= $margin} {
        continue
      }
      set worst  [expr {min($worst, $slack)}]
      set buffer [port_buffer $bterm]
      if {$buffer eq ""} {
        continue
      }
      lassign [[$buffer findITerm A] getAvgXY] found x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set count [expr {max(1, min(4, int(ceil(($margin - $slack) / 25.0))))}]
      set setup [get_property [get_ports $name] slack_max]
      if {[string is double -strict $setup] && $setup < 1e6} {
        set count [expr {min($count, int(floor(($setup - 20.0) / 30.0)))}]
      }
      if {$count < 1} {
        lappend short $name
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [[$buffer findITerm A] getName]]] \
          -buffer_name port_hold_ -net_name port_hold_net_ -location $location]
        set pad [sta::sta_to_db_inst $pad]
        if {$pad eq "NULL"} {
          lappend refused $name
          break
        }
        $pad setLocation [expr {$x - [[$pad getMaster] getWidth] / 2}] [[$buffer getBBox] yMin]
        $pad setPlacementStatus PLACED
        incr added
      }
    }
    puts [format "Port hold round %d: worst %.1f ps, %d delay buffers" $round $worst $added]
    if {$refused ne ""} {
      puts "Port hold: no buffer could go ahead of [llength $refused] ports: [lrange $refused 0 9]"
    }
    if {$short ne ""} {
      puts "Port hold: [llength $short] ports keep their setup margin instead: [lrange $short 0 9]"
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -$parasitics
  }
}
