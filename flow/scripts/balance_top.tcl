# ============================================================================
# balance_top.tcl : partitions balanced against the register tree
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set partition_pins [partition_pins $block]
set taps [lmap iterm $partition_pins {[$iterm getNet] getFirstDriverInst}]
set register_tap [[$block findNet clock_registers] getFirstDriverInst]

# Delay buffers needed to move an arrival by shift (ps, for each corner)
# with buffers of the given step, the worst corner's error made least
proc pad_count {shift step} {
  set best_count 0
  set best_error 1e30
  set most [expr {int(ceil(max(0.0, [tcl::mathfunc::max {*}[dict values $shift]]) / [tcl::mathfunc::min {*}[dict values $step]])) + 1}]
  for {set count 0} {$count <= $most} {incr count} {
    set error 0.0
    dict for {corner needed} $shift {
      set error [expr {max($error, abs($needed - $count * [dict get $step $corner]))}]
    }
    if {$error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  return $best_count
}

proc add_pads {block iterm count prefix} {
  set pads {}
  for {set k 0} {$k < $count} {incr k} {
    lappend pads [pad_ahead $block $iterm $prefix]
  }
  return $pads
}

proc all_arrivals {pins} {
  return [lmap iterm $pins {pin_arrivals $iterm}]
}

proc corner_difference {after before} {
  return [dict map {corner time} $after {expr {$time - [dict get $before $corner]}}]
}

# Registers' mean arrival less the partitions' mean pin arrival and their
# insertion delay, for each corner
proc register_offset {partition_pins insertion} {
  set partitions {}
  foreach arrivals [all_arrivals $partition_pins] {
    dict for {corner time} $arrivals {
      dict lappend partitions $corner $time
    }
  }
  set registers [register_arrivals 1]
  return [dict map {corner times} $partitions {
    expr {[lindex [dict get $registers $corner] 0] - [tcl::mathop::+ {*}$times] / [llength $times] - [dict get $insertion $corner]}
  }]
}

proc format_corners {values} {
  return [join [dict values [dict map {corner time} $values {format "%s %.1f" $corner $time}]] ", "]
}

# ----------------------------------------------------------------------------
# Insertion delay of the partitions
# ----------------------------------------------------------------------------
# A view written before the partition's tree has its arcs timed with an
# ideal clock, so PORT_INSERTION_DELAY = none balances the pins against the
# registers directly.
set insertion [port_insertion $partition_pins]
set pads 0

# ----------------------------------------------------------------------------
# Partitions among themselves
# ----------------------------------------------------------------------------
# The trunk gives every partition the same buffers and wire, so this only
# takes out what placement left. One delay buffer ahead of a tap is
# measured first, at the tap of the latest partition, and removed again.
set before [all_arrivals $partition_pins]
set latest {}
foreach arrivals $before {
  dict for {corner time} $arrivals {
    if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
      dict set latest $corner $time
    }
  }
}
set probe_index [lsearch -exact [lmap arrivals $before {expr {[dict values $arrivals] eq [dict values $latest]}}] 1]
set probe_index [expr {max(0, $probe_index)}]
set probe_pin   [lindex $partition_pins $probe_index]
set probe_pad   [pad_ahead $block [[lindex $taps $probe_index] findITerm A] clock_pad_probe_]
estimate_parasitics -placement
set step [corner_difference [pin_arrivals $probe_pin] [lindex $before $probe_index]]
remove_pad $block $probe_pad
estimate_parasitics -placement
puts "Clock balance: delay buffer step [format_corners $step] ps"

foreach iterm $partition_pins tap $taps arrivals $before {
  set count [pad_count [corner_difference $latest $arrivals] $step]
  add_pads $block [$tap findITerm A] $count clock_pad_[[$iterm getInst] getName]_
  incr pads $count
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partitions against the registers
# ----------------------------------------------------------------------------
# The registers' mean arrival must equal the partitions' pin arrival plus
# their insertion delay. The side that comes early gets delay buffers: at
# the register tap, or at every partition's tap. The step is measured
# where the buffers go, because a chain ahead of the register tap drives a
# different load than the probe did.
set offset [register_offset $partition_pins $insertion]
puts "Clock balance: registers against partitions before [format_corners $offset] ps"
set early [dict map {corner value} $offset {expr {-$value}}]
if {[pad_count $early $step] > 0} {
  set sites [list [$register_tap findITerm A]]
  set needed $early
  set prefix clock_pad_registers_
} elseif {[pad_count $offset $step] > 0} {
  set sites [lmap tap $taps {$tap findITerm A}]
  set needed $offset
  set prefix clock_pad_partitions_
} else {
  set sites {}
}
if {[llength $sites]} {
  set added [concat {*}[lmap site $sites {pad_ahead $block $site $prefix}]]
  estimate_parasitics -placement
  set moved [register_offset $partition_pins $insertion]
  set local [dict map {corner time} $moved {expr {abs($time - [dict get $offset $corner])}}]
  set count [pad_count $needed $local]
  if {$count == 0} {
    foreach pad $added {
      remove_pad $block $pad
    }
  } else {
    foreach site $sites {
      add_pads $block $site [expr {$count - 1}] $prefix
    }
  }
  incr pads [expr {$count * [llength $sites]}]
  puts "Clock balance: $count delay buffers at each of [llength $sites] taps, step [format_corners $local] ps"
}

# ----------------------------------------------------------------------------
# Relay registers against their partition
# ----------------------------------------------------------------------------
# Each relay net hangs ahead of its partition's tap, so it is early by
# about the tap and the insertion delay. Its delay buffers go ahead of its
# own tap, which leaves the partitions where they are.
proc mean_arrivals {pins} {
  set sums {}
  foreach arrivals [all_arrivals $pins] {
    dict for {corner time} $arrivals {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc edge_offset {sinks iterm insertion} {
  set target [dict map {corner time} [pin_arrivals $iterm] {expr {$time + [dict get $insertion $corner]}}]
  return [corner_difference [mean_arrivals $sinks] $target]
}

# Register clock pins below a net of the tree, through its buffers
proc tree_sinks {block net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks $block [$output getNet]]
      }
    }
  }
  return $sinks
}

# The buffers' delay falls more from the slow to the fast corner than the
# partition's insertion does, so both corners cannot match. The slow corner
# is matched, and the registers stay early at the fast corner, where hold
# repair covers their paths into the partition. A buffer's delay depends on
# what it drives, so the count is measured again after each addition.
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set edge_tap [$block findInst clock_edge_tap_$name]
  if {$edge_tap eq "NULL"} {
    continue
  }
  set sinks  [tree_sinks $block [[$edge_tap findITerm Y] getNet]]
  set before [edge_offset $sinks $iterm $insertion]
  set added  0
  for {set round 0} {$round < 4} {incr round} {
    set needed [expr {-[dict get [edge_offset $sinks $iterm $insertion] slow]}]
    set count  [expr {round($needed / [dict get $step slow])}]
    if {$count <= 0} {
      break
    }
    add_pads $block [$edge_tap findITerm A] $count clock_pad_edge_${name}_
    estimate_parasitics -placement
    incr added $count
  }
  incr pads $added
  puts "Clock balance: [llength $sinks] relay registers beside $name before [format_corners $before] ps, $added delay buffers, after [format_corners [edge_offset $sinks $iterm $insertion]] ps"
}

detailed_placement
estimate_parasitics -placement
puts "Clock balance: $pads delay buffers, registers against partitions after [format_corners [register_offset $partition_pins $insertion]] ps"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/4_clock_top.rpt w]
puts $report "Clock arrivals after balancing, placement parasitics"
report_balance $report $insertion
close $report
report_balance stdout $insertion

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before repair. The balanced tree
# is saved, and its hold paths reported, before any repair buffer goes in.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_balanced.sdc
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} > $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} > $::env(REPORTS_DIR)/4_setup_before_repair.rpt

# repair_timing -max_iterations does not bound the run time on this
# design, so setup is repaired without the last gasp moves.
repair_timing_helper -setup -repair_tns 100 -skip_last_gasp

pad_port_hold $::env(HOLD_SLACK_MARGIN) 8 placement
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_top.rpt a]
puts $report "\nClock arrivals after timing repair"
report_balance $report $insertion
close $report
