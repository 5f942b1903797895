# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ============================================================================

# The scan flops are cut into SCAN_CHAINS bands of equal count from north to
# south. Each chain runs east along the upper half of its band and back west
# along the lower half, so both of its ends lie near the west edge, where
# the scan pins are. SDFH has only QN, so every stage inverts.
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first  $::env(SCAN_FIRST_CHAIN)

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 960 "$count scan flops cannot fill $chains chains"
}
set flops [lsort -integer -decreasing -index 2 $flops]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
# A port may already have a buffer from buffer_ports, and an unstitched
# scan_out is still held low by a tie cell, which is removed here.
proc port_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]] && [$iterm isInputSignal] == ($direction eq "input")} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flow buffers every port before global placement, when the scan ports
# have no load yet, so their buffers are added here. A flow that buffers
# its ports later (DONT_BUFFER_PORTS) gets them there.
proc new_port_buffer {bterm} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst   [odb::dbInst_create $block $master "port_buffer_[regsub -all {\W} [$bterm getName] _]"]
  set pin    [$bterm getBBox]
  set core   [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_source {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set buffer [port_buffer $net input]
  if {$buffer eq "" && !$::env(DONT_BUFFER_PORTS)} {
    set buffer [new_port_buffer $bterm]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "[$buffer getName]_out"]
  }
  if {$buffer ne ""} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc scan_sink {name last_net} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $name]
  set net    [$bterm getNet]
  set buffer [port_buffer $net output]
  if {$buffer ne ""} {
    set net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $last_net
  } elseif {!$::env(DONT_BUFFER_PORTS)} {
    set buffer [new_port_buffer $bterm]
    [$buffer findITerm A] connect $last_net
    set net [odb::dbNet_create $block "[$buffer getName]_tie"]
    foreach iterm [[$bterm getNet] getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect [$bterm getNet]
  } else {
    $bterm connect $last_net
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set map [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $map "# chain position instance output_net"
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set band  [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $band] / 2}]
  set chain [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  set chain_index [expr {$first + $k}]
  set previous    [scan_source scan_in\[$chain_index\]]
  set position    0
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $map "$chain_index $position [$flop getName] [$previous getName]"
    incr position
  }
  scan_sink scan_out\[$chain_index\] $previous
  lappend lengths [llength $chain]
}
close $map

# ----------------------------------------------------------------------------
# Balance and constraints
# ----------------------------------------------------------------------------
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan stitch: $count flops in $chains chains of $shortest to $longest"
if {$longest - $shortest > 0.05 * $longest} {
  utl::error FLW 961 "Scan chains of $shortest to $longest flops are not balanced within 5%"
}
if {![check_setup -verbose]} {
  utl::error FLW 962 "check_setup is not clean after stitching"
}
