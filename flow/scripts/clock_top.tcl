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
  set buffer [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [$iterm getName]] \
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
  set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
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
# Hold repair
# ----------------------------------------------------------------------------
# An input's -min budget counts from the reference register's early clock
# arrival, while the capturing register takes its late one, and the timer
# gives the shared tree no reconvergence credit there. Each input path
# thus carries the full derate spread of the tree (about 10% of the
# latency) on top of the register skew, which the flow SDC, not the
# layout, must settle. Hold repair skips those paths and leaves them in
# the reports. The clock and rst_n keep their own constraints.
proc hold_input_ports {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clock_ports rst_n]} {
      lappend ports $port
    }
  }
  return $ports
}

proc hold_exclude_ports {} {
  set_false_path -hold -from [hold_input_ports]
}

proc hold_include_ports {} {
  unset_path_exceptions -hold -from [hold_input_ports]
}
