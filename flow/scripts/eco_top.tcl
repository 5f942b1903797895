# ============================================================================
# eco_top.tcl : timing and slew ECO on the routed top
# ============================================================================

# Runs in the top's flow settings (make run RUN_SCRIPT=...). ECO_STEP is
# repair for the session that edits and reroutes the database, or measure
# for one database at one corner and mode.
set step $::env(ECO_STEP)
source $::env(FLOW_SCRIPTS)/eco_common.tcl

if {$step eq "repair"} {

  # --------------------------------------------------------------------------
  # Routed database with its extracted parasitics
  # --------------------------------------------------------------------------
  # The repairs take the functional constraints. The flow's merged set
  # times the scan ports at the core clock, and sign-off times them only in
  # shift, at 5 ns.
  read_routed $::env(ECO_SOURCE) $::env(ECO_SOURCE_SPEF) $::env(CONSTRAINTS_DIR)/mtp_top_func.sdc

  # The session repairs slew to 270 ps instead of the 320 ps limit. New and
  # changed nets are estimated from placement, and run top_h1 read 30 pins
  # over the limit once routed where its session had left 17, up to 355 ps
  # on scan enable pins that it had sized under 320 ps.
  set slew_limit  320
  set slew_target 270
  set_max_transition $slew_target [current_design]
  timing_summary before
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_before.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/eco_before.rpt

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # State before the edits
  # --------------------------------------------------------------------------
  remove_fill $block
  set placed_before [placement_state $block]
  set pins_before   [net_state $block]
  note "[dict size $placed_before] instances and [dict size $pins_before] signal nets recorded"

  # The router starts from the guides stored in the database, with the
  # top's own layer capacities, so that resizing has a router to notify.
  source $::env(FLOW_SCRIPTS)/fastroute_top.tcl
  global_route -start_incremental
  note "incremental global routing started"

  # --------------------------------------------------------------------------
  # Partition clock pins on the routes
  # --------------------------------------------------------------------------
  # The tree was balanced on placement estimates, within 5 ps between the
  # partitions' clock pins. On the routes they spread from 415 to 461 ps at
  # SS, the east end early, and mac_ready[6] missed setup into u_port6 while
  # fab_data missed hold into u_port1 (run top_n6). Each partition whose
  # input paths from the top have their setup and hold slack unevenly split
  # gets delay buffers ahead of its last tap, so that the smallest of its
  # four slacks (setup and hold, into and out of it) is largest. A buffer
  # moves setup into the partition and hold out of it by its slow-corner
  # delay, and the other two by its fast-corner delay. That delay is taken
  # from the routed chain of delay buffers ahead of the register tap.
  source $::env(FLOW_SCRIPTS)/clock_top.tcl

  proc partition_slacks {inst} {
    set slacks {in_setup 1e9 in_hold 1e9 out_setup 1e9 out_hold 1e9}
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [$iterm getNet] eq "NULL" || ![is_signal [$iterm getNet]]} {
        continue
      }
      set side [expr {[$iterm isInputSignal] ? "in" : "out"}]
      set pin  [sta::find_pin [$iterm getName]]
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < [dict get $slacks ${side}_$check]} {
          dict set slacks ${side}_$check $slack
        }
      }
    }
    return $slacks
  }

  proc smallest_slack {slacks count step} {
    lassign $step slow fast
    return [expr {min([dict get $slacks in_setup] + $count * $slow, [dict get $slacks in_hold] - $count * $fast,
                      [dict get $slacks out_setup] - $count * $slow, [dict get $slacks out_hold] + $count * $fast)}]
  }

  set register_pads [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clock_pad_registers_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set first_pad [pin_arrivals [[$block findInst [lindex $register_pads 0]] findITerm Y]]
  set last_pad  [pin_arrivals [[$block findInst [lindex $register_pads end]] findITerm Y]]
  set pad_step  [lmap corner {slow fast} {
    expr {([dict get $last_pad $corner] - [dict get $first_pad $corner]) / ([llength $register_pads] - 1)}
  }]
  note [format "clock pad step %.1f ps at SS, %.1f ps at FF, from %d register pads" {*}$pad_step [llength $register_pads]]

  set clock_pads {}
  foreach iterm [partition_pins $block] {
    set name    [[$iterm getInst] getName]
    set slacks  [partition_slacks [$iterm getInst]]
    set best    0
    for {set count 1} {$count <= 3} {incr count} {
      if {[smallest_slack $slacks $count $pad_step] > [smallest_slack $slacks $best $pad_step] + 1.0} {
        set best $count
      }
    }
    set tap [[[$iterm getNet] getFirstOutput] getInst]
    for {set count 0} {$count < $best} {incr count} {
      pad_ahead $block [$tap findITerm A] clock_pad_eco_${name}_
    }
    dict set clock_pads $name $best
    note [format "%s clock %.1f ps at SS: setup in %.1f out %.1f, hold in %.1f out %.1f ps; %d delay buffers ahead of %s" \
      $name [dict get [pin_arrivals $iterm] slow] [dict get $slacks in_setup] [dict get $slacks out_setup] \
      [dict get $slacks in_hold] [dict get $slacks out_hold] $best [$tap getName]]
  }
  timing_summary balanced

  # --------------------------------------------------------------------------
  # Input windows of the partitions
  # --------------------------------------------------------------------------
  # On the routed top_f2, mac_ready[6] reached u_port6/out_ready with 58.9
  # ps of setup at SS and -33.1 ps of hold at FF. SLVT delay cells at the
  # ports took about 2.1 ps of setup at SS for each ps of hold that they
  # added at FF, derated, so that input could not be mended with its clock
  # as it was. A partition's window is the worst over its pins of the setup
  # slack less 2.1 times the hold that delay cells must add. Taking wire off
  # a partition's clock makes it earlier at SS by little more than at FF
  # and widens the windows of its inputs. u_port6's first tap stands 5 um
  # from clock_trunk_eb_1 but hangs on clock_trunk_eb_2, 94 um east, which
  # serves u_port7. A partition with a short window whose first tap stands
  # at least 20 um nearer to the trunk buffer ahead of its own takes its
  # clock from that buffer, and then the number of delay buffers ahead of
  # its last tap that gives the widest window.
  set window_ratio  2.1
  set window_margin 3.0

  # Sign (1 for an input), setup and hold slack of each signal pin
  proc pin_slacks {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [$iterm getNet] eq "NULL" || ![is_signal [$iterm getNet]]} {
        continue
      }
      set pin   [sta::find_pin [$iterm getName]]
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
        lappend found [list [expr {[$iterm isInputSignal] ? 1 : -1}] $setup $hold [$iterm getName]]
      }
    }
    return $found
  }

  # Worst window and its pin with the partition's clock count buffers later
  proc window_of {slacks count step ratio margin} {
    lassign $step slow fast
    set worst {1e9 ""}
    foreach entry $slacks {
      lassign $entry sign setup hold name
      set setup  [expr {$setup + $sign * $count * $slow}]
      set hold   [expr {$hold - $sign * $count * $fast}]
      set window [expr {$setup - $ratio * max(0.0, $margin - $hold)}]
      if {$window < [lindex $worst 0]} {
        set worst [list $window $name]
      }
    }
    return $worst
  }

  proc best_count {slacks step ratio margin} {
    set best 0
    for {set count 1} {$count <= 6} {incr count} {
      if {[lindex [window_of $slacks $count $step $ratio $margin] 0] > [lindex [window_of $slacks $best $step $ratio $margin] 0] + 1.0} {
        set best $count
      }
    }
    return $best
  }

  proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }

  set rewired {}
  set nearer [expr {round(20.0 * $dbu)}]
  foreach iterm [partition_pins $block] {
    set partition [$iterm getInst]
    lassign [window_of [pin_slacks $partition] 0 $pad_step $window_ratio $window_margin] before pin
    if {$before >= $window_margin} {
      continue
    }
    set tap $iterm
    while {[regexp {^clock_(tap|pad_eco)_} [[[[$tap getNet] getFirstOutput] getInst] getName]]} {
      set tap [[[[$tap getNet] getFirstOutput] getInst] findITerm A]
    }
    set first_tap [$tap getInst]
    set trunk     [[[$tap getNet] getFirstOutput] getInst]
    set upstream  [[[$trunk findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL" || ![string match clock_trunk_* [[$upstream getInst] getName]]
        || [distance [$upstream getInst] $first_tap] + $nearer > [distance $trunk $first_tap]} {
      note [format "%s window %.1f ps at %s, no nearer trunk buffer" [$partition getName] $before $pin]
      continue
    }
    $tap disconnect
    $tap connect [$upstream getNet]
    set slacks [pin_slacks $partition]
    set count  [best_count $slacks $pad_step $window_ratio $window_margin]
    set last_tap [[[$iterm getNet] getFirstOutput] getInst]
    for {set k 0} {$k < $count} {incr k} {
      pad_ahead $block [$last_tap findITerm A] clock_pad_eco_[$partition getName]_
    }
    lassign [window_of [pin_slacks $partition] 0 $pad_step $window_ratio $window_margin] after pin
    lappend rewired [$partition getName]
    note [format "%s window %.1f ps; first tap on %s instead of %s, %d delay buffers: %.1f ps at %s" [$partition getName] \
      $before [[$upstream getInst] getName] [$trunk getName] $count $after $pin]
  }
  timing_summary windows

  # --------------------------------------------------------------------------
  # Hold at the input ports
  # --------------------------------------------------------------------------
  # Inputs under 3 ps of hold at FF take SLVT delay cells ahead of their
  # first cell, which cost the least setup for the hold they add, while 3
  # ps of setup stays. Left to repair_timing, mac_ready[6] took an RVT
  # buffer that cost 30 ps of setup for 13 ps of hold (run top_f2). A port
  # that the flow padded already takes the new cells ahead of its pads.
  set ::port_pad_cells     {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
  set ::port_setup_margin  3.0
  set ::port_measure_setup 60.0
  rename port_buffer flow_port_buffer
  proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      return ""
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $inst : ""}]
  }
  set pads_before [llength [lmap inst [$block getInsts] {expr {[string match port_hold_* [$inst getName]] ? 1 : [continue]}}]]
  pad_port_hold $window_margin 3 {}
  set port_pads [expr {[llength [lmap inst [$block getInsts] {expr {[string match port_hold_* [$inst getName]] ? 1 : [continue]}}]] - $pads_before}]
  rename port_buffer {}
  rename flow_port_buffer port_buffer

  # The smallest delay cell takes about 31 ps of setup, so a port left a
  # few ps short goes on in finer steps: the cells between the port and the
  # partition take a slower threshold voltage, one at a time, while 3 ps
  # of setup stays.
  set slower {_SL _L _L _R}
  set vt_steps 0
  foreach entry [short_ports $block $window_margin] {
    lassign $entry bterm hold setup
    set port  [get_ports [$bterm getName]]
    set cells {}
    set net   [$bterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm Y] eq "NULL"} {
        break
      }
      lappend cells $inst
      set net [[$inst findITerm Y] getNet]
    }
    foreach inst $cells {
      while {[get_property $port slack_min] < $window_margin} {
        set name [[$inst getMaster] getName]
        set next ""
        foreach {from to} $slower {
          if {[regsub "${from}\$" $name $to next]} {
            break
          }
          set next ""
        }
        if {$next eq "" || [[ord::get_db] findMaster $next] eq "NULL"} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        if {[get_property $port slack_max] < $window_margin} {
          $inst swapMaster [[ord::get_db] findMaster $name]
          break
        }
        incr vt_steps
      }
    }
    note [format "port %s hold %.1f ps, setup %.1f ps after slower cells ahead of its partition" [$bterm getName] \
      [get_property $port slack_min] [get_property $port slack_max]]
  }
  timing_summary ports

  # --------------------------------------------------------------------------
  # Scan inputs in shift
  # --------------------------------------------------------------------------
  # The repairs above time the scan inputs not at all, since functional
  # mode leaves them false. In shift, scan_in[128] reached the first relay
  # flop of u_relay_port0 9.1 ps before its hold at SS (run top_h1), because
  # the relay's clock tap comes later than the mean arrival that the port
  # budget counts from. The session takes shift's case values and scan port
  # timing, pads each scan input under the margin with delay cells, whose
  # setup in shift has 4 ns to spare, and returns to functional mode.
  set scan_ports [get_ports scan_in*]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  unset_path_exceptions -from $scan_ports
  set scan_pads 0
  foreach port $scan_ports {
    set before [get_property $port slack_min]
    if {![string is double -strict $before] || $before >= $window_margin} {
      continue
    }
    set net    [[$block findBTerm [get_full_name $port]] getNet]
    set buffer [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] == 1 && [regexp {^(BUF|HB)} [[[$buffer getInst] getMaster] getName]]} {
      set buffer [$buffer getInst]
    } else {
      set buffer ""
    }
    if {$buffer eq ""} {
      note [format "scan port %s hold %.1f ps in shift has no port buffer to pad" [get_full_name $port] $before]
      continue
    }
    for {set count 0} {$count < 4 && [get_property $port slack_min] < $window_margin} {incr count} {
      add_port_pad $block $buffer HB4xp67_ASAP7_75t_R
      incr scan_pads
    }
    note [format "scan port %s hold %.1f ps in shift, %.1f ps after %d delay cells" [get_full_name $port] \
      $before [get_property $port slack_min] $count]
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from $scan_ports
  timing_summary scan

  # --------------------------------------------------------------------------
  # Spans along the bands
  # --------------------------------------------------------------------------
  # A net whose load stands within 15 um of a band, and whose driver stands
  # near the same band or in a channel, routes along the band on M2 to M4
  # rather than over the partitions on M6 and M7. The scan_out port buffers at the centre's south edge read up to 568
  # ps of slew at SS behind channel repeaters 183 um away (run top_f2).
  # Moving those chains 40 um up and adding repeaters there did not help:
  # the spans still went down to the band, and configuration read data
  # chains moved with them routed with detours of up to 92 fF. Each such
  # span over the slew limit takes repeaters in the band's rows, at most
  # 60 um apart, where the route already runs.
  set partition   [[$block findInst u_port0] getBBox]
  set band_reach  [expr {round(15.0 * $dbu)}]
  set band_step   [expr {60.0 * $dbu}]
  set band_cell   BUFx6f_ASAP7_75t_L
  set band_repeaters 0
  set band_spans     0

  proc band_of {y partition reach} {
    if {$y < [$partition yMin] + $reach} {
      return south
    }
    if {$y > [$partition yMax] - $reach} {
      return north
    }
    return ""
  }

  foreach violator [slew_violators] {
    lassign $violator inst_name pin_name
    set load [$block findITerm $inst_name/$pin_name]
    if {$load eq "NULL" || ![$load isInputSignal] || [$load getNet] eq "NULL"} {
      continue
    }
    set net    [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set band        [band_of $load_y $partition $band_reach]
    set driver_band [band_of $driver_y $partition $band_reach]
    if {$band eq "" || ($driver_band ne "" && $driver_band ne $band) || abs($load_x - $driver_x) <= $band_step} {
      continue
    }
    # The channel repeaters' nets are kept from repair as dont-touch, which
    # insert_buffer refuses, so the mark comes off for the insertion and goes
    # back on every piece of the span.
    set kept  [$net isDoNotTouch]
    $net setDoNotTouch 0
    set row_y [expr {$band eq "south" ? [$partition yMin] - [row_height $block] : [$partition yMax]}]
    set count [expr {int(ceil(abs($load_x - $driver_x) / $band_step)) - 1}]
    set sink  $load
    for {set k $count} {$k >= 1} {incr k -1} {
      set x [expr {$driver_x + ($load_x - $driver_x) * $k / double($count + 1)}]
      set repeater [insert_buffer -buffer_cell $band_cell -load_pins [list [sta::find_pin [$sink getName]]] \
        -buffer_name band_repeater_ -net_name band_repeater_net_ \
        -location [list [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]]
      set repeater [sta::sta_to_db_inst $repeater]
      [[$repeater findITerm Y] getNet] setDoNotTouch $kept
      set sink [$repeater findITerm A]
      incr band_repeaters
    }
    [$sink getNet] setDoNotTouch $kept
    incr band_spans
    note [format "band span: %s/%s %.1f um along the %s band from %s takes %d repeaters" $inst_name $pin_name \
      [expr {abs($load_x - $driver_x) / double($dbu)}] $band [[$driver getInst] getName] $count]
  }
  timing_summary bands

  # --------------------------------------------------------------------------
  # Spans across the strip
  # --------------------------------------------------------------------------
  # A two-pin net from a band to a channel, or from a channel to a band,
  # crosses a partition on M6 and M7 with no repeater. In run top_h1
  # channel_repeater_13733/A read 536 ps at SS behind wire22389 in the
  # north band, about 240 um away. Such a span over the slew limit takes
  # repeaters at most 60 um apart along the band and then down the
  # channel, which are the places where the top can put cells.
  set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set cross_repeaters 0
  set cross_spans     0

  proc over_partition {x y partitions} {
    foreach box $partitions {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
    return 0
  }

  # The point at a distance along the path through a corner
  proc along_path {points distance} {
    lassign $points first corner last
    set leg [expr {abs([lindex $corner 0] - [lindex $first 0]) + abs([lindex $corner 1] - [lindex $first 1])}]
    if {$distance > $leg} {
      set first    $corner
      set corner   $last
      set distance [expr {$distance - $leg}]
      set leg      [expr {abs([lindex $corner 0] - [lindex $first 0]) + abs([lindex $corner 1] - [lindex $first 1])}]
    }
    set part [expr {$leg > 0 ? $distance / double($leg) : 0.0}]
    return [list [expr {[lindex $first 0] + ([lindex $corner 0] - [lindex $first 0]) * $part}] \
                 [expr {[lindex $first 1] + ([lindex $corner 1] - [lindex $first 1]) * $part}]]
  }

  foreach violator [slew_violators] {
    lassign $violator inst_name pin_name
    set load [$block findITerm $inst_name/$pin_name]
    if {$load eq "NULL" || ![$load isInputSignal] || [$load getNet] eq "NULL"} {
      continue
    }
    set net    [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length <= $band_step} {
      continue
    }
    set corner ""
    foreach candidate [list [list $load_x $driver_y] [list $driver_x $load_y]] {
      if {![over_partition {*}$candidate $partitions]} {
        set corner $candidate
        break
      }
    }
    if {$corner eq ""} {
      note [format "cross span: %s/%s %.1f um from %s has no path outside the partitions" $inst_name $pin_name \
        [expr {$length / double($dbu)}] [[$driver getInst] getName]]
      continue
    }
    set points [list [list $driver_x $driver_y] $corner [list $load_x $load_y]]
    set count  [expr {int(ceil($length / $band_step)) - 1}]
    set places {}
    for {set k $count} {$k >= 1} {incr k -1} {
      lappend places [along_path $points [expr {$length * $k / double($count + 1)}]]
    }
    if {[lsearch -exact [lmap place $places {over_partition {*}$place $partitions}] 1] >= 0} {
      note [format "cross span: %s/%s %.1f um from %s would put a repeater over a partition" $inst_name $pin_name \
        [expr {$length / double($dbu)}] [[$driver getInst] getName]]
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set sink $load
    foreach place $places {
      set repeater [insert_buffer -buffer_cell $band_cell -load_pins [list [sta::find_pin [$sink getName]]] \
        -buffer_name cross_repeater_ -net_name cross_repeater_net_ \
        -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]]
      set repeater [sta::sta_to_db_inst $repeater]
      [[$repeater findITerm Y] getNet] setDoNotTouch $kept
      set sink [$repeater findITerm A]
      incr cross_repeaters
    }
    [$sink getNet] setDoNotTouch $kept
    incr cross_spans
    note [format "cross span: %s/%s %.1f um from %s takes %d repeaters" $inst_name $pin_name \
      [expr {$length / double($dbu)}] [[$driver getInst] getName] $count]
  }
  timing_summary across

  # --------------------------------------------------------------------------
  # Slew
  # --------------------------------------------------------------------------
  # The driver of each pin over its slew limit takes the next wider cell of
  # its family and threshold voltage, in up to three rounds. A
  # buffer that is already the widest of its family and drives many loads
  # is split instead: a second buffer of its size on the same input takes
  # the half of the loads farther from it. The scan enable nets of the
  # acknowledge queues read 337 ps at SS behind one BUFx24 with 72 loads
  # (run top_n3). The second buffer stands beside the first, because its
  # input net keeps the parasitics extracted before the split. Placed among
  # its loads, 30 to 50 um away, it added that much unseen wire to the
  # input net, whose other loads then read up to 352 ps at FF (run
  # top_n6_eco).
  set split_buffers 0

  proc split_loads {block driver name} {
    set net   [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
      }
    }
    set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    return [llength $far]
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
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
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
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] > 16} {
        set name  eco_split_$split_buffers
        set moved_loads [split_loads $block $inst $name]
        note "slew: $moved_loads loads of [$inst getName] move to $name"
        incr split_buffers
        incr resized
      }
    }
    if {!$resized} {
      break
    }
  }
  timing_summary sized

  # --------------------------------------------------------------------------
  # Repair on the extracted parasitics
  # --------------------------------------------------------------------------
  # The hold repair of repair_extracted may add buffers up to 1% of the
  # instances, which suits the partition. On the routes of run top_c2,
  # 1,322 inputs of u_port5 and u_port6 missed the 3 ps margin and the
  # repair stopped on RSZ-0060 after 368 buffers, so the top allows 5%.
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    set index [lsearch -exact $args -max_buffer_percent]
    if {$index >= 0} {
      lset args [expr {$index + 1}] 5
    }
    flow_repair_timing {*}$args
  }
  repair_extracted 3
  rename repair_timing {}
  rename flow_repair_timing repair_timing
  set_max_transition $slew_limit [current_design]
  timing_summary limit

  # --------------------------------------------------------------------------
  # Legalisation of the changed cells
  # --------------------------------------------------------------------------
  # Every cell that kept its master and place is locked, so the placer
  # moves only resized, moved and new cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      continue
    }
    lassign [dict get $placed_before $name] master x y orient
    if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  legalise_around $locked
  note "[llength $locked] cells locked during legalisation"

  # --------------------------------------------------------------------------
  # Changed nets
  # --------------------------------------------------------------------------
  lassign [rip_changed_nets $block $placed_before $pins_before] swapped changed new_cells touched

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  note "incremental global routing ended"

  # --------------------------------------------------------------------------
  # Detailed routing on the existing wiring
  # --------------------------------------------------------------------------
  lassign [route_changes] drc_count route_seconds
  note "detailed route: $drc_count violations in $route_seconds s"

  # --------------------------------------------------------------------------
  # Fill, database and extraction
  # --------------------------------------------------------------------------
  fill_database
  extract_database

  set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
  puts $report [format "%-32s %s" "Source database" $::env(ECO_SOURCE)]
  puts $report [format "%-32s %s" "Partition clock delay buffers" [join [dict values [dict map {name count} $clock_pads {format "%s %d" $name $count}]] ", "]]
  puts $report [format "%-32s %d" "Port hold delay buffers" $port_pads]
  puts $report [format "%-32s %d" "Port cells made slower" $vt_steps]
  puts $report [format "%-32s %s" "Partitions on an earlier trunk" [expr {$rewired eq "" ? "none" : [join $rewired ", "]}]]
  puts $report [format "%-32s %d" "Scan input delay cells" $scan_pads]
  puts $report [format "%-32s %d on %d spans" "Repeaters in the bands" $band_repeaters $band_spans]
  puts $report [format "%-32s %d on %d spans" "Repeaters across the strip" $cross_repeaters $cross_spans]
  puts $report [format "%-32s %d" "Cells swapped in place" $swapped]
  puts $report [format "%-32s %d" "Cells moved or reshaped" $changed]
  puts $report [format "%-32s %d" "New cells" $new_cells]
  puts $report [format "%-32s %d" "Nets routed again" [dict size $touched]]
  puts $report [format "%-32s %d" "Detailed route violations" $drc_count]
  puts $report [format "%-32s %d s" "Detailed route time" $route_seconds]
  close $report
  note "done"

} elseif {$step eq "measure"} {

  # --------------------------------------------------------------------------
  # One corner and mode, as sign-off times it
  # --------------------------------------------------------------------------
  set corner $::env(ECO_CORNER)
  set mode   $::env(ECO_MODE)
  set library_key [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

  read_measured [concat $::env($library_key) $::env(PORT_ABSTRACT)/mtp_port_$corner.lib] $::env(ECO_ODB) $::env(ECO_SPEF) \
    $::env(CONSTRAINTS_DIR)/mtp_top_$mode.sdc
  timing_summary "$mode $corner"

  set name $::env(REPORTS_DIR)/eco_${mode}_$corner
  set table [open $name.tsv w]
  foreach {figure value} [list \
      setup_wns_ps  [sta::worst_slack -max] \
      setup_tns_ps  [sta::total_negative_slack -max] \
      setup_failing [sta::endpoint_violation_count max] \
      hold_wns_ps   [sta::worst_slack -min] \
      hold_failing  [sta::endpoint_violation_count min] \
      slew_failing  [sta::max_slew_violation_count]] {
    puts $table [format "%s\t%s\t%s\t%.2f" $mode $corner $figure $value]
  }
  close $table

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 > $name.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2 >> $name.rpt
  report_check_types -max_slew -violators -digits 2 >> $name.rpt

} else {
  utl::error FLW 954 "ECO_STEP is $step, not repair or measure"
}
