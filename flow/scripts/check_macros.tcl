# ============================================================================
# check_macros.tcl : stops the flow on an illegal macro placement
# ============================================================================

# Every macro must be fixed, inside the core, on the manufacturing grid, in
# an allowed orientation and clear of every other macro. Beside a macro, a
# row is either absent or long enough for taps, so a gap to another macro
# or to the core edge is zero or at least MACRO_MIN_ROW_UM plus the halos.
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set grid    [expr {max(1, round([$tech getManufacturingGrid]))}]
set halo    [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set min_row [expr {round($::env(MACRO_MIN_ROW_UM) * $dbu)}]
set allowed $::env(MACRO_ORIENTATIONS)

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $allowed} {
    lappend faults "$name is in [$inst getOrient], outside $allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }

  # Gaps to the core edges
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
    if {$gap > 0 && $gap < $min_row + $halo} {
      lappend faults "$name leaves a [expr {$gap / double($dbu)}] um row to the core edge"
    }
  }
}

# Overlaps, and the gap from each macro to its nearest neighbour on the east
foreach first $macros {
  set a       [$first getBBox]
  set nearest ""
  foreach second $macros {
    if {$second eq $first} {
      continue
    }
    set b [$second getBBox]
    if {min([$a yMax], [$b yMax]) <= max([$a yMin], [$b yMin])} {
      continue
    }
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
      lappend faults "[$first getName] overlaps [$second getName]"
    } elseif {[$b xMin] >= [$a xMax] && ($nearest eq "" || [$b xMin] < [[$nearest getBBox] xMin])} {
      set nearest $second
    }
  }
  if {$nearest ne ""} {
    set gap [expr {[[$nearest getBBox] xMin] - [$a xMax]}]
    if {$gap > 0 && $gap < $min_row + 2 * $halo} {
      lappend faults "[$first getName] and [$nearest getName] leave a [expr {$gap / double($dbu)}] um row between them"
    }
  }
}

foreach fault $faults {
  puts "Macro placement: $fault"
}
if {[llength $faults]} {
  utl::error FLW 940 "[llength $faults] macro placement faults"
}
puts "Macro placement: [llength $macros] macros legal"
