# ============================================================================
# report_place_top.tcl : top timing, regions and failing paths
# ============================================================================

# Runs in the flow settings (make run RUN_SCRIPT=...) at the slow corner, in
# the signoff mode given by REPORT_MODE, with that mode's own SDC. A
# database after the clock tree is timed with propagated clocks, and one
# after global route may be timed on its routes (REPORT_PARASITICS =
# global_routing).
set mode       [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set database   [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
set stage      [string index [file tail $database] 0]
set output     $::env(REPORTS_DIR)/[expr {$stage < 4 ? "place" : "stage${stage}"}]_$mode.rpt

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree is built.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_DIR)/mtp_top_$mode.sdc
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -$parasitics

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
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
line [format "Mode %s, slow corner, %s parasitics, %s" $mode $parasitics [file tail $database]]
line [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [llength $failing]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Cell area is counted where each cell's centre lies. Taps and endcaps are
# counted as cells, since they take the same rows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set edges {}
for {set p 0} {$p < 8} {incr p} {
  set box [[$block findInst u_port$p] getBBox]
  lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
lassign [lindex $edges 0] - - partition_bottom partition_top

set regions {}
for {set p 0} {$p < 7} {incr p} {
  set name [expr {$p == 3 ? "centre" : "channel_$p"}]
  lappend regions [list $name [lindex $edges $p 1] $partition_bottom [lindex $edges [expr {$p + 1}] 0] $partition_top]
}
lappend regions [list band_north [$core xMin] $partition_top [$core xMax] [$core yMax]]
lappend regions [list band_south [$core xMin] [$core yMin] [$core xMax] $partition_bottom]

foreach region $regions {
  dict set used [lindex $region 0] 0.0
}
set over_partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set found 0
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {[dict get $used $name] + [$master getWidth] * double([$master getHeight])}]
      set found 1
      break
    }
  }
  if {!$found} {
    incr over_partitions
  }
}

line ""
line [format "%-12s %9s %9s %11s %11s %7s" region "x um" "width um" "area um2" "cells um2" "util %"]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set area [expr {($x1 - $x0) * double($y1 - $y0)}]
  line [format "%-12s %9.3f %9.3f %11.0f %11.0f %7.1f" $name [expr {$x0 / double($dbu)}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {$area / $dbu / $dbu}] \
    [expr {[dict get $used $name] / $dbu / $dbu}] [expr {100.0 * [dict get $used $name] / $area}]]
}
line "Cells over a partition: $over_partitions"

# ----------------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------------
# Cell names after synthesis carry no RTL name, so each path is described by
# its named nets, which keep the RTL signal names.
line ""
line "Worst setup paths, one per endpoint"
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set signals {}
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ni {"" NULL} && ![regexp {^(_\d+_|net\d+|split\d+|rebuffer\d+|place\d+|clone\d+|wire\d+|load_slew\d+|max_cap\d+|input\d+|output\d+|side_repeater_net_\d+)$} [get_full_name $net]]} {
      lappend signals [get_full_name $net]
    }
  }
  line [format "%2d %8.1f ps  %s -> %s" $rank [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  if {[llength $signals]} {
    line "             [join [lsort -unique $signals] { }]"
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 slvt 0 buffers 0 repeaters 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    dict incr counts buffers
  }
  if {[string match side_repeater_* [$inst getName]]} {
    dict incr counts repeaters
  }
}
line ""
line [format "Cells %d (flops %d, SLVT %.1f%%), port buffers %d, channel repeaters %d" \
  [dict get $counts cells] [dict get $counts flops] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts buffers] [dict get $counts repeaters]]
close $report
