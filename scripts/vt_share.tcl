# ============================================================================
# vt_share.tcl : share of SLVT cells among the standard cells
# ============================================================================

set limit_pct 35.0

proc finish {failures} {
  puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A database is read as it is. A netlist is linked against the kit's LEFs,
# the SRAM LEFs and any LEF named in VT_LEFS, such as a partition abstract.
if {![info exists ::env(VT_DESIGN)]} {
  puts "design      VT_DESIGN names no database or netlist"
  finish 1
}
if {![file exists $::env(VT_DESIGN)]} {
  puts "design      $::env(VT_DESIGN) is missing"
  finish 1
}
set design $::env(VT_DESIGN)

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(VT_LEFS)]} {
    foreach lef $::env(VT_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $design
  link_design [expr {[info exists ::env(VT_TOP)] ? $::env(VT_TOP) : "mtp_port"}]
}
puts "design      $design, top [[ord::get_db_block] getName]"

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------
# Taps, fillers and decaps are physical cells without logic and are not
# counted. Macros and hardened partitions are no standard cells.
set counts   [dict create L 0 R 0 SL 0 SRAM 0]
set excluded [dict create TAPCELL 0 FILLER 0 DECAP 0]
set macros   0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)$} $name -> base flavour]} {
    lappend unknown $name
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $base -> kind]} {
    dict incr excluded $kind
  } else {
    dict incr counts $flavour
  }
}

set failures 0
set total    [tcl::mathop::+ {*}[dict values $counts]]
puts "excluded    [dict get $excluded TAPCELL] tap, [dict get $excluded FILLER] filler, [dict get $excluded DECAP] decap cells"
puts "macros      $macros, not standard cells"
if {[llength $unknown] > 0} {
  puts "unknown     [llength $unknown] instances of masters outside the kit, first [lindex $unknown 0]   FAIL"
  incr failures
}
if {$total == 0} {
  puts "cells       no standard cells counted   FAIL"
  finish 1
}

foreach {flavour label} {L LVT R RVT SRAM SRAM} {
  set count [dict get $counts $flavour]
  puts [format "%-11s %7d cells %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}

set slvt  [dict get $counts SL]
set share [expr {100.0 * $slvt / $total}]
if {$share <= $limit_pct} {
  puts [format "%-11s %7d cells %5.1f%% of %d, limit %.0f%%   PASS" SLVT $slvt $share $total $limit_pct]
} else {
  puts [format "%-11s %7d cells %5.1f%% of %d, limit %.0f%%   FAIL" SLVT $slvt $share $total $limit_pct]
  incr failures
}

finish $failures
