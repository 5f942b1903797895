# ============================================================================
# eco_common.tcl : procedures shared by the partition and top ECOs
# ============================================================================

set start_time [clock seconds]

proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}

proc note {text} {
  puts [format "ECO %5d s  %s" [elapsed] $text]
}

proc timing_summary {label} {
  note [format "%-8s setup %8.2f ps %4d endpoints TNS %9.2f ps, hold %7.2f ps %4d endpoints, slew %3d pins" \
    $label [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# The repair session reads the flow's libraries of every corner, and the
# same extracted SPEF for each, since ASAP7 has one set of extraction
# rules. The parasitics go in ahead of the constraints, because the port
# budgets count from the mean clock arrival of this layout.
proc read_routed {database spef sdc} {
  uplevel #0 {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $database
  set_dont_use $::env(DONT_USE_CELLS)
  uplevel #0 {source $::env(PLATFORM_DIR)/setRC.tcl}

  set ::eco_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # A net that an edit changes is estimated again from placement at the
  # next repair, where with the SPEF alone it read as a bare pin load (run
  # port_f1: +30 ps estimated, -75.6 ps once routed, on nets split and
  # resized in the pass). Estimating every net first and reading the SPEF
  # over it stops repair_design with EST-0104.
  est::set_parasitics_src placement
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  note "database and parasitics read"
}

# A measuring session has one corner, as sign-off times it. The
# constraints ask for clock arrivals, after which the timer keeps its
# reduced nets, so the parasitics are read again once they are in.
proc read_measured {libraries database spef sdc} {
  uplevel #0 {source $::env(PLATFORM_DIR)/liberty_suppressions.tcl}
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Database state
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc wire_entries {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire length]}]
}

# Fill goes back in after routing, from FILL_CELLS, decaps included.
proc remove_fill {block} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Master, location and orientation of every instance
proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Sorted pin names of every signal net
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[is_signal $net]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

# Pin shapes of a master: a cell of the same footprint keeps its wiring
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

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Pins over their slew limit, by instance and pin name as odb spells them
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
# flow may use (BUFx5 to BUFx6f, INVx1 to INVx2)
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

# Drive strength that a cell name gives (xp5 0.5, x1p5 1.5, x4f 4)
proc drive_strength {name} {
  if {[regexp {x(p?)([0-9]+)(?:p([0-9]+))?f?_ASAP7} $name -> fraction whole part]} {
    return [expr {$fraction eq "p" ? double("0.$whole") : double("$whole.[expr {$part eq "" ? 0 : $part}]")}]
  }
  return 0.0
}

# The widest narrower cell of the same family, pins and threshold voltage
# that the flow may use, or that a pattern in allowed admits past the
# dont-use list (AND2x4 to AND2x2, NAND2x1 to NAND2xp5 with *xp*)
proc narrower_cell {master {allowed {}}} {
  if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavour]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${family}x\[0-9p\]+f?${flavour}\$" $name] || [$other getWidth] >= [$master getWidth]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set barred [lmap pattern $::env(DONT_USE_CELLS) { if {![string match $pattern $name]} continue; set pattern }]
      if {[llength $barred] && ![llength [lmap pattern $allowed { if {![string match $pattern $name]} continue; set pattern }]]} {
        continue
      }
      if {$best eq "" || [$other getWidth] > [$best getWidth]
          || ([$other getWidth] == [$best getWidth] && [drive_strength $name] > [drive_strength [$best getName]])} {
        set best $other
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Repair on the extracted parasitics
# ----------------------------------------------------------------------------
# The repairs keep the extracted parasitics (EST-0027 warns of that), so
# design_is_routed answers no while they run, which keeps repair_timing
# from switching to the router's estimates. With those estimates
# repair_design stopped on RSZ-0074, where a net's guides from the database
# form no connected route.
#
# A net whose pins an edit changes (a pin swap, a split, a new buffer)
# loses its parasitics and reads as a bare pin load, so slack read here is
# optimistic on such nets. The in_valid fanout of the partition read +0.4
# ps here and -10.8 ps once extracted (run port_s9).
#
# A hold margin of 3 ps at the fast corner covers the few endpoints that
# miss, and leaves the rest of the flow's hold repair alone. The setup
# margin is the caller's.
proc repair_extracted {setup_margin} {
  rename design_is_routed flow_design_is_routed
  proc design_is_routed {args} {
    return 0
  }

  repair_design -verbose
  timing_summary design

  # Sizing marks the nets of each resized cell for estimation from
  # placement, which read 87 ps optimistic on the wire-bound nets of run
  # port_f1 (+32.3 ps estimated, -54.7 ps routed). The extracted
  # parasitics are read again after each round, so that the next round
  # starts from them and only new nets stay estimated.
  set previous [sta::worst_slack -max]
  for {set round 1} {$round <= 4} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap" -skip_last_gasp -verbose
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
    timing_summary "sizing $round"
    set worst [sta::worst_slack -max]
    if {$worst >= $setup_margin - 5.0 || $worst < $previous + 1.0} {
      break
    }
    set previous $worst
  }

  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_last_gasp -skip_vt_swap -skip_buffer_removal -verbose
    timing_summary buffers
  }

  repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
  timing_summary hold

  rename design_is_routed {}
  rename flow_design_is_routed design_is_routed
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# The given cells are locked while the placer legalises the rest, and are
# placed again afterwards.
proc legalise_around {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A cell that changed only its master, to one of the same footprint, keeps
# its wiring. Every net of a moved, reshaped or new cell, and every net
# whose pins changed, loses its wires. So do the nets of the cells beside
# such a cell in its row and above and below it. The router stopped on a
# flop's SE pin without access point (DRT-1231) whose kept wire ended
# 0.08 um from a hold buffer that had become an HB1xp67 in the row above,
# and went on once the flop's nets were routed again. Returns the counts of
# swapped, moved and new cells and a dictionary of the nets to route again.
# The router still stopped that way on the SE pins of other flops whose
# neighbours had not changed, so every scan enable net is routed again too.
# Scan enable is held at 0 in func and mbist, so those routes cost no
# functional slack. A pass that stops all the same is repeated with the
# nets of the cell that the router named, the cells listed in ECO_RIP_FILE.
# The partition keeps its neighbours' wires (with_neighbours 0), so that
# fewer of the routes differ from those that its repair timed. A
# neighbour's clock net keeps its wire too: the top's trunk net from
# clock_trunk_eb_1, routed again as a neighbour's, took 7 fF more and made
# u_port6 and u_port7 13 ps later at FF (run top_f2).
proc rip_changed_nets {block placed_before pins_before {with_neighbours 1}} {
  set touched   {}
  set changed   {}
  set swapped   0
  set moved     0
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      incr new_cells
      lappend changed $inst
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
      incr moved
      lappend changed $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $net]} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Neighbours of changed cells
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set neighbours {}
  if {!$with_neighbours} {
    set changed {}
  }
  foreach inst $changed {
    set box    [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x_min x_max neighbour
        if {$x_max >= [$box xMin] && $x_min <= [$box xMax] && $neighbour ne $inst} {
          dict set neighbours $neighbour 1
        }
      }
    }
  }
  set before_neighbours [dict size $touched]
  foreach inst [dict keys $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $net] && [$net getSigType] ne "CLOCK"} {
        dict set touched [$net getName] 1
      }
    }
  }
  note "[dict size $neighbours] cells beside changed ones add [expr {[dict size $touched] - $before_neighbours}] nets"

  # Scan enable nets
  set enable_nets 0
  foreach net [$block getNets] {
    if {![is_signal $net] || [dict exists $touched [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set touched [$net getName] 1
        incr enable_nets
        break
      }
    }
  }
  note "$enable_nets scan enable nets routed again"

  # Cells named by earlier attempts of this pass
  if {[info exists ::env(ECO_RIP_FILE)] && [file exists $::env(ECO_RIP_FILE)]} {
    set file [open $::env(ECO_RIP_FILE)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 953 "$name of $::env(ECO_RIP_FILE) is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_signal $net]} {
          dict set touched [$net getName] 1
        }
      }
    }
    note "[llength $names] cells named by earlier attempts have their nets routed again"
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[is_signal $net] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name 1
    }
  }

  set ripped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  note "$swapped cells swapped in place, $moved moved or reshaped, $new_cells new; [dict size $touched] nets changed, $ripped wires removed"
  return [list $swapped $moved $new_cells $touched]
}

# ----------------------------------------------------------------------------
# Routing, fill and extraction
# ----------------------------------------------------------------------------
# Detailed routing on the existing wiring. Returns the violation count and
# the time taken.
proc route_changes {} {
  set route_start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
  set drc_count     [drt::detailed_route_num_drvs]
  set route_seconds [expr {[clock seconds] - $route_start}]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  if {![design_is_routed]} {
    utl::error FLW 951 "Nets are left unrouted after the ECO"
  }
  return [list $drc_count $route_seconds]
}

proc fill_database {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db  $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Extraction as the flow's final report does it
proc extract_database {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  file delete $::env(DESIGN_NAME).totCap
}
