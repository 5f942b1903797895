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

# ----------------------------------------------------------------------------
# Parasitics joined at the partition pins
# ----------------------------------------------------------------------------
# A net through a partition pin has one half in the top's SPEF and one in the
# partition's. sta keeps one network per net, so each half would be timed
# without the wire and loads of the other. Every such net is joined here into
# one network under its top-level name, where sta looks for it even when the
# driver is inside a partition, and the halves are left out of the files
# that sta reads.

# Header, name map and net sections of one SPEF
proc spef_load {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "$path holds no net"
  }
  set head  [string range $text 0 $first]
  set names [dict create]
  set map_end [string first "\n*PORTS" $head]
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} \
                             [string range $head 0 [expr {$map_end < 0 ? "end" : $map_end}]]] {
    dict set names $index $name
  }
  set nets {}
  foreach section [split [string map [list "\n*END" \x01] [string range $text $first end]] \x01] {
    if {[regexp {\*D_NET \*(\d+) (\S+)} $section -> index total]} {
      lappend nets [list $index $total [string trim $section]]
    }
  }
  return [list $head $names $nets]
}

# Node of a joined net, for a token of one half. A half's own nodes are
# numbered from its offset, the partition pins from 99000000.
proc joined_node {token context} {
  dict with context {}
  if {[string index $token 0] ne "*"} {
    if {$instance eq ""} {
      return [list [expr {$token in $pins}] $token]
    }
    if {[dict exists $boundary "$instance $token"]} {
      return [list 1 "$joined:[dict get $boundary "$instance $token"]"]
    }
    return [list 0 ""]
  }
  set colon  [string last ":" $token]
  set index  [string range $token 1 [expr {$colon - 1}]]
  set suffix [string range $token [expr {$colon + 1}] end]
  if {$index eq $own} {
    if {![string is digit -strict $suffix] || $suffix >= 100000} {
      error "node $token of net $own cannot be renumbered"
    }
    return [list 1 "$joined:[expr {$offset + $suffix}]"]
  }
  if {$instance eq "" && [dict exists $partitions $index]} {
    set key "[dict get $partitions $index] $suffix"
    if {[dict exists $boundary $key]} {
      return [list 1 "$joined:[dict get $boundary $key]"]
    }
    return [list 0 ""]
  }
  if {![dict exists $names $index]} {
    error "name *$index is not in the name map"
  }
  set pin "[expr {$instance eq "" ? "" : "$instance/"}][dict get $names $index]:$suffix"
  return [list [expr {$token in $pins}] $pin]
}

# One half rewritten for the joined net: connections, grounded and coupling
# capacitors (coupling is grounded on its own side, as read_spef does by
# default), and resistors.
proc joined_half {section context connections capacitors resistors} {
  upvar $connections conn $capacitors caps $resistors res
  dict with context {}
  set part ""
  foreach line [split $section \n] {
    set fields [split [string trim $line]]
    switch -glob -- [lindex $fields 0] {
      "\*CONN" - "\*CAP" - "\*RES" {
        set part [lindex $fields 0]
        continue
      }
      "\*D_NET" - "" {
        continue
      }
    }
    switch -- $part {
      *CONN {
        set token [lindex $fields 1]
        if {[lindex $fields 0] eq "*P" && $instance ne ""} {
          continue
        }
        if {[lindex $fields 0] eq "*I" && $instance eq ""} {
          set index [string range $token 1 [expr {[string last ":" $token] - 1}]]
          if {[dict exists $partitions $index]} {
            continue
          }
        }
        lassign [joined_node $token [dict replace $context pins [list $token]]] -> name
        lappend conn [lreplace $fields 1 1 $name]
      }
      *CAP {
        if {[llength $fields] == 3} {
          lassign [joined_node [lindex $fields 1] $context] -> node
          lappend caps "$node [lindex $fields 2]"
        } elseif {[llength $fields] == 4} {
          lassign [joined_node [lindex $fields 1] $context] first node
          if {!$first} {
            lassign [joined_node [lindex $fields 2] $context] second node
            if {!$second} {
              error "capacitor $line of net *$own touches none of its nodes"
            }
          }
          lappend caps "$node [lindex $fields 3]"
        } else {
          error "capacitor line $line not understood"
        }
      }
      *RES {
        lassign [joined_node [lindex $fields 1] $context] first from
        lassign [joined_node [lindex $fields 2] $context] second to
        if {!$first || !$second} {
          error "resistor $line of net *$own leaves the net"
        }
        lappend res "$from $to [lindex $fields 3]"
      }
      default {
        error "line $line of net *$own not understood"
      }
    }
  }
}

proc join_parasitics {top_spef port_spef top_out port_out} {
  lassign [spef_load $top_spef]  top_head  top_names  top_nets
  lassign [spef_load $port_spef] port_head port_names port_sections

  # partition instances and the pins that each top net reaches
  set partitions [dict create]
  set top_pins [dict create]
  set top_kept {}
  foreach net $top_nets {
    lassign $net index total section
    set pins {}
    foreach {-> partition port} [regexp -all -inline {\n\*I \*(\d+):(\S+) [IOB] \*D mtp_port\M} $section] {
      dict set partitions $partition [dict get $top_names $partition]
      lappend pins "[dict get $top_names $partition] $port"
    }
    if {$pins eq ""} {
      lappend top_kept $section
    } else {
      dict set top_pins $index [list $pins $total $section]
    }
  }

  # partition nets that reach a port
  set port_nets [dict create]
  set port_kept {}
  foreach net $port_sections {
    lassign $net index total section
    set ports {}
    foreach {-> port} [regexp -all -inline {\n\*P (\S+) [IOB]} $section] {
      lappend ports $port
    }
    if {$ports eq ""} {
      lappend port_kept $section
    } else {
      dict set port_nets $index [list $ports $total $section]
    }
  }
  set net_of_port [dict create]
  dict for {index entry} $port_nets {
    foreach port [lindex $entry 0] {
      dict set net_of_port $port $index
    }
  }

  # groups of halves joined through partition pins
  set group_of [dict create]
  set groups {}
  set instances [lsort -unique [dict values $partitions]]
  set pending {}
  dict for {index entry} $top_pins {
    lappend pending "top $index"
  }
  foreach instance $instances {
    dict for {index entry} $port_nets {
      lappend pending "$instance $index"
    }
  }
  set port_users [dict create]
  dict for {index entry} $top_pins {
    foreach pin [lindex $entry 0] {
      dict lappend port_users $pin $index
    }
  }
  foreach start $pending {
    if {[dict exists $group_of $start]} {
      continue
    }
    set group {}
    set queue [list $start]
    dict set group_of $start [llength $groups]
    while {[llength $queue] > 0} {
      set queue [lassign $queue half]
      lappend group $half
      lassign $half owner index
      set next {}
      if {$owner eq "top"} {
        foreach pin [lindex [dict get $top_pins $index] 0] {
          lassign $pin instance port
          if {![dict exists $net_of_port $port]} {
            error "partition pin $instance $port has no net in $port_spef"
          }
          lappend next "$instance [dict get $net_of_port $port]"
        }
      } else {
        foreach port [lindex [dict get $port_nets $index] 0] {
          if {[dict exists $port_users "$owner $port"]} {
            foreach top_index [dict get $port_users "$owner $port"] {
              lappend next "top $top_index"
            }
          }
        }
      }
      foreach half $next {
        if {![dict exists $group_of $half]} {
          dict set group_of $half [llength $groups]
          lappend queue $half
        }
      }
    }
    lappend groups $group
  }

  # joined nets
  set joined_text {}
  foreach group $groups {
    set boundary [dict create]
    set top_net_names {}
    set port_name ""
    set total 0.0
    foreach half $group {
      lassign $half owner index
      if {$owner eq "top"} {
        lassign [dict get $top_pins $index] pins net_total
        lappend top_net_names [dict get $top_names $index]
      } else {
        lassign [dict get $port_nets $index] pins net_total
        set pins [lmap port $pins {string cat $owner " " $port}]
        set port_name "$owner/[dict get $port_names $index]"
      }
      foreach pin $pins {
        if {![dict exists $boundary $pin]} {
          dict set boundary $pin [expr {99000000 + [dict size $boundary]}]
        }
      }
      set total [expr {$total + $net_total}]
    }
    if {[llength $top_net_names] > 1} {
      error "top nets $top_net_names meet in one partition net"
    }
    set joined [expr {[llength $top_net_names] ? [lindex $top_net_names 0] : $port_name}]

    set conn {}
    set caps {}
    set res  {}
    set offset 0
    foreach half $group {
      lassign $half owner index
      if {$owner eq "top"} {
        set section [lindex [dict get $top_pins $index] 2]
        set context [dict create instance "" names $top_names]
      } else {
        set section [lindex [dict get $port_nets $index] 2]
        set context [dict create instance $owner names $port_names]
      }
      dict set context own        $index
      dict set context offset     $offset
      dict set context joined     $joined
      dict set context boundary   $boundary
      dict set context partitions $partitions
      set pins {}
      foreach {-> token} [regexp -all -inline -line {^\*[IP] (\S+)} $section] {
        lappend pins $token
      }
      dict set context pins $pins
      joined_half $section $context conn caps res
      incr offset 100000
    }

    set lines [list "*D_NET $joined $total" "*CONN" {*}[lmap line $conn {join $line " "}] "*CAP"]
    set number 0
    foreach line $caps {
      lappend lines "[incr number] $line"
    }
    lappend lines "*RES"
    set number 0
    foreach line $res {
      lappend lines "[incr number] $line"
    }
    lappend lines "*END"
    lappend joined_text [join $lines \n]
  }

  set file [open $top_out w]
  puts $file $top_head
  foreach section $top_kept {
    puts $file "$section\n*END\n"
  }
  puts $file [join $joined_text "\n\n"]
  close $file
  set file [open $port_out w]
  puts $file $port_head
  foreach section $port_kept {
    puts $file "$section\n*END\n"
  }
  close $file
  return [list [llength $groups] [dict size $top_pins] [dict size $port_nets]]
}

# Joined parasitics of one corner, written by the driver
proc joined_inputs {corner} {
  global work
  return [list $work/parasitics/${corner}_top.spef $work/parasitics/${corner}_port.spef]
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
  set run_name [expr {[info exists ::env(FLAT_RUN)] ? $::env(FLAT_RUN) : "not named"}]
  puts $summary "Flat timing of mtp_top with eight mtp_port, run $run_name, from $top_dir and $port_dir"
  set failures 0
  file mkdir $work/parasitics
  foreach corner $corners {
    lassign [inputs $corner] top_netlist port_netlist top_spef port_spef
    if {[catch {join_parasitics $top_spef $port_spef {*}[joined_inputs $corner]} counts]} {
      puts "$corner spef   not joined at the partition pins: $counts   FAIL"
      puts $summary "$corner spef   not joined at the partition pins: $counts   FAIL"
      incr failures [llength $modes]
      continue
    }
    lassign $counts joined top_halves port_halves
    puts "$corner spef   $joined nets joined at the partition pins from $top_halves top and $port_halves partition nets"
    puts $summary "$corner spef   $joined nets joined at the partition pins from $top_halves top and $port_halves partition nets"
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
lassign [inputs $corner] top_netlist port_netlist
lassign [joined_inputs $corner] top_spef port_spef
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

# The top's sign-off counts the port budgets from the register nearest the
# mean clock arrival of its own registers, with the partitions as hard
# macros. Flat, at_mean_arrival would take every partition register into
# that mean too, which moved the reference 42 ps earlier at SS (run
# top_n6), so the ports would be timed against other budgets than those
# the top was signed off with. The session reads a copy of the SDC with
# the reference pin that the top's sign-off took in this mode and corner.
set effective $top_dir/timing/$mode/$corner/sta.tsv
if {![file exists $effective]} {
  puts "$mode $corner sdc    $effective is missing, so the ports have no reference pin   FAIL"
  puts FAIL
  exit 1
}
set file [open $effective]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {\t-reference_pin\tpins:([^\t]+)\t} $line -> pin] && $pin ni $references} {
    lappend references $pin
  }
}
close $file
if {[llength $references] != 1} {
  puts "$mode $corner sdc    [llength $references] reference pins in $effective, not one   FAIL"
  puts FAIL
  exit 1
}
set reference [string map {[ \\[ ] \\]} [lindex $references 0]]
set file [open constraints/mtp_top_$mode.sdc]
set text [read $file]
close $file
if {[string first {[at_mean_arrival clk]} $text] < 0} {
  puts "$mode $corner sdc    constraints/mtp_top_$mode.sdc does not count its ports from at_mean_arrival   FAIL"
  puts FAIL
  exit 1
}
set file [open $work/${mode}_$corner.sdc w]
puts -nonewline $file [string map [list {[at_mean_arrival clk]} "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $text]
close $file
puts "$mode $corner sdc    ports count from [lindex $references 0], as in the top's sign-off"

set ::clock_tree_built 1
read_sdc $work/${mode}_$corner.sdc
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
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without a net has no wire to annotate, such as the output of a
# clock tree's dummy load or an input port that nothing reads. Every other
# miss counts.
set unannotated 0
set unloaded    0
set listed      -1
set partial     -1
set section     ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set section drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "drivers" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin  [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} {
      incr unloaded
    } elseif {$pin eq "" && [get_ports -quiet $name] ne ""
              && ([get_nets -quiet $name] eq "" || [get_pins -quiet -of_objects [get_nets -quiet $name]] eq "")} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
if {$listed < 0 || $partial < 0 || $unannotated + $unloaded != $listed} {
  puts "$mode $corner spef   annotation report not understood   FAIL"
  incr failures
} elseif {$unannotated + $partial > 0} {
  puts "$mode $corner spef   $unannotated drivers without parasitics, $partial partly   FAIL"
  incr failures
} else {
  puts "$mode $corner spef   every driver annotated, $unloaded without a load need none"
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
