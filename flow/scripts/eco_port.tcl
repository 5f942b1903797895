# ============================================================================
# eco_port.tcl : timing ECO on the routed partition
# ============================================================================

# Runs in the partition's flow settings (make run RUN_SCRIPT=...). ECO_STEP
# is repair for the session that edits and reroutes the database, or measure
# for one database at one corner and mode.
set step $::env(ECO_STEP)
source $::env(FLOW_SCRIPTS)/eco_common.tcl

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Register clock pins of standard cells, with their worst slew in ps
proc clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict set slews $pin [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  }
  return $slews
}

# Registers that an input port reaches or that reach an output port, by
# their clock pins
proc port_register_clock_pins {} {
  set instances {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set instances [$pin instance] 1
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $instances [$pin instance]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Clock arrival in ps at each port register, midway between early and late,
# against the mean arrival at every register. With several corners the slow
# one, whose mean arrival is the latest, is taken.
proc port_register_offsets {} {
  lassign [::clock_arrival::measure clk] name latencies means
  lassign [lsort -real -stride 2 -index 1 -decreasing $means] corner mean
  set offsets {}
  foreach pin [port_register_clock_pins] {
    if {[dict exists $latencies $pin $corner]} {
      dict set offsets $pin [ps [expr {[dict get $latencies $pin $corner] - $mean}]]
    }
  }
  return $offsets
}

proc vt_share {} {
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    switch -regexp -- $master {
      {_ASAP7_75t_L$}  { dict incr counts LVT }
      {_ASAP7_75t_R$}  { dict incr counts RVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [list $total [expr {100.0 * [dict get $counts SLVT] / $total}]]
}

# Moves a driver to the median of its loads when that lies more than 10 um
# away, and returns the distance in um, or 0
proc move_to_loads {inst} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set middle [expr {[llength $xs] / 2}]
  set new_x  [lindex [lsort -integer $xs] $middle]
  set new_y  [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$distance <= 10.0} {
    return 0
  }
  set core [$block getCoreArea]
  set new_x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $new_x))}]
  set new_y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $new_y))}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  dict set ::moved_cells [$inst getName] 1
  return $distance
}

# A buffer's loads are split along the longer side of their box. The half
# beyond the median moves to a new buffer of the same master on the same
# input net, placed at their median, and the old buffer moves to the median
# of the rest. Returns 1 once split.
proc split_driver {driver prefix} {
  set block [ord::get_db_block]
  set net   [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    return 0
  }
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far  [lrange $ordered $half end]
  set driver_position [lindex [$driver getLocation] $axis]
  if {abs($driver_position - [lindex [lindex $near end] 1]) < abs($driver_position - [lindex [lindex $far 0] 1])} {
    set moving $far
  } else {
    set moving $near
  }

  # Names of earlier passes stay taken
  set name ${prefix}_[incr ::split_count]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${prefix}_[incr ::split_count]
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach entry $moving {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  set buffer_x [lindex [lsort -integer [lmap entry $moving { lindex [[[lindex $entry 0] getInst] getLocation] 0 }]] [expr {[llength $moving] / 2}]]
  set buffer_y [lindex [lsort -integer [lmap entry $moving { lindex [[[lindex $entry 0] getInst] getLocation] 1 }]] [expr {[llength $moving] / 2}]]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  move_to_loads $driver
  return 1
}

if {$step eq "repair"} {

  # --------------------------------------------------------------------------
  # Routed database with its extracted parasitics
  # --------------------------------------------------------------------------
  read_routed $::env(ECO_SOURCE) $::env(ECO_SOURCE_SPEF) $::env(PORT_FLOW_SDC)

  set block [ord::get_db_block]

  timing_summary before
  lassign [vt_share] cells slvt_before

  # --------------------------------------------------------------------------
  # State before the edits
  # --------------------------------------------------------------------------
  # Kept to find the cells that the edits move or reshape, the nets whose
  # pins change, and afterwards the nets that the router rewired anyway.
  remove_fill $block
  set placed_before [placement_state $block]
  set pins_before   [net_state $block]
  set wires_before  {}
  foreach net [$block getNets] {
    if {[is_signal $net]} {
      dict set wires_before [$net getName] [wire_entries $net]
    }
  }
  note "[dict size $placed_before] instances and [dict size $pins_before] signal nets recorded"

  # --------------------------------------------------------------------------
  # Incremental global routing
  # --------------------------------------------------------------------------
  # On a routed design repair_timing takes its parasitics from the global
  # router's incremental mode. In a session that has not started the router,
  # the first resized cell then crashes in GlobalRouter::addDirtyNet, called
  # from the router's database callback, on a router that was never set up.
  # The router is started here from the guides stored in the database, with
  # the flow's own grid, which also gives the changed nets new guides.
  if {![info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set ::env(GLOBAL_ROUTE_ARGS) ""
  }
  source $::env(FLOW_SCRIPTS)/route_pre_port.tcl
  global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  note "incremental global routing started"

  # --------------------------------------------------------------------------
  # Input port buffers
  # --------------------------------------------------------------------------
  # The placer pulled the port buffer of out_ready 100 um from its pin
  # toward its loads. The 18.2 fF of wire ahead of the buffer then takes
  # the transition of the driver outside, which the partition's view,
  # written at an ideal transition, leaves out, and flat timing of run
  # top_n3_eco missed setup by 8.5 ps on that path where the top's sign-off
  # read +6.0 ps. Each input port's buffer farther than 10 um from its pin
  # moves into the row beside the pin, where the wire hangs behind it, and
  # takes the next wider cell of its family to drive it. Hold buffers that
  # repair put first on a port net keep their place and size.
  set core        [$block getCoreArea]
  set dbu         [$block getDbUnitsPerMicron]
  set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
  set port_reach  [expr {10 * $dbu}]
  set moved_ports {}
  set moved_cells {}
  set split_count 0
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL" || ![is_signal $net]
        || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUFx} [[$buffer getMaster] getName]] || [string match hold* [$buffer getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_reach} {
      continue
    }
    set larger [larger_cell [$buffer getMaster]]
    if {$larger ne ""} {
      $buffer swapMaster $larger
    }
    set width [[$buffer getMaster] getWidth]
    set new_x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set new_x [expr {[$core xMin] + ($new_x - [$core xMin]) / $site_width * $site_width}]
    set new_y [expr {max([$core yMin], min([$core yMax] - $row_height, $pin_y))}]
    set new_y [expr {[$core yMin] + ($new_y - [$core yMin]) / $row_height * $row_height}]
    $buffer setLocation $new_x $new_y
    $buffer setPlacementStatus PLACED
    dict set moved_ports [$buffer getName] 1
    note [format "port buffer %s of %s moves %.1f um to its pin as %s" [$buffer getName] [$bterm getName] \
      [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] [[$buffer getMaster] getName]]
  }

  # --------------------------------------------------------------------------
  # Macro clock pins
  # --------------------------------------------------------------------------
  # The tree builder clusters SRAM clock pins with the registers beside
  # them. A macro clock pin loads its leaf like several registers, and once
  # such a leaf is routed again its registers read over the slew limit
  # (76.8 ps at SS at u_ingress.skid_data_q[247] after the ECO of run
  # port_n3). The macro keeps the leaf, and its registers move to a new
  # buffer of the same size on the same input net, placed at their centre.
  set split_leaves 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set macros    {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$macros eq "" || $registers eq ""} {
      continue
    }

    set leaf   [$driver getInst]
    set name   clkbuf_split_$split_leaves
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    set x_sum 0
    set y_sum 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x_sum / [llength $registers]}] [expr {$y_sum / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    note "clock leaf [$leaf getName] keeps [llength $macros] macro pins, [llength $registers] registers move to $name"
    incr split_leaves
  }

  # --------------------------------------------------------------------------
  # Clock leaves
  # --------------------------------------------------------------------------
  # Sign-off limits register clock pin slew to 60 ps at TT. The tree is held
  # to that limit at the slow corner, which covers TT, so every leaf with a
  # sink above it is upsized within the tree's own LVT buffers. The same is
  # done for a port register whose clock arrives more than 5% of the period
  # after the mean, because a stronger leaf shortens its insertion delay.
  set clock_slew_limit 60.0
  set port_skew_limit  [expr {0.05 * [[lindex [all_clocks] 0] period] * 1e12}]
  set leaf_sizes       {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

  proc clock_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  for {set round 1} {$round <= 3} {incr round} {
    set leaves {}
    dict for {pin slew} [clock_pin_slews] {
      if {$slew > $clock_slew_limit} {
        dict set leaves [clock_driver $pin] "slew [format %.1f $slew] ps at [get_full_name $pin]"
      }
    }
    dict for {pin offset} [port_register_offsets] {
      if {$offset > $port_skew_limit} {
        dict set leaves [clock_driver $pin] "offset [format %.1f $offset] ps at [get_full_name $pin]"
      }
    }
    set resized 0
    dict for {leaf reason} $leaves {
      if {$leaf eq "NULL"} {
        continue
      }
      set size [lsearch -exact $leaf_sizes [[$leaf getMaster] getName]]
      if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
        if {$size >= 0 && [split_driver $leaf clkbuf_halve]} {
          note "clock leaf [$leaf getName] ([[$leaf getMaster] getName]) split in two along its longer side, $reason"
          incr resized
        } else {
          note "clock leaf [$leaf getName] ([[$leaf getMaster] getName]) left as it is, $reason"
        }
        continue
      }
      set larger [lindex $leaf_sizes [expr {$size + 1}]]
      note "clock leaf [$leaf getName] [[$leaf getMaster] getName] to $larger, $reason"
      $leaf swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
    if {!$resized} {
      break
    }
  }

  # A sink far out on its leaf, or a port register still late, moves to the
  # nearest leaf of the same gating whose registers are clocked no later than
  # the sink is now, and at most 20 ps earlier. The new driver must be nearer
  # than the old one, or for a port register no more than 20 um farther. A
  # port register moves only to a leaf that takes at least the excess off its
  # arrival, with 5 ps to spare.
  proc tree_source {inst} {
    while {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return port
      }
      set inst [$driver getInst]
    }
    return [$inst getName]
  }

  proc slow_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [ps [lindex [lsort -real [dict values [dict get $arrivals clk]]] end]]
  }

  # A leaf's arrival is that of its earliest register clock pin
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [[sta::sta_to_db_pin $pin] getName] $pin
  }
  set leaf_times {}
  proc leaf_arrival {net} {
    if {[dict exists $::leaf_times $net]} {
      return [dict get $::leaf_times $net]
    }
    set earliest ""
    foreach iterm [$net getITerms] {
      if {[dict exists $::sinks [$iterm getName]]} {
        set arrival [slow_arrival [dict get $::sinks [$iterm getName]]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    dict set ::leaf_times $net $earliest
    return $earliest
  }

  set leaf_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaf_nets $net
        break
      }
    }
  }

  set moves {}
  dict for {pin slew} [clock_pin_slews] {
    if {$slew > $clock_slew_limit} {
      dict set moves $pin 0.0
    }
  }
  dict for {pin offset} [port_register_offsets] {
    if {$offset > $port_skew_limit} {
      dict set moves $pin [expr {$offset - $port_skew_limit + 5.0}]
    }
  }
  dict for {pin gain} $moves {
    set iterm   [sta::sta_to_db_pin $pin]
    set current [$iterm getNet]
    set source  [tree_source [[$current getFirstOutput] getInst]]
    set arrival [slow_arrival $pin]
    lassign [[$iterm getInst] getLocation] x y
    lassign [[[$current getFirstOutput] getInst] getLocation] driver_x driver_y
    set best          ""
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$gain > 0} {
      incr best_distance [expr {20 * [$block getDbUnitsPerMicron]}]
    }
    foreach net $leaf_nets {
      set driver [[$net getFirstOutput] getInst]
      if {$net eq $current || [tree_source $driver] ne $source} {
        continue
      }
      set leaf_time [leaf_arrival $net]
      if {$leaf_time eq "" || $leaf_time > $arrival - $gain || $leaf_time < $arrival - $gain - 20.0} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      note "clock pin [get_full_name $pin] has no nearer leaf"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    note [format "clock pin %s from %s to %s, %.1f um from its driver" [get_full_name $pin] \
      [$current getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  timing_summary clock

  # --------------------------------------------------------------------------
  # Fanout nets on setup misses
  # --------------------------------------------------------------------------
  # The routed misses of run port_f1 end behind a BUFx24 that drives 62
  # loads, the last of them about 85 ps of wire away at SS, which no sizing
  # recovers. Every buffer on a failing path that drives more than 24 loads
  # is split in two along its loads' longer side. The path objects go stale
  # at the next timing query, so their pins are read first.
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend path_pins [get_property $point pin]
    }
  }
  set split_drivers {}
  foreach pin $path_pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal] || ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] > 25} {
      dict set split_drivers [$iterm getInst] 1
    }
  }
  set split_nets 0
  foreach inst [dict keys $split_drivers] {
    set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    if {[split_driver $inst split_fanout]} {
      note "fanout: [$inst getName] ([[$inst getMaster] getName], $loads loads) split in two"
      incr split_nets
    }
  }

  # The flow maps every register to SDFHx1, and the worst routed paths of
  # run port_f1 start at one that drives 17 fF at 154 ps. Every register
  # whose output lies on a setup miss takes SDFHx4 of its threshold
  # voltage, which has the same pins. Scan cells stay out of repair
  # otherwise.
  set registers_widened 0
  foreach pin [all_registers -output_pins] {
    if {[get_property $pin slack_max] >= 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regsub {^SDFHx[123]_} $name SDFHx4_ wider]} {
      $inst swapMaster [[ord::get_db] findMaster $wider]
      incr registers_widened
    }
  }
  note "$registers_widened registers that start setup misses widened to SDFHx4"
  timing_summary fanout

  # --------------------------------------------------------------------------
  # Hold cells
  # --------------------------------------------------------------------------
  # Hold repair after the tree pads the SRAM inputs with about 8,000 BUFx2,
  # and the cells of run port_n3 came to 53.84% of the core against 53%
  # within 0.5. HB1xp67 is 20% narrower than BUFx2 and slower, so every
  # hold buffer with setup slack to spare becomes one. The platform keeps
  # the xp cells from synthesis and repair, and only this swap places them.
  # A swapped cell on a path left under the SRAM margin goes back.
  set hold_cell_slack  60.0
  set hold_cell_keep   45.0
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slack_max] >= $hold_cell_slack} {
      lappend hold_cells $inst [[$inst getMaster] getName] HB1xp67_ASAP7_75t_$flavour
    }
  }
  foreach {inst original delay_cell} $hold_cells {
    $inst swapMaster [[ord::get_db] findMaster $delay_cell]
  }

  # Run port_g1 ended at 53.78% of the core against 53% within 0.5, with
  # every buffer that had setup to spare already at its narrowest, and
  # most logic is at the narrowest cell that the platform lets synthesis
  # use. While the cells take more than 53.4%, any logic cell with 100 ps
  # of setup slack and 10 ps of hold slack at its inputs and outputs takes
  # the next narrower cell of its family, the largest saving first. The
  # xp cells (NAND2xp5 for NAND2x1, 33% narrower) are allowed here, as for
  # the hold cells above. Registers, clock cells and the moved port
  # buffers keep their size. A cell that then leaves less than 60 ps of
  # setup or 5 ps of hold, or a pin over its slew limit, goes back.
  set area_limit   53.4
  set area_setup   100.0
  set area_hold    10.0
  set core         [$block getCoreArea]
  set core_area    [expr {[$core dx] * double([$core dy])}]
  set used_area    0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  note [format "cells at %.2f%% of the core" [expr {100.0 * $used_area / $core_area}]]

  proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    }
    return $outputs
  }

  proc area_candidate {inst setup hold} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      return 0
    }
    set outputs [output_iterms $inst]
    if {$outputs eq ""} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        return 0
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [get_property [sta::find_pin [$driver getName]] slack_min] < $hold} {
          return 0
        }
      }
    }
    foreach iterm $outputs {
      set pin [sta::find_pin [$iterm getName]]
      if {[get_property $pin slack_max] < $setup || [get_property $pin slack_min] < $hold} {
        return 0
      }
    }
    return 1
  }

  set narrowed {}
  if {100.0 * $used_area / $core_area > $area_limit} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[dict exists $moved_ports [$inst getName]]} {
        continue
      }
      set smaller [narrower_cell [$inst getMaster] {*xp*_ASAP7*}]
      if {$smaller eq "" || ![area_candidate $inst $area_setup $area_hold]} {
        continue
      }
      set saving [expr {([[$inst getMaster] getWidth] - [$smaller getWidth]) * double([$smaller getHeight])}]
      lappend candidates [list $inst $saving $smaller]
    }
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      if {100.0 * $used_area / $core_area <= $area_limit} {
        break
      }
      lassign $entry inst saving smaller
      lappend narrowed $inst [[$inst getMaster] getName]
      $inst swapMaster $smaller
      set used_area [expr {$used_area - $saving}]
    }
    set slew_pins {}
    foreach violator [slew_violators] {
      dict set slew_pins [lindex $violator 0] 1
    }
    set widened 0
    foreach {inst original} $narrowed {
      set over [dict exists $slew_pins [$inst getName]]
      set short 0
      foreach output [output_iterms $inst] {
        set pin [sta::find_pin [$output getName]]
        if {[get_property $pin slack_max] < 60.0 || [get_property $pin slack_min] < 5.0} {
          set short 1
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[dict exists $slew_pins [[$iterm getInst] getName]]} {
            set over 1
          }
        }
      }
      if {$over || $short} {
        set master [[ord::get_db] findMaster $original]
        set used_area [expr {$used_area + ([$master getWidth] - [[$inst getMaster] getWidth]) * double([$master getHeight])}]
        $inst swapMaster $master
        incr widened
      }
    }
    note [format "%d of %d candidate cells narrowed for area, %d of them widened again, cells at %.2f%% of the core" \
      [expr {[llength $narrowed] / 2}] [llength $candidates] $widened [expr {100.0 * $used_area / $core_area}]]
  }
  set restored 0
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach {inst original delay_cell} $hold_cells {
      if {[[$inst getMaster] getName] eq $delay_cell && [get_property [get_pins [$inst getName]/Y] slack_max] < $hold_cell_keep} {
        lappend short $inst $original
      }
    }
    if {$short eq ""} {
      break
    }
    foreach {inst original} $short {
      $inst swapMaster [[ord::get_db] findMaster $original]
      incr restored
    }
  }
  note "[expr {[llength $hold_cells] / 3 - $restored}] hold buffers became HB1xp67, $restored restored"
  timing_summary delay

  # --------------------------------------------------------------------------
  # Slew, setup and hold
  # --------------------------------------------------------------------------
  # Each repair sizes first. Buffering is allowed only where sizing leaves a
  # slew, a setup or a hold miss.

  # Hold cells over the slew limit
  # The third pass of run port_h1 left one HB1xp67 at an SRAM input 18 um
  # away with 322 ps of slew at SS, where the limit is 320. HB1xp67 has no
  # wider cell of its family, so the slew repair below leaves it. The pass
  # that sets ECO_HOLD_SLEW gives each hold cell that drives a pin over its
  # limit its BUFx2 back.
  if {[info exists ::env(ECO_HOLD_SLEW)] && $::env(ECO_HOLD_SLEW)} {
    set over {}
    foreach violator [slew_violators] {
      dict set over [lindex $violator 0] 1
    }
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]] || ![regexp {^HB1xp67_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        continue
      }
      set hit [dict exists $over [$inst getName]]
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[dict exists $over [[$iterm getInst] getName]]} {
          set hit 1
        }
      }
      if {$hit} {
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
        note "slew: hold cell [$inst getName] takes BUFx2_ASAP7_75t_$flavour again"
      }
    }
  }

  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach violator [slew_violators] {
      lassign $violator inst_name pin_name
      set iterm [$block findITerm $inst_name/$pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [$driver getInst] 1
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      set larger [larger_cell [$inst getMaster]]
      if {$larger ne ""} {
        note "slew: [$inst getName] [[$inst getMaster] getName] to [$larger getName]"
        $inst swapMaster $larger
        incr resized
      }
    }
    if {!$resized} {
      break
    }
  }

  # Slew that wire makes
  # A BUFx24 of run port_f1 stood 30 um from its 86 loads, which read 348
  # ps of slew at FF in sign-off, whose fast extraction has more wire
  # resistance than the flow's. Drivers of pins over 90% of the limit here
  # take the next wider cell, and a buffer at its widest moves to its loads.
  set_max_transition 288 [current_design]
  set drivers {}
  foreach violator [slew_violators] {
    lassign $violator inst_name pin_name
    set iterm [$block findITerm $inst_name/$pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  set_max_transition 320 [current_design]
  foreach inst [dict keys $drivers] {
    set larger [larger_cell [$inst getMaster]]
    if {$larger ne ""} {
      note "slew: [$inst getName] [[$inst getMaster] getName] to [$larger getName]"
      $inst swapMaster $larger
    } elseif {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set distance [move_to_loads $inst]
      if {$distance > 0} {
        note [format "slew: %s moves %.1f um to its loads" [$inst getName] $distance]
      }
    }
  }
  timing_summary sized

  # The routes of the ripped nets took back 22 and 30 ps of the setup that
  # each pass had estimated at a 3 ps margin (run port_f1).
  repair_extracted 30

  lassign [vt_share] cells slvt_after
  if {$slvt_after > 35.0} {
    utl::error FLW 950 [format "SLVT share %.1f%% is over 35%%" $slvt_after]
  }

  # --------------------------------------------------------------------------
  # Legalisation of the changed cells
  # --------------------------------------------------------------------------
  # Every cell that kept its master is locked, so the placer moves only
  # resized and new cells. Cells of another threshold voltage have the same
  # outline and pins, so a swap leaves them legal and their wiring valid.
  set reshaped {}
  set locked   {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      continue
    }
    set master_before [lindex [dict get $placed_before $name] 0]
    set master        [$inst getMaster]
    if {$master_before ne [$master getName]} {
      if {[footprint [[ord::get_db] findMaster $master_before]] ne [footprint $master]} {
        dict set reshaped $name 1
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_ports $name] && ![dict exists $moved_cells $name]} {
      lappend locked $inst
    }
  }
  legalise_around $locked
  note "[dict size $reshaped] resized cells legalised, [llength $locked] cells locked"

  # --------------------------------------------------------------------------
  # Changed nets
  # --------------------------------------------------------------------------
  lassign [rip_changed_nets $block $placed_before $pins_before 0] swapped moved new_cells touched

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  note "incremental global routing ended"

  # --------------------------------------------------------------------------
  # Detailed routing on the existing wiring
  # --------------------------------------------------------------------------
  lassign [route_changes] drc_count route_seconds

  set rewired 0
  dict for {name entries} $wires_before {
    if {[dict exists $touched $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_entries $net] != $entries} {
      incr rewired
    }
  }
  note "detailed route: $drc_count violations in $route_seconds s, $rewired untouched nets rewired"

  # --------------------------------------------------------------------------
  # Fill, database and extraction
  # --------------------------------------------------------------------------
  fill_database
  timing_summary routed
  extract_database

  set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
  puts $report [format "%-32s %s" "Source database" $::env(ECO_SOURCE)]
  puts $report [format "%-32s %d" "Input port buffers moved" [dict size $moved_ports]]
  puts $report [format "%-32s %d" "Drivers moved to their loads" [dict size $moved_cells]]
  puts $report [format "%-32s %d" "Fanout nets split" $split_nets]
  puts $report [format "%-32s %d" "Registers widened" $registers_widened]
  puts $report [format "%-32s %d" "Cells swapped in place" $swapped]
  puts $report [format "%-32s %d" "Cells resized or moved" $moved]
  puts $report [format "%-32s %d" "New cells" $new_cells]
  puts $report [format "%-32s %d" "Nets changed" [dict size $touched]]
  puts $report [format "%-32s %d" "Untouched nets rewired" $rewired]
  puts $report [format "%-32s %d" "Signal nets" [dict size $wires_before]]
  puts $report [format "%-32s %d" "Detailed route violations" $drc_count]
  puts $report [format "%-32s %d s" "Detailed route time" $route_seconds]
  puts $report [format "%-32s %.2f%% before, %.2f%% after" "SLVT share" $slvt_before $slvt_after]
  puts $report [format "%-32s %d s" "Session time" [elapsed]]
  close $report
  note "done"

} elseif {$step eq "measure"} {

  # --------------------------------------------------------------------------
  # One corner and mode, as sign-off times it
  # --------------------------------------------------------------------------
  set corner $::env(ECO_CORNER)
  set mode   $::env(ECO_MODE)
  set label  $::env(ECO_LABEL)
  set library_key [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

  read_measured [concat $::env($library_key) $::env(ADDITIONAL_LIBS)] $::env(ECO_ODB) $::env(ECO_SPEF) \
    $::env(CONSTRAINTS_DIR)/mtp_port_$mode.sdc

  set clock_slews [clock_pin_slews]
  set slews_over  [llength [lmap {pin slew} $clock_slews { if {$slew <= 60.0} continue; set pin }]]
  set offsets     [port_register_offsets]
  set skew_limit  [expr {0.05 * [[lindex [all_clocks] 0] period] * 1e12}]
  set skew_over   [llength [lmap {pin offset} $offsets { if {abs($offset) <= $skew_limit} continue; set pin }]]
  lassign [vt_share] cells slvt

  set figures [list \
    setup_wns_ps        [sta::worst_slack -max] \
    setup_tns_ps        [sta::total_negative_slack -max] \
    setup_failing       [sta::endpoint_violation_count max] \
    hold_wns_ps         [sta::worst_slack -min] \
    hold_tns_ps         [sta::total_negative_slack -min] \
    hold_failing        [sta::endpoint_violation_count min] \
    slew_failing        [sta::max_slew_violation_count] \
    clock_slew_ps       [tcl::mathfunc::max {*}[dict values $clock_slews]] \
    clock_slew_over_60  $slews_over \
    port_skew_ps        [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]] \
    port_skew_over      $skew_over \
    port_registers      [dict size $offsets] \
    slvt_pct            $slvt]

  set name $::env(REPORTS_DIR)/eco_${label}_${mode}_$corner
  set table [open $name.tsv w]
  foreach {figure value} $figures {
    puts $table "$label\t$mode\t$corner\t$figure\t[format [expr {[string is integer $value] ? "%d" : "%.2f"}] $value]"
  }
  close $table

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 2 > $name.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $name.rpt
  report_check_types -max_slew -violators -digits 2 >> $name.rpt
  set over [open $name.rpt a]
  dict for {pin slew} $clock_slews {
    if {$slew > 60.0} {
      puts $over [format "clock pin slew %7.2f ps %s" $slew [get_full_name $pin]]
    }
  }
  dict for {pin offset} $offsets {
    if {abs($offset) > $skew_limit} {
      puts $over [format "port register clock %+7.2f ps from the mean %s" $offset [get_full_name $pin]]
    }
  }
  close $over

  # Every measurement so far, as one table
  set rows {}
  set columns {}
  foreach file [lsort [glob $::env(REPORTS_DIR)/eco_*.tsv]] {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] row_label row_mode row_corner figure value
      set column "$row_label/$row_mode/$row_corner"
      if {$column ni $columns} {
        lappend columns $column
      }
      dict set rows $figure $column $value
    }
    close $handle
  }
  set summary [open $::env(REPORTS_DIR)/eco_summary.rpt w]
  puts $summary [format "%-20s%s" "" [join [lmap column $columns { format "%20s" $column }] ""]]
  dict for {figure values} $rows {
    puts $summary [format "%-20s%s" $figure [join [lmap column $columns {
      format "%20s" [expr {[dict exists $values $column] ? [dict get $values $column] : "-"}]
    }] ""]]
  }
  close $summary
  foreach {figure value} $figures {
    note [format "%-20s %10s" $figure $value]
  }

} else {
  utl::error FLW 952 "ECO_STEP is $step, not repair or measure"
}
