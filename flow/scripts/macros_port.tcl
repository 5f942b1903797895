# ============================================================================
# macros_port.tcl : the 16 SRAMs placed by the partition data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Macros by instance name and master
# ----------------------------------------------------------------------------
set wanted {}
foreach k {0 1 2 3 4 5 6 7} { dict set wanted u_qram$k fakeregfile_128x64 }
foreach k {0 1 2 3}         { dict set wanted u_ring$k fakeram_256x64 }
dict set wanted u_link  fakeram7_256x32
dict set wanted u_desc  fakeram_32x46
dict set wanted u_dtab0 fakeram7_64x28
dict set wanted u_dtab1 fakeram7_64x28

# A wrapper inside a generate loop, such as g_qram[5].u_qram, counts as
# u_qram5.
proc wrapper_name {name} {
  if {[regexp {(?:^|[./])g_(\w+)\\?\[(\d+)\\?\][./]u_\1[./]u_macro$} $name -> kind index]} {
    return u_$kind$index
  }
  if {[regexp {(?:^|[./])(u_\w+)[./]u_macro$} $name -> wrapper]} {
    return $wrapper
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [wrapper_name [$inst getName]]
  if {![dict exists $wanted $wrapper]} {
    utl::error FLW 930 "Macro [$inst getName] is not one of the partition SRAMs"
  }
  if {[[$inst getMaster] getName] ne [dict get $wanted $wrapper]} {
    utl::error FLW 931 "$wrapper holds a [[$inst getMaster] getName], not a [dict get $wanted $wrapper]"
  }
  dict set macros $wrapper $inst
}
foreach wrapper [dict keys $wanted] {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 932 "No macro found for $wrapper"
  }
}

proc macro_width  {inst} { return [[$inst getMaster] getWidth] }
proc macro_height {inst} { return [[$inst getMaster] getHeight] }

# ----------------------------------------------------------------------------
# Grid and channel widths
# ----------------------------------------------------------------------------
# Macros sit on the M4 pitch, so their M4 pins land on tracks. A row beside
# a macro gets taps only if it is at least MACRO_MIN_ROW_UM long after the
# row halo, so a channel is that wide plus a halo on each side.
#
# The channels hold only the collars, the RAM write and read registers and
# the hold buffers at the pins. In wider channels the placer also puts
# logic whose nets then detour around the RAMs, which block M1 to M4. The
# rest of the width goes to the west column.
set y_step    [[$tech findLayer M4] getPitch]
set site      [[lindex [$block getRows] 0] getSite]
set halo      [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set min_row   [expr {round($::env(MACRO_MIN_ROW_UM) * $dbu)}]
set edge_band [expr {round($::env(PORT_EDGE_BAND_UM) * $dbu / $y_step) * $y_step}]
set channel   [expr {int(ceil($::env(PORT_RAM_CHANNEL_UM) * $dbu / double([$site getWidth]))) * [$site getWidth]}]

set queue_width [expr {8 * [macro_width [dict get $macros u_qram0]]}]
set column      [expr {[$core dx] - $queue_width - 4 * $channel}]
if {$channel < $min_row + 2 * $halo} {
  utl::error FLW 933 "Queue channels of [expr {$channel / double($dbu)}] um leave rows too short for taps"
}
if {$column < $min_row + $halo} {
  utl::error FLW 934 "Queue row of [expr {($queue_width + 4 * $channel) / double($dbu)}] um leaves no west column"
}

# Stacked RAMs keep a gap of two rows beyond their halos, so the router
# reaches the pins at their corners.
set stack_gap [expr {((2 * round($::env(MACRO_ROWS_HALO_Y) * $dbu) + 2 * [$site getHeight]) / $y_step + 1) * $y_step}]

proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Queue row
# ----------------------------------------------------------------------------
# The queue row hangs under the ingress band, flush with the east edge, and
# leaves the west column to the side-edge logic. Pair p holds u_qram(2p)
# mirrored on the west of its channel and u_qram(2p+1) on the east, both
# with their pins toward the channel, which holds collars and write muxes.
set width [macro_width [dict get $macros u_qram0]]
set top   [expr {[$core yMax] - $edge_band}]
set y     [expr {($top - [macro_height [dict get $macros u_qram0]]) / $y_step * $y_step}]
set x     [expr {[$core xMin] + $column}]
for {set p 0} {$p < 4} {incr p} {
  place_sram [dict get $macros u_qram[expr {2 * $p}]] $x $y MY
  set x [expr {$x + $width + $channel}]
  place_sram [dict get $macros u_qram[expr {2 * $p + 1}]] $x $y R0
  set x [expr {$x + $width}]
}
set queue_bottom $y

# ----------------------------------------------------------------------------
# Ring row
# ----------------------------------------------------------------------------
# Two pairs stand on the egress band, flush with the east edge.
set width [macro_width [dict get $macros u_ring0]]
set y     [expr {([$core yMin] + $edge_band + $y_step - 1) / $y_step * $y_step}]
set x     [expr {[$core xMax] - 4 * $width - 2 * $channel}]
for {set p 0} {$p < 2} {incr p} {
  place_sram [dict get $macros u_ring[expr {2 * $p}]] $x $y MY
  set x [expr {$x + $width + $channel}]
  place_sram [dict get $macros u_ring[expr {2 * $p + 1}]] $x $y R0
  set x [expr {$x + $width}]
}
set ring_top [expr {$y + [macro_height [dict get $macros u_ring0]]}]

# ----------------------------------------------------------------------------
# Middle band
# ----------------------------------------------------------------------------
# The link RAM stands on the ring row at the east edge. The two table RAMs
# hang from the queue row with the descriptor RAM below them, one channel
# west of the link RAM. All face their pins west into the band.
set link [dict get $macros u_link]
set link_x [expr {[$core xMax] - [macro_width $link]}]
place_sram $link $link_x [expr {$ring_top + $stack_gap}] R0

set column_east [expr {$link_x - $channel}]
set y $queue_bottom
foreach wrapper {u_dtab1 u_dtab0 u_desc} {
  set inst [dict get $macros $wrapper]
  set y [expr {($y - $stack_gap - [macro_height $inst]) / $y_step * $y_step}]
  place_sram $inst [expr {$column_east - [macro_width $inst]}] $y R0
}

foreach wrapper [lsort -dictionary [dict keys $macros]] {
  set inst [dict get $macros $wrapper]
  set box  [$inst getBBox]
  puts [format "Macro %-8s %-20s %-3s at %8.3f %8.3f" $wrapper [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Keep-outs at the pins
# ----------------------------------------------------------------------------
# Hold repair puts about five buffers on every RAM input, next to the pin. A
# soft blockage along each pin edge, sized for those buffers at 70% fill,
# keeps the global placer's cells out of that strip while legalization and
# repair can still use it.
set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
dict for {wrapper inst} $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box   [$inst getBBox]
  set strip [expr {int(ceil(5 * $inputs * $buffer_area / [$box getDY] / 0.7 / [$site getWidth])) * [$site getWidth]}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
