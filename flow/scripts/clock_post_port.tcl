# ============================================================================
# clock_post_port.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------
# Walk down from each clock root through the tree's buffers and keep the
# nets that clock flops directly. Clock gates end the walk, so no SRAM is
# hung behind a gate. The tree builder's dummy loads drive no net.
proc is_tree_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

set leaves {}
set roots [lsort -unique [lmap pin $::sram_clock_pins {lindex $pin 1}]]
foreach root $roots {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^SDF|^DFF} [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 940 "No leaf net of the register tree found under $roots"
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the nearest leaf
# ----------------------------------------------------------------------------
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 941 "Clock net [$net getName] has no driver"
}

foreach pin $::sram_clock_pins {
  lassign $pin iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [driver_location $net] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PORT_FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup was repaired at placement. After the tree the rest is held by the
# clock-gate enables of the ingress, which repair cannot mend: it ran 45
# minutes at -63 ps and then traded slack for TNS. Only the worst path is
# worked on here, before hold.
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
