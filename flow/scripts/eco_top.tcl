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
  # Slew violators
  # --------------------------------------------------------------------------
  set violating {}
  foreach violator [slew_violators] {
    dict set violating [lindex $violator 0] 1
  }

  # --------------------------------------------------------------------------
  # Repeater chains in the bands
  # --------------------------------------------------------------------------
  # buffers_top.tcl puts a chain's repeaters at the height of its farthest
  # load. When that load is a port on the die's edge, the repeaters stand in
  # or near a band row and the spans between them route on M2 in the band. A 186 um
  # span there reads 512 ps of slew at SS (run top_n3). Each such chain with
  # a repeater or its last load over the slew limit moves into the channel
  # rows beside the partitions, and the chains take heights 2.16 um apart,
  # so that their spans spread over the M6 tracks. Chains moved to 4 to 37
  # um above the band still routed their spans down into the band on M2
  # and M4 (up to 408 ps), so they start 40 um from the band, where that
  # detour costs 80 um of wire. Only chains with a repeater within those
  # 40 um of a band move. Moving every chain over the limit before sizing
  # took 186 chains off their routes, and their new spans routed with
  # detours, up to 146 fF on a 186 um span and 2,758 ps of slew (run
  # top_c2), where sizing alone would have served.
  set partition  [[$block findInst u_port0] getBBox]
  set chain_step [expr {round(2.16 * $dbu)}]
  set lift       [expr {round(40.0 * $dbu)}]
  set spread     16

  proc chain_next {inst} {
    set net [[$inst findITerm Y] getNet]
    if {![$net isDoNotTouch] || [llength [$net getITerms]] != 2} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  proc chain_previous {inst} {
    set net [[$inst findITerm A] getNet]
    if {![$net isDoNotTouch] || [llength [$net getITerms]] != 2} {
      return ""
    }
    return [[$net getFirstOutput] getInst]
  }

  set chains {}
  set seen   {}
  foreach inst [$block getInsts] {
    if {![string match channel_repeater_* [$inst getName]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set first $inst
    while {[set previous [chain_previous $first]] ne ""} {
      set first $previous
    }
    set chain {}
    set over 0
    set near_band 0
    for {set member $first} {$member ne ""} {set member [chain_next $member]} {
      lappend chain $member
      dict set seen [$member getName] 1
      if {[dict exists $violating [$member getName]]} {
        set over 1
      }
      set member_y [lindex [$member getLocation] 1]
      if {$member_y < [$partition yMin] + $lift || $member_y > [$partition yMax] - $lift} {
        set near_band 1
      }
    }
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $violating [[$iterm getInst] getName]]} {
        set over 1
      }
    }
    if {!$over || !$near_band} {
      continue
    }
    lappend chains [list [expr {2 * $y < [$partition yMin] + [$partition yMax] ? "south" : "north"}] $chain]
  }

  set moved_chains {south 0 north 0}
  set moved {}
  set moved_repeaters 0
  foreach entry $chains {
    lassign $entry band chain
    set slot [expr {[dict get $moved_chains $band] % $spread}]
    if {$band eq "south"} {
      set y [expr {[$partition yMin] + $lift + $slot * $chain_step}]
    } else {
      set y [expr {[$partition yMax] - $lift - $slot * $chain_step}]
    }
    set row [row_of $block $y]
    foreach member $chain {
      lassign [$member getLocation] x
      $member setLocation $x $row
      $member setPlacementStatus PLACED
      dict set moved [$member getName] 1
      incr moved_repeaters
    }
    dict incr moved_chains $band
  }
  note "repeater chains out of the bands: [dict get $moved_chains south] south, [dict get $moved_chains north] north, $moved_repeaters repeaters"

  # --------------------------------------------------------------------------
  # Long spans into the bands
  # --------------------------------------------------------------------------
  # A buffer in a band row whose driver stands far off takes a span that
  # the router lays along the band on M2 and M3. The scan_out buffers in
  # the south band behind the last channel repeater of their chain, 185 um
  # away, read up to 464 ps of slew at SS with 60 to 115 um of M2 (run
  # top_n6_eco), after their chain had moved 40 um up. Each such buffer
  # over its slew limit or at the end of a moved chain, with its driver
  # more than 60 um away, gets a repeater 40 um above its band in its own
  # column, so the span stays above the band until the last 40 um.
  set band_reach  [expr {round(60.0 * $dbu)}]
  set band_cell   BUFx16f_ASAP7_75t_L
  set band_repeaters 0
  set band_loads      [dict keys $violating]
  foreach entry $chains {
    foreach iterm [[[[lindex $entry 1 end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend band_loads [[$iterm getInst] getName]
      }
    }
  }
  foreach inst_name [lsort -unique $band_loads] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $moved $inst_name] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= [$partition yMin] && $y < [$partition yMax]} {
      continue
    }
    set input  [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $band_reach} {
      continue
    }
    set row_y [expr {$y < [$partition yMin] ? [$partition yMin] + $lift : [$partition yMax] - $lift}]
    insert_buffer -buffer_cell $band_cell -load_pins [list [sta::find_pin [$input getName]]] \
      -buffer_name band_repeater_ -net_name band_repeater_net_ \
      -location [list [expr {$x / double($dbu)}] [expr {[row_of $block $row_y] / double($dbu)}]]
    incr band_repeaters
    note [format "band span: %s at %.1f um from its driver %s gets a repeater above the band" $inst_name \
      [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [[$driver getInst] getName]]
  }

  # --------------------------------------------------------------------------
  # Slew
  # --------------------------------------------------------------------------
  # The driver of each pin over its slew limit takes the next wider cell of
  # its family and threshold voltage, in up to three rounds. A moved
  # repeater keeps its size, since its old parasitics still stand here. A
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
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && ![dict exists $moved [[$driver getInst] getName]]} {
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

  # --------------------------------------------------------------------------
  # Hold at the input ports
  # --------------------------------------------------------------------------
  # repair_timing puts no buffer between a port and its port buffer, so an
  # input that still misses hold there gets delay buffers ahead of its port
  # buffer, one for each fast-corner step missing, if its setup slack keeps
  # the same margin after as many slow-corner steps. mac_ready[1] kept -3.1
  # ps of hold into u_port1 with 33.1 ps of setup (run top_n6).
  set hold_margin 3.0
  set port_pads   0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set port  [get_ports [$bterm getName]]
    set hold  [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {![string is double -strict $hold] || $hold >= $hold_margin || ![string is double -strict $setup]} {
      continue
    }
    set buffer [port_buffer $bterm]
    set count  [expr {int(ceil(($hold_margin - $hold) / [lindex $pad_step 1]))}]
    if {$buffer eq "" || $setup - $count * [lindex $pad_step 0] < $hold_margin} {
      note [format "port %s keeps hold %.1f ps with setup %.1f ps" [$bterm getName] $hold $setup]
      continue
    }
    lassign [[$buffer findITerm A] getAvgXY] found x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell [lindex $::env(HOLD_BUF_CELL) 0] -load_pins [list [sta::find_pin [[$buffer findITerm A] getName]]] \
        -buffer_name port_hold_eco_ -net_name port_hold_eco_net_ -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr port_pads
    }
    note [format "port %s hold %.1f ps, setup %.1f ps: %d delay buffers ahead of %s" [$bterm getName] $hold $setup $count [$buffer getName]]
  }
  timing_summary ports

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
  puts $report [format "%-32s %d" "Repeaters above the bands" $band_repeaters]
  puts $report [format "%-32s %d south, %d north" "Repeater chains out of bands" [dict get $moved_chains south] [dict get $moved_chains north]]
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
