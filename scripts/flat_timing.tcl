# ============================================================================
# flat_timing.tcl : flat timing of mtp_top with its eight partitions
# ============================================================================

set modes      {func shift mbist}
set corners    {SS FF}
set work       [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]/flat_timing
set top_dir    [expr {[info exists ::env(FLAT_TOP)]  ? $::env(FLAT_TOP)  : "build/signoff/mtp_top"}]
set port_dir   [expr {[info exists ::env(FLAT_PORT)] ? $::env(FLAT_PORT) : "build/signoff/mtp_port"}]

proc inputs {corner} {
  global top_dir port_dir
  return [list \
    $top_dir/layout/final.v \
    $port_dir/layout/final.v \
    $top_dir/parasitics/$corner.spef \
    $port_dir/parasitics/$corner.spef]
}

# ============================================================================
# Driver, run by tclsh
# ============================================================================
# Each mode and corner is timed in an sta session of its own, because an SDC
# cannot be unread and one corner a session keeps the views apart.
if {[info commands read_liberty] eq ""} {
  set files {}
  foreach corner $corners {
    lappend files {*}[inputs $corner]
  }
  foreach mode $modes {
    lappend files constraints/mtp_top_$mode.sdc
  }
  set missing 0
  foreach file [lsort -unique $files] {
    if {![file exists $file]} {
      puts "input       $file is missing"
      incr missing
    }
  }
  if {[auto_execok sta] eq ""} {
    puts "tool        sta is not on PATH"
    incr missing
  }
  if {$missing > 0} {
    puts "FAIL"
    exit 1
  }

  file delete -force $work
  file mkdir $work/excerpts
  set summary [open $work/excerpts/summary.txt w]
  puts $summary "Flat timing of mtp_top with eight mtp_port, from $top_dir and $port_dir"
  set failures 0
  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_MODE)   $mode
      set ::env(FLAT_CORNER) $corner
      set log $work/${mode}_$corner.log
      set status [catch {exec sta -no_splash -threads 3 -exit [info script] >$log 2>@1}]
      set verdict ""
      set file [open $log]
      foreach line [split [read $file] \n] {
        if {[string match "$mode $corner *" $line]} {
          puts $line
          puts $summary $line
        } elseif {$line in {PASS FAIL}} {
          set verdict $line
        }
      }
      close $file
      if {$status != 0 || $verdict ne "PASS"} {
        if {$verdict eq ""} {
          puts "$mode $corner  sta stopped without a result, see $log   FAIL"
          puts $summary "$mode $corner  sta stopped without a result   FAIL"
        }
        incr failures
      }
    }
  }
  puts $summary [expr {$failures == 0 ? "PASS" : "FAIL"}]
  close $summary
  puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}

# ============================================================================
# Session, run by sta
# ============================================================================
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram7_64x28}
lassign [inputs $corner] top_netlist port_netlist top_spef port_spef
file mkdir $work/excerpts

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach flavour {LVT RVT SLVT} {
  foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                      OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------
read_verilog $port_netlist
read_verilog $top_netlist
link_design mtp_top

set ::clock_tree_built 1
read_sdc constraints/mtp_top_$mode.sdc
set_propagated_clock [all_clocks]

# The top's SDC has no SRAM of its own to derate. Flat, the partitions'
# macros get the 10% that their typical-only view needs.
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# The parasitics come after the SDC, because its set_load is timed wrongly
# until a SPEF is read after it.
for {set p 0} {$p < 8} {incr p} {
  read_spef -path u_port$p $port_spef
}
read_spef $top_spef

set failures 0
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "$mode $corner spef   annotation report not understood   FAIL"
  incr failures
} elseif {$unannotated + $partial > 0} {
  puts "$mode $corner spef   $unannotated drivers without parasitics, $partial partly   FAIL"
  incr failures
} else {
  puts "$mode $corner spef   every driver annotated"
}

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------
# The full report keeps three paths in each group, and the excerpt for the
# run records the single worst path.
foreach {check side} {setup max hold min} {
  set report $work/${mode}_${corner}_$check.rpt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay $side -group_path_count 1 -format full -digits 1 > $work/excerpts/${mode}_${corner}_$check.txt
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($slack) >= 1e20} {
    puts "$mode $corner $check  no constrained path   FAIL"
    incr failures
  } elseif {$slack < 0} {
    puts [format "%s %s %-5s  worst slack %8.1f ps, see %s   FAIL" $mode $corner $check $slack $report]
    incr failures
  } else {
    puts [format "%s %s %-5s  worst slack %8.1f ps   PASS" $mode $corner $check $slack]
  }
}

puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
