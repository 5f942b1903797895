# ============================================================================
# eco_top.tcl : timing and slew ECO on the routed top
# ============================================================================

# Runs in the top's flow settings (make run RUN_SCRIPT=...). ECO_STEP is
# repair for the session that edits and reroutes the database, or measure
# for one database at one corner and mode.
set step       $::env(ECO_STEP)
set start_time [clock seconds]

proc note {text} {
  puts [format "ECO %5d s  %s" [expr {[clock seconds] - $::start_time}] $text]
}

proc timing_summary {label} {
  note [format "%-8s setup %8.2f ps %4d endpoints TNS %9.2f ps, hold %7.2f ps %4d endpoints, slew %3d pins" \
    $label [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

if {$step eq "repair"} {

  # --------------------------------------------------------------------------
  # Routed database with its extracted parasitics
  # --------------------------------------------------------------------------
  # The parasitics go in ahead of the constraints, because the port budgets
  # count from the mean clock arrival of this layout. The repairs take the
  # functional constraints. The flow's merged set times the scan ports at
  # the core clock, and sign-off times them only in shift, at 5 ns.
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_SOURCE)
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/mtp_top_func.sdc
  set_propagated_clock [all_clocks]
  note "database and parasitics read"
  timing_summary before
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_before.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/eco_before.rpt

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # State before the edits
  # --------------------------------------------------------------------------
  proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
  }

  proc is_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
  }

  # Fill goes back in after routing, from FILL_CELLS, decaps included.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  set placed_before {}
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[is_signal $net]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  note "[dict size $placed_before] instances and [dict size $pins_before] signal nets recorded"

  # The router starts from the guides stored in the database, with the
  # top's own layer capacities, so that resizing has a router to notify.
  source $::env(FLOW_SCRIPTS)/fastroute_top.tcl
  global_route -start_incremental
  note "incremental global routing started"

  # --------------------------------------------------------------------------
  # Slew violators
  # --------------------------------------------------------------------------
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst pin]} {
        lappend pins [list [string map {[ \\[ ] \\]} $inst] $pin]
      }
    }
    return $pins
  }

  # The next wider cell of the same family and threshold voltage that the
  # flow may use
  proc larger_cell {master} {
    if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavour]} {
      return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {![regexp "^${family}x\[0-9p\]+f?${flavour}\$" $name] || [$other getWidth] <= [$master getWidth]} {
          continue
        }
        if {[llength [lmap pattern $::env(DONT_USE_CELLS) { if {![string match $pattern $name]} continue; set pattern }]]} {
          continue
        }
        if {$best eq "" || [$other getWidth] < [$best getWidth]} {
          set best $other
        }
      }
    }
    return $best
  }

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
  # detour costs 80 um of wire.
  source $::env(FLOW_SCRIPTS)/clock_top.tcl
  set partition  [[$block findInst u_port0] getBBox]
  set step       [expr {round(2.16 * $dbu)}]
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
    for {set member $first} {$member ne ""} {set member [chain_next $member]} {
      lappend chain $member
      dict set seen [$member getName] 1
      if {[dict exists $violating [$member getName]]} {
        set over 1
      }
    }
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $violating [[$iterm getInst] getName]]} {
        set over 1
      }
    }
    if {!$over} {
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
      set y [expr {[$partition yMin] + $lift + $slot * $step}]
    } else {
      set y [expr {[$partition yMax] - $lift - $slot * $step}]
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
  # Slew
  # --------------------------------------------------------------------------
  # The driver of each pin over its slew limit takes the next wider cell of
  # its family and threshold voltage, in up to three rounds. A moved
  # repeater keeps its size, since its old parasitics still stand here. A
  # buffer that is already the widest of its family and drives many loads
  # is split instead: a second buffer of its size on the same input takes
  # the half of the loads farther from it. The scan enable nets of the
  # acknowledge queues read 337 ps at SS behind one BUFx24 with 72 loads
  # (run top_n3).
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
    set x_sum 0
    set y_sum 0
    foreach entry $far {
      lassign $entry iterm distance x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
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
  # The repairs keep the extracted parasitics, so design_is_routed answers
  # no while they run, which keeps repair_timing from switching to the
  # router's estimates. A net whose pins an edit changes loses its
  # parasitics and reads as a bare pin load, so the slack read here is
  # optimistic on such nets until the database is extracted again.
  rename design_is_routed flow_design_is_routed
  proc design_is_routed {args} {
    return 0
  }

  repair_design -verbose
  timing_summary design

  repair_timing -setup -setup_margin 3 -sequence "vt_swap,sizeup,swap" -skip_last_gasp -verbose
  timing_summary sizing

  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_last_gasp -skip_vt_swap -skip_buffer_removal -verbose
    timing_summary buffers
  }

  repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
  timing_summary hold

  rename design_is_routed {}
  rename flow_design_is_routed design_is_routed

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
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  note "[llength $locked] cells locked during legalisation"

  # --------------------------------------------------------------------------
  # Changed nets
  # --------------------------------------------------------------------------
  # A cell of the same outline and pins keeps its wiring. Every net of a
  # moved, reshaped or new cell, and every net whose pins changed, is
  # routed again.
  proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    return $shape
  }

  set touched   {}
  set swapped   0
  set changed   0
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      incr new_cells
    } else {
      lassign [dict get $placed_before $name] master x y orient
      set same_place [expr {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
      set master_now [[$inst getMaster] getName]
      if {$same_place && $master eq $master_now} {
        continue
      }
      if {$same_place && [footprint [[ord::get_db] findMaster $master]] eq [footprint [$inst getMaster]]} {
        incr swapped
        continue
      }
      incr changed
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $net]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[is_signal $net] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "$swapped cells swapped in place, $changed moved or reshaped, $new_cells new; [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  note "incremental global routing ended"

  # --------------------------------------------------------------------------
  # Detailed routing on the existing wiring
  # --------------------------------------------------------------------------
  set route_start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
  set drc_count     [drt::detailed_route_num_drvs]
  set route_seconds [expr {[clock seconds] - $route_start}]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  note "detailed route: $drc_count violations in $route_seconds s"
  if {![design_is_routed]} {
    utl::error FLW 953 "Nets are left unrouted after the ECO"
  }

  # --------------------------------------------------------------------------
  # Fill, database and extraction
  # --------------------------------------------------------------------------
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db  $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  file delete $::env(DESIGN_NAME).totCap

  set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
  puts $report [format "%-32s %s" "Source database" $::env(ECO_SOURCE)]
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

  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library [concat $::env($library_key) $::env(PORT_ABSTRACT)/mtp_port_$corner.lib] {
    read_liberty $library
  }
  read_db $::env(ECO_ODB)

  # The constraints ask for clock arrivals, after which the timer keeps its
  # reduced nets, so the parasitics are read again once they are in.
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/mtp_top_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)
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
