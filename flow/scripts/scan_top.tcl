# ============================================================================
# scan_top.tcl : top flops stitched into their own chains
# ============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first  $::env(SCAN_FIRST_CHAIN)

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
# scan_in enters on the north edge and scan_out leaves on the south edge,
# both at the centre. The flops are cut into columns of equal count from
# west to east, and each chain runs from north to south in its column.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "$count scan flops cannot fill $chains chains"
}
set flops [lsort -integer -increasing -index 1 $flops]

# A synchronizer's first stage samples rst_n directly. It must not drive a
# scan_out port, or the port would carry its metastable output.
set rst_net [[$block findBTerm rst_n] getNet]
proc first_stage {flop rst_net} {
  return [expr {[[$flop findITerm D] getNet] eq $rst_net}]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each top scan_out low until the chain is stitched.
proc release_output {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "$name is driven by [$inst getName] before stitching"
    }
  }
  [$block findBTerm $name] disconnect
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The relay registers in each channel form a group of their own, named
# after the partition whose side edge faces them, and the centre another. A chain runs through one group before
# it moves to the next, west to east, so it crosses between groups once.
source $::env(FLOW_SCRIPTS)/clock_top.tcl
set group_order {u_port0 u_port1 u_port2 u_port3 centre u_port4 u_port5 u_port6 u_port7}

set map [open $::env(REPORTS_DIR)/scan_chains_top.txt w]
puts $map "# chain position instance"
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set column [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set column [lmap entry $column {lappend entry [lsearch -exact $group_order [side_edge_group $block [lindex $entry 1]]]}]
  set column [lsort -integer -increasing -index 3 [lsort -integer -decreasing -index 2 $column]]
  set chain  [lmap entry $column {lindex $entry 0}]
  if {[first_stage [lindex $chain end] $rst_net]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }

  set index    [expr {$first + $k}]
  set previous [port_net $block scan_in\[$index\]]
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $map "$index $position [$flop getName]"
    incr position
  }
  release_output $block scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect $previous
  lappend lengths [llength $chain]
}
close $map

puts "Scan stitch: $count top flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
