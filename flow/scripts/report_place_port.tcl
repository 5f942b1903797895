# ============================================================================
# report_place_port.tcl : placed partition timing, SRAM pins and cells
# ============================================================================

# Runs under the flow's environment (make run RUN_SCRIPT=...) at the slow
# corner, in the signoff mode given by REPORT_MODE, with the mode's own SDC.
set mode     [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set output   $::env(REPORTS_DIR)/place_$mode.rpt

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
read_sdc $::env(CONSTRAINTS_DIR)/mtp_port_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $output w]
proc line {text} {
  puts $::report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violators [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
line [format "Mode %s, slow corner, placement parasitics" $mode]
line [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $violators]

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
# Every functional path to or from a macro pin needs 40 ps of setup slack.
set margin 40.0
line ""
line [format "%-26s %-20s %10s %10s %8s" "SRAM" "master" "in ps" "out ps" "< 40 ps"]
set block [ord::get_db_block]
set short_pins 0
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set worst_in  1e30
  set worst_out 1e30
  set short     0
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set worst_in [expr {min($worst_in, $slack)}]
    } else {
      set worst_out [expr {min($worst_out, $slack)}]
    }
    if {$slack < $margin} {
      incr short
    }
  }
  incr short_pins $short
  line [format "%-26s %-20s %10s %10s %8d" $inst [get_property [get_cells $inst] ref_name] \
    [expr {$worst_in  > 1e20 ? "-" : [format %.1f $worst_in]}] \
    [expr {$worst_out > 1e20 ? "-" : [format %.1f $worst_out]}] $short]
}
line "SRAM pins under $margin ps of setup slack: $short_pins"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Flat synthesis names the gates between registers _NNN_, so each path is
# named by its start and end registers, which keep their RTL names, with
# its number of cells.
line ""
line "20 worst setup paths"
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set cells [expr {[llength [get_property $path_end points]] / 2}]
  line [format "%2d %7.1f ps %3d cells  %s -> %s" $rank [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Failing endpoints by register, bit indices and cell suffixes removed, each
# with its worst slack and the start register of that worst path
set groups {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set end   [regsub -all {\\?\[\d+\\?\]|\$_\w+|/\w+$} [get_full_name [get_property $path_end endpoint]] ""]
  set start [regsub -all {\\?\[\d+\\?\]|\$_\w+|/\w+$} [get_full_name [get_property $path_end startpoint]] ""]
  if {![dict exists $groups $end] || $slack < [lindex [dict get $groups $end] 1]} {
    dict set groups $end [list [expr {[dict exists $groups $end] ? [lindex [dict get $groups $end] 0] + 1 : 1}] $slack $start]
  } else {
    dict set groups $end [lreplace [dict get $groups $end] 0 0 [expr {[lindex [dict get $groups $end] 0] + 1}]]
  }
}
line ""
line "Failing endpoints by register"
set rows [lmap {name value} $groups {list $name {*}$value}]
foreach row [lrange [lsort -real -index 2 $rows] 0 29] {
  lassign $row name count slack start
  line [format "%7.1f ps %5d bits  %s <- %s" $slack $count $name $start]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 slvt 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
line ""
line [format "Cells %d (flops %d, SLVT %.1f%%), taps %d, macros %d, cell area %.0f um2" \
  [dict get $counts cells] [dict get $counts flops] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts taps] [dict get $counts macros] [expr {$cell_area / $dbu / $dbu}]]
report_design_area
close $report
