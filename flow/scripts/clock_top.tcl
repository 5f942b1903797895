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
# Balance
# ----------------------------------------------------------------------------
# Delay buffers needed to move an arrival by shift (ps, for each corner)
# with buffers of the given step, the worst corner's error made least
proc pad_count {shift step} {
  set best_count 0
  set best_error 1e30
  set most [expr {int(ceil(max(0.0, [tcl::mathfunc::max {*}[dict values $shift]]) / [tcl::mathfunc::min {*}[dict values $step]])) + 1}]
  for {set count 0} {$count <= $most} {incr count} {
    set error 0.0
    dict for {corner needed} $shift {
      set error [expr {max($error, abs($needed - $count * [dict get $step $corner]))}]
    }
    if {$error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  return $best_count
}

proc add_pads {block iterm count prefix} {
  set pads {}
  for {set k 0} {$k < $count} {incr k} {
    lappend pads [pad_ahead $block $iterm $prefix]
  }
  return $pads
}

proc all_arrivals {pins} {
  return [lmap iterm $pins {pin_arrivals $iterm}]
}

proc corner_difference {after before} {
  return [dict map {corner time} $after {expr {$time - [dict get $before $corner]}}]
}

# Registers' mean arrival less the partitions' mean pin arrival and their
# insertion delay, for each corner
proc register_offset {partition_pins insertion} {
  set partitions {}
  foreach arrivals [all_arrivals $partition_pins] {
    dict for {corner time} $arrivals {
      dict lappend partitions $corner $time
    }
  }
  set registers [register_arrivals 1]
  return [dict map {corner times} $partitions {
    expr {[lindex [dict get $registers $corner] 0] - [tcl::mathop::+ {*}$times] / [llength $times] - [dict get $insertion $corner]}
  }]
}

proc format_corners {values} {
  return [join [dict values [dict map {corner time} $values {format "%s %.1f" $corner $time}]] ", "]
}

proc mean_arrivals {pins} {
  set sums {}
  foreach arrivals [all_arrivals $pins] {
    dict for {corner time} $arrivals {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc edge_offset {sinks iterm insertion} {
  set target [dict map {corner time} [pin_arrivals $iterm] {expr {$time + [dict get $insertion $corner]}}]
  return [corner_difference [mean_arrivals $sinks] $target]
}

# Register clock pins below a net of the tree, through its buffers
proc tree_sinks {block net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks $block [$output getNet]]
      }
    }
  }
  return $sinks
}

# Step of one delay buffer for each corner, from the chain ahead of the
# register tap that an earlier balance left, or "" without such a chain
proc register_pad_step {block} {
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clock_pad_registers_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $pads] < 2} {
    return ""
  }
  set first [pin_arrivals [[$block findInst [lindex $pads 0]] findITerm Y]]
  set last  [pin_arrivals [[$block findInst [lindex $pads end]] findITerm Y]]
  return [dict map {corner time} $last {expr {($time - [dict get $first $corner]) / ([llength $pads] - 1)}}]
}

# Delay buffers at the taps, so that the partitions' clock pins match and
# the registers' mean arrival equals the partitions' pin arrival plus their
# insertion delay. settle is the command that brings the parasitics up to
# date after buffers went in. Returns the insertion delay for each corner.
proc balance_tree {settle} {
  set block [ord::get_db_block]
  set partition_pins [partition_pins $block]
  set taps [lmap iterm $partition_pins {[$iterm getNet] getFirstDriverInst}]
  set register_tap [[$block findNet clock_registers] getFirstDriverInst]

  # ----------------------------------------------------------------------------
  # Insertion delay of the partitions
  # ----------------------------------------------------------------------------
  # A view written before the partition's tree has its arcs timed with an
  # ideal clock, so PORT_INSERTION_DELAY = none balances the pins against the
  # registers directly.
  set insertion [port_insertion $partition_pins]
  set pads 0

  # ----------------------------------------------------------------------------
  # Partitions among themselves
  # ----------------------------------------------------------------------------
  # The trunk gives every partition the same buffers and wire, so this only
  # takes out what placement or the global routes left. The delay buffer's
  # step comes from the register chain of an earlier balance. The first
  # balance has none, so one buffer ahead of the latest partition's tap is
  # measured and removed again. A buffer removed on global routes leaves the
  # parasitics inconsistent (EST-0104), so that is only done on placement.
  set before [all_arrivals $partition_pins]
  set latest {}
  foreach arrivals $before {
    dict for {corner time} $arrivals {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  set chain_step [register_pad_step $block]
  if {$chain_step ne ""} {
    set step $chain_step
    if {[tcl::mathfunc::min {*}[dict values $step]] <= 0} {
      error "the register delay chain gives a step of [format_corners $step] ps"
    }
  } else {
    set probe_index [lsearch -exact [lmap arrivals $before {expr {[dict values $arrivals] eq [dict values $latest]}}] 1]
    set probe_index [expr {max(0, $probe_index)}]
    set probe_pin   [lindex $partition_pins $probe_index]
    set probe_pad   [pad_ahead $block [[lindex $taps $probe_index] findITerm A] clock_pad_probe_]
    {*}$settle
    set step [corner_difference [pin_arrivals $probe_pin] [lindex $before $probe_index]]
    remove_pad $block $probe_pad
    {*}$settle
  }
  puts "Clock balance: delay buffer step [format_corners $step] ps"

  foreach iterm $partition_pins tap $taps arrivals $before {
    set count [pad_count [corner_difference $latest $arrivals] $step]
    add_pads $block [$tap findITerm A] $count clock_pad_[[$iterm getInst] getName]_
    incr pads $count
  }
  {*}$settle

  # ----------------------------------------------------------------------------
  # Partitions against the registers
  # ----------------------------------------------------------------------------
  # The registers' mean arrival must equal the partitions' pin arrival plus
  # their insertion delay. The side that comes early gets delay buffers: at
  # the register tap, or at every partition's tap. The step is measured
  # where the buffers go, because a chain ahead of the register tap drives a
  # different load than the probe did.
  set offset [register_offset $partition_pins $insertion]
  puts "Clock balance: registers against partitions before [format_corners $offset] ps"
  set early [dict map {corner value} $offset {expr {-$value}}]
  if {[pad_count $early $step] > 0} {
    set sites [list [$register_tap findITerm A]]
    set needed $early
    set prefix clock_pad_registers_
  } elseif {[pad_count $offset $step] > 0} {
    set sites [lmap tap $taps {$tap findITerm A}]
    set needed $offset
    set prefix clock_pad_partitions_
  } else {
    set sites {}
  }
  if {[llength $sites] && $chain_step ne ""} {
    set count [pad_count $needed $step]
    foreach site $sites {
      add_pads $block $site $count $prefix
    }
    {*}$settle
    incr pads [expr {$count * [llength $sites]}]
    puts "Clock balance: $count delay buffers at each of [llength $sites] taps, step [format_corners $step] ps"
  } elseif {[llength $sites]} {
    set added [concat {*}[lmap site $sites {pad_ahead $block $site $prefix}]]
    {*}$settle
    set moved [register_offset $partition_pins $insertion]
    set local [dict map {corner time} $moved {expr {abs($time - [dict get $offset $corner])}}]
    set count [pad_count $needed $local]
    if {$count == 0} {
      foreach pad $added {
        remove_pad $block $pad
      }
    } else {
      foreach site $sites {
        add_pads $block $site [expr {$count - 1}] $prefix
      }
    }
    {*}$settle
    incr pads [expr {$count * [llength $sites]}]
    puts "Clock balance: $count delay buffers at each of [llength $sites] taps, step [format_corners $local] ps"
  }

  # ----------------------------------------------------------------------------
  # Relay registers against their partition
  # ----------------------------------------------------------------------------
  # Each relay net hangs ahead of its partition's tap, so it is early by
  # about the tap and the insertion delay. Its delay buffers go ahead of its
  # own tap, which leaves the partitions where they are.
  # The buffers' delay falls more from the slow to the fast corner than the
  # partition's insertion does, so both corners cannot match. The slow corner
  # is matched, and the registers stay early at the fast corner, where hold
  # repair covers their paths into the partition. A buffer's delay depends on
  # what it drives, so the count is measured again after each addition.
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set edge_tap [$block findInst clock_edge_tap_$name]
    if {$edge_tap eq "NULL"} {
      continue
    }
    set sinks  [tree_sinks $block [[$edge_tap findITerm Y] getNet]]
    set before [edge_offset $sinks $iterm $insertion]
    set added  0
    for {set round 0} {$round < 4} {incr round} {
      set needed [expr {-[dict get [edge_offset $sinks $iterm $insertion] slow]}]
      set count  [expr {round($needed / [dict get $step slow])}]
      if {$count <= 0} {
        break
      }
      add_pads $block [$edge_tap findITerm A] $count clock_pad_edge_${name}_
      {*}$settle
      incr added $count
    }
    incr pads $added
    puts "Clock balance: [llength $sinks] relay registers beside $name before [format_corners $before] ps, $added delay buffers, after [format_corners [edge_offset $sinks $iterm $insertion]] ps"
  }

  puts "Clock balance: $pads delay buffers, registers against partitions after [format_corners [register_offset $partition_pins $insertion]] ps"
  return $insertion
}

# ----------------------------------------------------------------------------
# Hold at the ports
# ----------------------------------------------------------------------------
# An input's -min budget counts from the registers' early mean clock
# arrival while the capturing register takes its late one, and an output's
# from their late arrival while the launching partition flop takes its
# early one. The timer gives the shared trunk no reconvergence credit, so
# these paths carry the derate spread of the whole tree. Each failing port
# gets delay cells ahead of its port buffer in the band, since the stock
# repair ran for hours over the 2,048 mac_data bits.
#
# The delay cells are the kit's hold buffers, which the platform's
# dont-use list keeps away from repair. A BUFx2 adds about 10 ps at FF, so
# the derated partition views asked for about 4,100 of them in six rounds
# (run top_c1). The step of each cell is measured once, each at one of the
# worst ports, where it stays, and a port takes the fewest cells that cover
# its miss, hold at FF, while its setup at SS keeps 20 ps.
set ::port_pad_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::port_setup_margin  20.0
set ::port_measure_setup 150.0

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  return [expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : ""}]
}

# Ports under the hold margin with their hold and setup slack in ps, read
# before any cell goes in, so that the timer updates once a round
proc short_ports {block margin} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $name eq "rst_n"} {
      continue
    }
    set port [get_ports $name]
    set hold [get_property $port slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set setup [get_property $port slack_max]
    if {![string is double -strict $setup] || $setup > 1e6} {
      set setup 1e6
    }
    lappend found [list $bterm $hold $setup]
  }
  return $found
}

# One delay cell between a port buffer and its input net, placed at the
# port buffer
proc add_port_pad {block buffer cell} {
  lassign [[$buffer findITerm A] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [[$buffer findITerm A] getName]]] \
    -buffer_name port_hold_ -net_name port_hold_net_ -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set pad [sta::sta_to_db_inst $pad]
  if {$pad eq "NULL"} {
    error "no $cell could go ahead of [$buffer getName]"
  }
  $pad setLocation [expr {$x - [[$pad getMaster] getWidth] / 2}] [[$buffer getBBox] yMin]
  $pad setPlacementStatus PLACED
  return $pad
}

# Hold gained and setup lost by one cell of each kind, in ps, each measured
# at one of the worst ports, where it stays. Those ports need more setup
# slack than the largest cell can take.
proc measure_port_pads {block ports settle} {
  set ports [lmap entry $ports {expr {[lindex $entry 2] >= $::port_measure_setup ? $entry : [continue]}}]
  set cells [lrange $::port_pad_cells 0 [expr {[llength $ports] - 1}]]
  set before {}
  foreach cell $cells entry [lrange $ports 0 [expr {[llength $cells] - 1}]] {
    set bterm [lindex $entry 0]
    set port  [get_ports [$bterm getName]]
    lappend before [list $port [get_property $port slack_min] [get_property $port slack_max]]
    add_port_pad $block [port_buffer $bterm] $cell
  }
  {*}$settle
  set steps {}
  foreach cell $cells entry $before {
    lassign $entry port hold setup
    dict set steps $cell [list [expr {[get_property $port slack_min] - $hold}] [expr {$setup - [get_property $port slack_max]}]]
  }
  return $steps
}

# The cells for one port: the smallest that covers what is left, else the
# largest that its setup allows, until the miss is covered
proc port_pad_plan {needed room steps} {
  set plan {}
  while {$needed > 0} {
    set fitting [lmap cell [dict keys $steps] {expr {[lindex [dict get $steps $cell] 1] <= $room ? $cell : [continue]}}]
    if {$fitting eq ""} {
      break
    }
    set pick [lindex $fitting end]
    foreach cell $fitting {
      if {[lindex [dict get $steps $cell] 0] >= $needed} {
        set pick $cell
        break
      }
    }
    lappend plan $pick
    set needed [expr {$needed - [lindex [dict get $steps $pick] 0]}]
    set room   [expr {$room - [lindex [dict get $steps $pick] 1]}]
  }
  return $plan
}

proc pad_port_hold {margin rounds settle} {
  set block [ord::get_db_block]
  set steps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ports [lsort -real -index 1 [short_ports $block $margin]]
    set ports [lmap entry $ports {expr {[port_buffer [lindex $entry 0]] ne "" ? $entry : [continue]}}]
    if {$ports eq ""} {
      puts "Port hold round $round: no port under the $margin ps margin"
      break
    }
    if {$steps eq ""} {
      set steps [measure_port_pads $block $ports $settle]
      if {$steps eq ""} {
        puts "Port hold: no port under the margin has $::port_measure_setup ps of setup slack to measure the delay cells on"
        break
      }
      dict for {cell step} $steps {
        puts [format "Port hold: %s adds %.1f ps of hold and takes %.1f ps of setup" $cell {*}$step]
        if {[lindex $step 0] <= 1.0} {
          error "$cell adds no hold at the port where it was measured"
        }
      }
      set ports [lsort -real -index 1 [short_ports $block $margin]]
      set ports [lmap entry $ports {expr {[port_buffer [lindex $entry 0]] ne "" ? $entry : [continue]}}]
    }
    set added 0
    set short {}
    foreach entry $ports {
      lassign $entry bterm hold setup
      set plan [port_pad_plan [expr {$margin - $hold}] [expr {$setup - $::port_setup_margin}] $steps]
      if {$plan eq ""} {
        lappend short [$bterm getName]
        continue
      }
      set buffer [port_buffer $bterm]
      foreach cell $plan {
        add_port_pad $block $buffer $cell
        incr added
      }
    }
    set worst [expr {$ports eq "" ? "none" : [format "%.1f ps" [lindex $ports 0 1]]}]
    puts "Port hold round $round: [llength $ports] ports, worst $worst, $added delay cells"
    if {$short ne ""} {
      puts "Port hold: [llength $short] ports keep their setup margin instead: [lrange $short 0 9]"
    }
    {*}$settle
    if {$added == 0} {
      break
    }
  }
}
