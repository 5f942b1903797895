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
  for {set k 0} {$k < $count} {incr k} {
    pad_ahead $block $iterm $prefix
  }
}

# ----------------------------------------------------------------------------
# Insertion delay of the partitions
# ----------------------------------------------------------------------------
# A view written before the partition's tree has its arcs timed with an
# ideal clock, so PORT_INSERTION_DELAY = none balances the pins against the
# registers directly.
set insertion [port_insertion $partition_pins]

# ----------------------------------------------------------------------------
# Buffer step
# ----------------------------------------------------------------------------
# One delay buffer goes ahead of the latest-needing tap and is measured
proc all_arrivals {pins} {
  return [lmap iterm $pins {pin_arrivals $iterm}]
}
set before [all_arrivals $partition_pins]
set latest {}
foreach arrivals $before {
  dict for {corner time} $arrivals {
    if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
      dict set latest $corner $time
    }
  }
}
set shortfall [lmap arrivals $before {
  dict map {corner time} $arrivals {expr {[dict get $latest $corner] - $time}}
}]
set slowest 0
set largest -1.0
set index   0
foreach needed $shortfall {
  set value [tcl::mathfunc::min {*}[dict values $needed]]
  if {$value > $largest} {
    set slowest $index
    set largest $value
  }
  incr index
}
set probe [lindex $partition_pins $slowest]
set probe_pad [pad_ahead $block [[lindex $taps $slowest] findITerm A] clock_pad_[[$probe getInst] getName]_]
estimate_parasitics -placement
set step [dict map {corner time} [pin_arrivals $probe] {
  expr {max(1.0, $time - [dict get [lindex $before $slowest] $corner])}
}]
puts "Clock balance: delay buffer step [dict map {corner time} $step {format %.1f $time}] ps"

# ----------------------------------------------------------------------------
# Partitions among themselves
# ----------------------------------------------------------------------------
set pads  1
set index 0
foreach iterm $partition_pins tap $taps needed $shortfall {
  set count [pad_count $needed $step]
  if {$index == $slowest} {
    incr count -1
    if {$count < 0} {
      remove_pad $block $probe_pad
      incr pads -1
      set count 0
    }
  }
  add_pads $block [$tap findITerm A] $count clock_pad_[[$iterm getInst] getName]_
  incr pads  $count
  incr index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partitions against the registers
# ----------------------------------------------------------------------------
# The registers' mean arrival must equal the partitions' pin arrival plus
# their insertion delay. The side that comes early gets delay buffers: at
# the register tap, or at the head of both arms.
set partitions {}
foreach arrivals [all_arrivals $partition_pins] {
  dict for {corner time} $arrivals {
    dict lappend partitions $corner $time
  }
}
set registers [register_arrivals]
set offset [dict map {corner times} $partitions {
  expr {[lindex [dict get $registers $corner] 0] - [tcl::mathop::+ {*}$times] / [llength $times] - [dict get $insertion $corner]}
}]
set early [dict map {corner value} $offset {expr {-$value}}]
set registers_count  [pad_count $early $step]
set partitions_count [pad_count $offset $step]

if {$registers_count > 0} {
  set register_tap [$block findInst clock_registers]
  add_pads $block [$register_tap findITerm A] $registers_count clock_pad_registers_
  incr pads $registers_count
} elseif {$partitions_count > 0} {
  set spine [[[$block findInst clock_root] findITerm Y] getNet]
  foreach iterm [$spine getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]] && [$iterm isInputSignal]} {
      add_pads $block $iterm $partitions_count clock_pad_[$inst getName]_
      incr pads $partitions_count
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "Clock balance: $pads delay buffers, $registers_count at the register tap, $partitions_count at each arm"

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
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_top.rpt a]
puts $report "\nClock arrivals after timing repair"
report_balance $report $insertion
close $report
