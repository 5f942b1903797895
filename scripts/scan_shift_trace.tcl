# ============================================================================
# scan_shift_trace.tcl : scan chains of one level traced by connectivity
# ============================================================================

set work $::env(SCAN_WORK)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# At the top, chain 16p + k runs through scan_in[k] of u_port<p>, whose
# length and inversion come from the partition's own trace in SCAN_PORT_MAP.
if {[$block getName] eq "mtp_top"} {
  set chains 136
  set port_chains 16
  set port_map [dict create]
  set file [open $::env(SCAN_PORT_MAP)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      dict set port_map [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
  if {[dict size $port_map] != $port_chains} {
    puts "partition   $::env(SCAN_PORT_MAP) holds [dict size $port_map] of $port_chains chains   FAIL"
    exit 1
  }
} else {
  set chains 16
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next stage after a net: the scan inputs and chain ends that it reaches
# through buffers and inverters, each with the inversions on the way.
proc next_stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$master eq "mtp_port" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list partition [list $inst $chain] $inversions]
    } elseif {[is_repeater $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[next_stages $next [expr {$inversions + [regexp {INV} $master]}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set failures 0
set chained  0
set map [open $work/chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $k     scan_in\[$k\] is missing or unconnected   FAIL"
    incr failures
    continue
  }

  set net        [$bterm getNet]
  set length     0
  set own        0
  set inversions 0
  set verdict    ""
  set visited    {}
  set segments   {}
  while {$verdict eq ""} {
    set stages [next_stages $net $inversions]
    if {[llength $stages] != 1} {
      set verdict "reaches [llength $stages] scan inputs or ports from net [$net getName] after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object inversions
    if {$kind eq "partition"} {
      lassign $object inst chain
      set key "[$inst getName] $chain"
      if {[dict exists $visited $key]} {
        set verdict "loops back to [$inst getName] chain $chain after $length flops"
        break
      }
      dict set visited $key 1
      lappend segments $key
      lassign [dict get $port_map $chain] flops odd
      incr length $flops
      incr inversions $odd
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        set verdict "stops at [$inst getName] scan_out\[$chain\], which is open"
      }
      continue
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        set verdict "ends at $object after $length flops"
      } else {
        set verdict done
      }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set verdict "loops back to [$object getName] after $length flops"
      break
    }
    dict set visited [$object getName] 1
    incr length
    incr own
    set output ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
        set net    [$iterm getNet]
      }
    }
    if {$output eq "QN"} {
      incr inversions
    }
    if {$output eq "" || $net eq "NULL"} {
      set verdict "stops at [$object getName], whose output is open"
    }
  }

  # Partition chains hold no top flops, and the top's chains enter no
  # partition (Pisolite-MTP interface, section 1).
  if {$verdict eq "done" && [info exists port_chains]} {
    set expected {}
    if {$k < 8 * $port_chains} {
      set expected [list "u_port[expr {$k / $port_chains}] [expr {$k % $port_chains}]"]
    }
    if {$segments ne $expected || ($expected ne "" && $own > 0)} {
      set verdict "runs through [expr {[llength $segments] ? $segments : {no partition}}] and $own top flops"
    }
  }

  if {$verdict eq "done"} {
    puts [format "chain %-5d %4d flops, %4d inversions, scan_in to scan_out traced" $k $length $inversions]
    puts $map "$k $length [expr {$inversions % 2}]"
    incr chained $own
  } else {
    puts "chain $k     $verdict   FAIL"
    incr failures
  }
}
close $map

if {$chained == $scan_flops} {
  puts "flops       all $scan_flops scan flops of [$block getName] lie on the $chains chains"
} else {
  puts "flops       $chained of $scan_flops scan flops lie on the traced chains   FAIL"
  incr failures
}

write_verilog $work/netlist.v

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
