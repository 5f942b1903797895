# ============================================================================
# check_floorplan_top.tcl : top level against its floorplan and scan targets
# ============================================================================

# Sourced by check_floorplan.tcl, which has read the database and settings.
# Each partition's utilization is judged on the partition's own database.

# ----------------------------------------------------------------------------
# Targets of the floorplan
# ----------------------------------------------------------------------------
set target_aspect     {8.5 9.5}
set target_channel_um 12.0
set target_ports      8
set target_port_chains 16
set target_chains     8
set target_first      128
set target_balance    0.05
set target_sides      {fab_ north mgmt_ north test_ north scan_en north scan_in north rst_n north
                       mac_ south ack_ south scan_out south}

report "chains in settings" [expr {[dict get $settings SCAN_CHAINS] == $target_chains
                                   && [dict get $settings SCAN_FIRST_CHAIN] == $target_first}] \
  "[dict get $settings SCAN_CHAINS] from [dict get $settings SCAN_FIRST_CHAIN], target $target_chains from $target_first"
report "channel in settings" [expr {[string is double -strict [dict get $settings TOP_CHANNEL_UM]]
                                    && [dict get $settings TOP_CHANNEL_UM] <= $target_channel_um}] \
  "TOP_CHANNEL_UM [dict get $settings TOP_CHANNEL_UM], at most $target_channel_um"

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
set aspect [expr {[$die dx] / double([$die dy])}]
lassign $target_aspect lowest_aspect highest_aspect
report "aspect ratio" [expr {$aspect >= $lowest_aspect && $aspect <= $highest_aspect}] \
  [format "%.2f to 1, die %s x %s um, target %s to %s" $aspect [um [$die dx]] [um [$die dy]] $lowest_aspect $highest_aspect]

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------
# Ports 0 to 3 are mirrored west of the centre region and ports 4 to 7 lie
# east of it, so every side edge faces the centre.
set partitions {}
set wrong_partition {}
for {set p 0} {$p < $target_ports} {incr p} {
  set inst [$block findInst u_port$p]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    lappend wrong_partition "u_port$p missing or unplaced"
    continue
  }
  set want [expr {$p < $target_ports / 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    lappend wrong_partition "u_port$p [$inst getOrient]"
  }
  lappend partitions $inst
}
report partitions [expr {![llength $wrong_partition]}] "[llength $partitions] placed, [llength $wrong_partition] wrong $wrong_partition"

set channels {}
set wide     {}
for {set p 0} {$p + 1 < [llength $partitions]} {incr p} {
  set west [[lindex $partitions $p] getBBox]
  set east [[lindex $partitions [expr {$p + 1}]] getBBox]
  set gap  [expr {[$east xMin] - [$west xMax]}]
  if {$p == $target_ports / 2 - 1} {
    puts [format "     %-22s %s um between u_port%d and u_port%d" "centre region" [um $gap] $p [expr {$p + 1}]]
    continue
  }
  lappend channels [um $gap]
  if {$gap <= 0 || $gap > round($target_channel_um * $dbu)} {
    lappend wide "u_port$p-u_port[expr {$p + 1}] [um $gap] um"
  }
}
report "channels" [expr {[llength $channels] == $target_ports - 2 && ![llength $wide]}] \
  "[llength $channels] channels of $channels um, at most $target_channel_um, [llength $wide] outside $wide"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set wrong_side {}
set checked    0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set want ""
  foreach {prefix edge} $target_sides {
    if {[string match $prefix* $name]} {
      set want $edge
    }
  }
  if {$want eq "" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y - [$die yMin] < [$die yMax] - $y ? "south" : "north"}]
  if {$side ne $want} {
    lappend wrong_side "$name on $side"
  }
}
report "pin sides" [expr {$checked > 0 && ![llength $wrong_side]}] "$checked pins, [llength $wrong_side] misplaced [lrange $wrong_side 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 16p + k enters and leaves u_port<p> at its scan_in[k] and
# scan_out[k] with only buffers between, and the top's own chains run
# through the top's flops alone (Pisolite-MTP interface, section 1).
set broken {}
for {set p 0} {$p < $target_ports} {incr p} {
  set inst [$block findInst u_port$p]
  if {$inst eq "NULL"} {
    continue
  }
  for {set k 0} {$k < $target_port_chains} {incr k} {
    set chain  [expr {$p * $target_port_chains + $k}]
    set bterm  [$block findBTerm scan_in\[$chain\]]
    set loads  [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [buffered_loads [$bterm getNet]]}]
    set target [$inst findITerm scan_in\[$k\]]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne $target} {
      lappend broken "scan_in\[$chain\] misses u_port$p/scan_in\[$k\]"
    }
    set net   [[$inst findITerm scan_out\[$k\]] getNet]
    set loads [expr {$net eq "NULL" ? {} : [buffered_loads $net]}]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "scan_out\[$chain\]"} {
      lappend broken "u_port$p/scan_out\[$k\] misses scan_out\[$chain\]"
    }
  }
}
report "partition chains" [expr {![llength $broken]}] \
  "[expr {$target_ports * $target_port_chains}] chains through the partitions, [llength $broken] broken [lrange $broken 0 2]"

set scan_flops  {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^DFF} $master]} {
    incr plain_flops
  }
}
report "scan flops" [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set lengths {}
set broken  {}
for {set chain $target_first} {$chain < $target_first + $target_chains} {incr chain} {
  set bterm  [$block findBTerm scan_in\[$chain\]]
  set net    [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended  0
  while {$net ne "NULL" && !$ended} {
    # A flop's QN also feeds its function, so only scan inputs and chain
    # ends are followed.
    set stages {}
    foreach load [buffered_loads $net] {
      lassign $load kind load
      if {($kind eq "port" && [string match scan_out* [$load getName]])
          || ($kind eq "pin" && [[$load getMTerm] getName] in {SI scan_in})} {
        lappend stages [list $kind $load]
      }
    }
    set net "NULL"
    if {[llength $stages] != 1} {
      lappend broken "chain $chain reaches [llength $stages] scan inputs or ends after $length flops"
      break
    }
    lassign [lindex $stages 0] kind load
    if {$kind eq "port"} {
      set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
      if {!$ended} {
        lappend broken "chain $chain ends at [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {![dict exists $scan_flops [$flop getName]]} {
      lappend broken "chain $chain reaches [$flop getName]/[[$load getMTerm] getName]"
      break
    }
    if {[dict get $scan_flops [$flop getName]]} {
      lappend broken "chain $chain loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  if {!$ended && ![string match "chain $chain *" [lindex $broken end]]} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
report "chains traced" [expr {![llength $broken] && $unchained == 0}] "[llength $broken] broken, $unchained scan flops on no chain [lrange $broken 0 2]"

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report "chain balance" [expr {$longest > 0 && $longest - $shortest <= $target_balance * $longest}] \
  "$shortest to $longest flops on the top's $target_chains chains, within [expr {int($target_balance * 100)}]% allowed"

# Every SE pin of the top and every partition's scan_en reaches the scan_en
# port through buffers only.
set enables 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach load [buffered_loads $enable_net] {
  lassign $load kind load
  if {$kind ne "pin"} {
    continue
  }
  set pin [[$load getMTerm] getName]
  if {($pin eq "SE" && [dict exists $scan_flops [[$load getInst] getName]])
      || ($pin eq "scan_en" && [[[$load getInst] getMaster] getName] eq "mtp_port")} {
    incr enables
  }
}
set wanted [expr {[dict size $scan_flops] + [llength $partitions]}]
report "scan enable" [expr {$enables == $wanted}] "$enables of $wanted SE and partition scan_en pins on scan_en"
