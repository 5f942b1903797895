# ============================================================================
# handoff_sdc.tcl : self-contained SDC of one mode
# ============================================================================

set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set layout   $::env(HANDOFF_LAYOUT)
set output   $::env(HANDOFF_SDC)
set source   $::env(HANDOFF_CONSTRAINTS)/${level}_$mode.sdc
set corners  {SS TT FF}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram7_64x28}

set inputs [list $source $layout/layout/final.odb]
foreach corner $corners {
  lappend inputs $layout/parasitics/$corner.spef $layout/timing/$mode/$corner/effective.sdc
  if {$level eq "mtp_top"} {
    lappend inputs $::env(HANDOFF_VIEWS)/mtp_port_$corner.lib
  }
}
set missing 0
foreach input $inputs {
  if {![file exists $input]} {
    puts "handoff: $input is missing"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of every corner
# ----------------------------------------------------------------------------
# The three corners are loaded together, so that the port budgets count
# from one register that lies near the mean clock arrival at every corner.
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/asap7sc7p5t_$group
    }
  }
  if {$level eq "mtp_top"} {
    read_liberty -corner $corner $::env(HANDOFF_VIEWS)/mtp_port_$corner.lib
  }

  # The SRAMs have a typical view only, which serves every corner.
  foreach macro $macros {
    read_liberty -corner $corner $platform/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Final layout and parasitics
# ----------------------------------------------------------------------------
read_db $layout/layout/final.odb
foreach corner $corners {
  read_spef -corner $corner $layout/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The flag makes the budget helper propagate the clock before it measures
# the arrivals, as sign-off does on the final layout.
set ::clock_tree_built 1
read_sdc $source

proc written {file digits} {
  write_sdc -no_timestamp -digits $digits $file.tmp
  set channel [open $file.tmp]
  set text [read $channel]
  close $channel
  file delete $file.tmp
  return $text
}

# Each macro derate is written once for each corner's copy of the view.
proc unique_derates {text} {
  set lines {}
  set derates {}
  foreach line [split $text \n] {
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $derates $line]} {
        continue
      }
      dict set derates $line 1
    }
    lappend lines $line
  }
  return [join $lines \n]
}

set text [unique_derates [written $output 3]]
if {[regexp -line {^\s*source\M} $text]} {
  puts "handoff: $output still sources another file"
  exit 1
}

# ----------------------------------------------------------------------------
# Reference register of the port budgets
# ----------------------------------------------------------------------------
set reference "the clock edge, with no reference register"
if {[array exists ::clock_arrival::chosen]} {
  lassign [::clock_arrival::measure clk] name pins means
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set offsets {}
  dict for {corner seconds} $rising {
    set offset [format %+.1f [expr {($seconds - [dict get $means $corner]) * 1e12}]]
    lappend offsets "$corner [string map {-0.0 0.0 +0.0 0.0} $offset] ps"
  }
  set reference "[lindex [split $key ,] 1], from the mean clock arrival: [join $offsets {, }]"
  puts "handoff: budgets count from $reference"
}

# ----------------------------------------------------------------------------
# Same constraints as sign-off
# ----------------------------------------------------------------------------
# Sign-off writes what it read at each corner, in ns and with a reference
# register of that corner's own. Apart from that register the commands must
# be the same, or the layout was signed off with other constraints. The
# order of the macro derates follows the views loaded, so it is not compared.
proc commands {text} {
  regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\]} [string map [list "\\\n" ""] $text] {} text
  return [lsort [split [string trim $text] \n]]
}

proc missing_from {lines others} {
  set present [dict create]
  foreach line $others {
    dict set present $line 1
  }
  set missing {}
  foreach line $lines {
    if {![dict exists $present $line]} {
      lappend missing $line
    }
  }
  return $missing
}

set_cmd_units -time ns -capacitance fF -resistance kohm
set ours [commands [unique_derates [written $output 6]]]
set differences 0
foreach corner $corners {
  set signed $layout/timing/$mode/$corner/effective.sdc
  set channel [open $signed]
  set theirs [commands [read $channel]]
  close $channel
  if {$ours eq $theirs} {
    puts "handoff: $mode $corner same constraints as sign-off"
    continue
  }
  incr differences
  set only_ours   [missing_from $ours $theirs]
  set only_theirs [missing_from $theirs $ours]
  puts "handoff: $mode $corner differs from $signed in [llength $only_ours] commands, for example"
  puts "  handoff:  [lindex $only_ours 0]"
  puts "  sign-off: [lindex $only_theirs 0]"
}
if {$differences > 0} {
  exit 1
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------
set file [open $output w]
puts $file "# $level, mode $mode: $source read on the final layout with parasitics"
puts $file "# at [join $corners {, }], written by write_sdc. Port budgets count from"
puts $file "# $reference."
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "handoff: $output written"
