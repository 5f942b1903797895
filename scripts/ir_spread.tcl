# ============================================================================
# ir_spread.tcl : top drop with partition current along its supply pins
# ============================================================================

# Environment
#   IR_DEF        routed top DEF
#   IR_PORT_LEF   partition abstract
#   IR_SIGNOFF    sign-off run of the top (power/instances.tsv, ir/NET.tcl)
#   IR_PORT_MW    power of one partition in mW
#   IR_SEGMENT_UM length of a supply pin segment, 0 to keep the pins whole
#   IR_LIMIT_PCT  limit on the drop of each net
#   IR_OUT        output folder
#
# The drop solver takes a hard macro's current into the centre of each of
# its supply pin shapes. The partition's pins are M5 straps the height of
# the partition, so the whole current of a strap enters the top grid at
# mid-height. Inside the partition the current is drawn over the strap's
# whole length. Here every strap is cut into segments of IR_SEGMENT_UM, so
# each segment takes its share where the top's M6 straps cross it.
foreach name {IR_DEF IR_PORT_LEF IR_SIGNOFF IR_PORT_MW IR_SEGMENT_UM IR_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($name)]} {
    error "ir_spread: $name is not set"
  }
}
file mkdir $::env(IR_OUT)
set segment $::env(IR_SEGMENT_UM)

# ----------------------------------------------------------------------------
# Partition abstract with its supply straps cut into segments
# ----------------------------------------------------------------------------
set source [open $::env(IR_PORT_LEF)]
set lines  [split [read $source] \n]
close $source

set split_lef $::env(IR_OUT)/mtp_port_segments.lef
set output    [open $split_lef w]
set pin       ""
set layer     ""
set segments  0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  }
  if {$pin in {VDD VSS} && $layer eq "M5" \
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] \
      && $segment > 0 && $y2 - $y1 > 2 * $segment} {
    set count [expr {int(round(($y2 - $y1) / $segment))}]
    set step  [expr {($y2 - $y1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 [expr {$y1 + $index * $step}] \
        $x2 [expr {$y1 + ($index + 1) * $step}]]
      incr segments
    }
    continue
  }
  puts $output $line
}
close $output
if {$segments == 0 && $segment > 0} {
  error "ir_spread: no M5 supply strap found in $::env(IR_PORT_LEF)"
}
puts "ir_spread: $segments supply pin segments of about $segment um in $split_lef"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $split_lef
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The layer resistances and the supply come from the sign-off run, so the
# two analyses differ only in where the partitions' current enters.
set stream [open $::env(IR_SIGNOFF)/ir/VDD.tcl]
set script [read $stream]
close $stream
if {![regexp {set ::so::ohms \[list ([^\]]+)\]} $script -> ohms] || ![regexp {set ::so::volts "([0-9.]+)"} $script -> volts]} {
  error "ir_spread: no layer resistance or supply in $::env(IR_SIGNOFF)/ir/VDD.tcl"
}
foreach {layer value} [string map {\" {}} $ohms] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $value
  }
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------
set stream [open $::env(IR_SIGNOFF)/power/instances.tsv]
gets $stream header
set watts {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $stream

set assigned 0
set total    0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "mtp_port"} {
    set value [expr {$::env(IR_PORT_MW) / 1000.0}]
  } elseif {[dict exists $watts $name]} {
    set value [dict get $watts $name]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $value
  set total [expr {$total + $value}]
  incr assigned
}
puts [format "ir_spread: %d instances draw %.1f mW" $assigned [expr {$total * 1000}]]

# ----------------------------------------------------------------------------
# Drop per net
# ----------------------------------------------------------------------------
# The worst drop of each net is read from the voltage of every instance
# supply pin that the solver writes.
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
  set stream [open $::env(IR_OUT)/$net.voltage.csv]
  gets $stream header
  set worst 0.0
  set where ""
  set pins  0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "ir_spread: no pin voltage written for $net"
  }
  set percent [expr {100.0 * $worst / $volts}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "ir_spread: %s %s drop %.2f%% (%.1f mV) against %.2f%%, worst at %s, %d pins" \
    $verdict $net $percent [expr {$worst * 1000}] $::env(IR_LIMIT_PCT) $where $pins]
}
if {$failed} {
  exit 1
}
