# ============================================================================
# bumps_top.tcl : supply bumps as source points on the M9 straps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Each rail has 16 um pads on a 50 um square pitch, and the VSS array sits
# half a pitch off the VDD array in both directions. The rows alternate
# between the rails and the array is centred on the die.
set pitch  50.0
set pad    16.0
set rows   [expr {int(floor(($height - $pad) / ($pitch / 2))) + 1}]
set first_y [expr {($height - ($rows - 1) * $pitch / 2) / 2}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  set net     [expr {$row % 2 ? "VSS" : "VDD"}]
  set shift   [expr {$row % 2 ? $pitch / 2 : 0.0}]
  set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
  set first_x [expr {($width - ($columns - 1) * $pitch) / 2 + $shift}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {$x + $pad / 2 <= $width} {
      lappend bumps [list $net $x [expr {$first_y + $row * $pitch / 2}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Straps under each pad
# ----------------------------------------------------------------------------
# A bump feeds every M9 strap of its rail that runs under its pad, at points
# 2 um apart along the strap.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points($net) {}
}

foreach bump $bumps {
  lassign $bump net x y
  set fed 0
  foreach strap $straps($net) {
    lassign $strap strap_x strap_bottom strap_top
    if {abs($strap_x - $x) > $pad / 2} {
      continue
    }
    for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2} {set along [expr {$along + 2.0}]} {
      if {$along >= $strap_bottom && $along <= $strap_top} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $along]
        set fed 1
      }
    }
  }
  if {!$fed} {
    error "no $net strap on M9 runs under the bump at ($x, $y)"
  }
}

# ----------------------------------------------------------------------------
# Source points for sign-off
# ----------------------------------------------------------------------------
set path   $::env(RESULTS_DIR)/power_sources.toml
set stream [open $path w]
puts $stream "# Supply bumps of mtp_top as points on the M9 straps under each pad"
puts $stream {[power]}
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  puts $stream "  [join $points($net) ",\n  "],"
  puts $stream "\]"
}
close $stream

puts "Wrote [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points for [llength $bumps] bumps to $path"

source $::env(FLOW_SCRIPTS)/check_supply.tcl
