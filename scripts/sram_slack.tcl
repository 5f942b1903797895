# ============================================================================
# sram_slack.tcl : functional setup slack at every SRAM pin
# ============================================================================

set limit_ps 40.0
set platform $::env(FLOW_HOME)/platforms/asap7
set expected [dict create \
  fakeregfile_128x64 8 \
  fakeram_256x64     4 \
  fakeram7_256x32    1 \
  fakeram_32x46      1 \
  fakeram7_64x28     2]

proc finish {failures} {
  puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}

proc input_missing {variable} {
  if {![info exists ::env($variable)]} {
    puts "input       $variable is not set"
    return 1
  }
  if {![file exists $::env($variable)]} {
    puts "input       $::env($variable) is missing"
    return 1
  }
  return 0
}

if {![info exists ::env(SRAM_SDC)]} {
  set ::env(SRAM_SDC) constraints/mtp_port_func.sdc
}
if {[input_missing SRAM_DB] || [input_missing SRAM_SDC]} {
  finish 1
}

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz
                 OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz
                 SEQ_${flavour}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro [dict keys $expected] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
read_db $::env(SRAM_DB)
set block [ord::get_db_block]

set placed 0
set routed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Before the clock tree is built, the flops hang on the clock port's net,
# and the clocks stay ideal.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $::env(SRAM_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(SRAM_SPEF)]} {
  if {[input_missing SRAM_SPEF]} {
    finish 1
  }
  read_spef $::env(SRAM_SPEF)
  set parasitics "SPEF $::env(SRAM_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set work [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]/sram_slack
  file mkdir $work
  set spef $work/[file rootname [file tail $::env(SRAM_DB)]].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "database    $::env(SRAM_DB) is not placed   FAIL"
  finish 1
}
puts "database    $::env(SRAM_DB), parasitics $parasitics"
puts "constraints $::env(SRAM_SDC), clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], SS"

# ----------------------------------------------------------------------------
# Worst slack at each macro
# ----------------------------------------------------------------------------
# A pin's slack is that of the worst path through it, so an input pin gives
# the paths that end there and an output pin the paths that start there.
proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failures 0
set found    [dict create]
set rows     {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  set master [get_property $cell ref_name]
  dict incr found $master
  set inputs  {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  lappend rows [list [get_full_name $cell] $master [worst_slack $inputs] [worst_slack $outputs]]
}

dict for {master count} $expected {
  set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$seen != $count} {
    puts "macros      $seen instances of $master, expected $count   FAIL"
    incr failures
  }
}

puts [format "%-40s %-20s %10s %10s" instance macro "input ps" "output ps"]
foreach row [lsort -index 0 $rows] {
  lassign $row name master input output
  set verdict PASS
  foreach slack [list $input $output] {
    if {$slack eq "" || $slack < $limit_ps} {
      set verdict FAIL
    }
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set input_text  [expr {$input eq ""  ? "untimed" : [format %.1f $input]}]
  set output_text [expr {$output eq "" ? "untimed" : [format %.1f $output]}]
  puts [format "%-40s %-20s %10s %10s   %s" $name $master $input_text $output_text $verdict]
}
puts "limit       $limit_ps ps of setup slack at every SRAM pin"

finish $failures
