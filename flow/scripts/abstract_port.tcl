# ============================================================================
# abstract_port.tcl : partition LEF and one-corner Liberty view
# ============================================================================

# Runs in the partition's flow settings (make run RUN_SCRIPT=...), once for
# each of SS, TT and FF.
set corner   $::env(ABSTRACT_CORNER)
set database $::env(PORT_ODB)
set output   $::env(ABSTRACT_DIR)
file mkdir $output

# Sign-off names the corners SS, TT and FF; the platform lists WC, TC and BC.
set library_key [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($library_key) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]] {
  read_liberty $library
}

read_db $database

# ----------------------------------------------------------------------------
# Parasitics and clock
# ----------------------------------------------------------------------------
if {![regexp {^([0-9])_} [file tail $database] -> stage]} {
  error "$database does not carry a flow stage number"
}

# Before the tree the clock stays ideal, so the view carries no insertion
# delay.
proc read_parasitics {stage} {
  if {[info exists ::env(PORT_SPEF)]} {
    read_spef $::env(PORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------------
# Derated checks at the inputs
# ----------------------------------------------------------------------------
# write_timing_model leaves set_timing_derate out: a view written with a
# late derate of 1.5 came out the same. The top would then time its paths
# into the partition without the 5% on the partition's own clock and data
# paths, 17 ps of hold at in_data[140] in flat timing of run top_n6_eco.
# Each input's setup and hold values are measured first, with the SDC's
# clock, derates and exceptions, every input at zero delay from an ideal
# clock edge, no driver and no uncertainty, and are written over the
# model's values below. With the derates at 1.0 this gives the model's own
# values.
set skipped {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty}
foreach command $skipped {
  rename $command partition_$command
  proc $command {args} {}
}
read_sdc $::env(PORT_SDC)
foreach command $skipped {
  rename $command {}
  rename partition_$command $command
}
source $::env(PLATFORM_DIR)/setRC.tcl

set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
read_parasitics $stage

set checks {}
foreach port [all_inputs -no_clocks] {
  set values {}
  foreach {check edge property} {setup rise slack_max_rise setup fall slack_max_fall hold rise slack_min_rise hold fall slack_min_fall} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set values {}
      break
    }
    dict set values $check $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
  }
  if {[dict size $values]} {
    dict set checks [get_full_name $port] $values
  }
}
puts "Derated checks measured at [dict size $checks] of [llength [all_inputs -no_clocks]] inputs"

# ----------------------------------------------------------------------------
# Output arcs against the top's derates
# ----------------------------------------------------------------------------
# The output arcs stay as the model writes them, without derates, because
# the top's set_timing_derate -cell_delay scales every cell arc, the
# partition's included, by the same 5%. That holds only while each output
# path is derated uniformly inside the partition, so each output's arrival
# is measured with the SDC's derates and without, and a view whose arcs
# the top would time more than a quarter picosecond optimistically is
# refused.
set top_late  1.05
set top_early 0.95

proc output_arrivals {period} {
  set arrivals {}
  foreach port [all_outputs] {
    set values {}
    foreach {bound edge property} {late rise slack_max_rise late fall slack_max_fall early rise slack_min_rise early fall slack_min_fall} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set values {}
        break
      }
      dict set values $bound $edge [expr {$bound eq "late" ? $period - $slack : $slack}]
    }
    if {[dict size $values]} {
      dict set arrivals [get_full_name $port] $values
    }
  }
  return $arrivals
}

set derated_arrivals [output_arrivals $period]
unset_timing_derate
set plain_arrivals [output_arrivals $period]

set worst_error 0.0
set worst_port  ""
dict for {port values} $derated_arrivals {
  foreach bound {late early} {
    set factor [expr {$bound eq "late" ? $top_late : $top_early}]
    foreach edge {rise fall} {
      set derated [dict get $values $bound $edge]
      set at_top  [expr {$factor * [dict get $plain_arrivals $port $bound $edge]}]
      set error   [expr {$bound eq "late" ? $derated - $at_top : $at_top - $derated}]
      if {$error > $worst_error} {
        set worst_error $error
        set worst_port  "$port $bound $edge"
      }
    }
  }
}
puts [format "Output arcs at the top's derates: %d of %d outputs measured, worst optimism %.3f ps %s" \
  [dict size $derated_arrivals] [llength [all_outputs]] $worst_error $worst_port]
if {[dict size $derated_arrivals] == 0} {
  error "no output arrival could be measured"
}
if {$worst_error > 0.25} {
  error [format "the top would time %s %.3f ps optimistically on this view" $worst_port $worst_error]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model folds the clock port's driving cell into every arc,
# and the top adds its own driver again, so driving cells are skipped here.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PORT_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell
read_parasitics $stage

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name mtp_port_$corner -cell_name mtp_port $output/mtp_port_$corner.lib

# Setup and hold values of the inputs from the derated measurement. An
# input without a measured path keeps the model's value, and an input with
# one whose check groups are not where the model writes them stops the run.
set file [open $output/mtp_port_$corner.lib]
set text [read $file]
close $file
set patched 0
dict for {port values} $checks {
  set start [string first "    pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "the view has no pin $port"
  }
  set end [string first "\n    pin(\"" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n  \}" $text $start]
  }
  set block [string range $text $start $end]
  foreach {check type} {setup setup_rising hold hold_rising} {
    set pattern "(timing_type : $type;\\s*rise_constraint\\(scalar\\) \\\u007b\\s*values\\(\")\[^\"\]+(\"\\);\\s*\\\u007d\\s*fall_constraint\\(scalar\\) \\\u007b\\s*values\\(\")\[^\"\]+(\")"
    set replacement [format "\\1%.5f\\2%.5f\\3" [dict get $values $check rise] [dict get $values $check fall]]
    if {[regsub $pattern $block $replacement block] != 1} {
      error "the $type group of pin $port is not where the model writes it"
    }
  }
  set text [string replace $text $start $end $block]
  incr patched
}
set file [open $output/mtp_port_$corner.lib w]
puts -nonewline $file $text
close $file
puts "Derated setup and hold values written at $patched inputs of $output/mtp_port_$corner.lib"
write_abstract_lef -bloat_occupied_layers $output/mtp_port.lef
