# ============================================================================
# partitions_top.tcl : eight partitions along the strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [[ord::get_db] findMaster mtp_port]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Ports 0 to 3 lie west of the centre region and are mirrored, so that the
# side edge of every partition faces the centre.
set width      [$port getWidth]
set step       [expr {$width + $::top_channel}]
set east_start [expr {4 * $width + 3 * $::top_channel + $::top_centre}]

for {set p 0} {$p < 8} {incr p} {
  if {$p < 4} {
    set x      [expr {$p * $step}]
    set orient MY
  } else {
    set x      [expr {$east_start + ($p - 4) * $step}]
    set orient R0
  }
  place_macro -macro_name u_port$p \
    -location [list [expr {$x / double($dbu)}] [expr {$::top_band / double($dbu)}]] \
    -orientation $orient
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc on_track {block layer coordinate} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {($coordinate - $origin) % $step == 0}]
}

set off_track 0
set edges {}
for {set p 0} {$p < 8} {incr p} {
  set inst [$block findInst u_port$p]
  set box  [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
  puts [format "u_port%d  %-3s  x %9.3f to %9.3f  y %7.3f to %7.3f um" $p [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set rect  [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
    } else {
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    if {![on_track $block $layer $centre]} {
      incr off_track
    }
  }
}

for {set p 1} {$p < 8} {incr p} {
  set gap [expr {([lindex $edges $p 0] - [lindex $edges [expr {$p - 1}] 1]) / double($dbu)}]
  set kind [expr {$p == 4 ? "centre region" : "channel"}]
  puts [format "%-13s u_port%d to u_port%d  %7.3f um" $kind [expr {$p - 1}] $p $gap]
}

if {$off_track} {
  error "$off_track partition pin shapes lie off the top's routing tracks"
}
