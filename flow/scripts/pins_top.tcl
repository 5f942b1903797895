# ============================================================================
# pins_top.tcl : top-level pins over the partitions and centre
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# Stream pins take the layer of the partition's own in_ and out_ pins.
set in_pin [[[$block findInst u_port0] findITerm in_valid] getMTerm]
set layer  [[lindex [[lindex [$in_pin getMPins] 0] getGeometry] 0] getTechLayer]

proc nearest_track {block layer x} {
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc chain_ports {pattern first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names [format $pattern $i]
  }
  return $names
}

# Pins are four tracks deep and given by their centre.
set pin_size [list [microns $block [$layer getWidth]] [microns $block [expr {4 * [$layer getPitch]}]]]
set inset    [expr {2 * [$layer getPitch]}]

# ----------------------------------------------------------------------------
# Fabric and MAC streams
# ----------------------------------------------------------------------------
# Each fab_ pin stands on the north edge straight above the in_ pin that its
# net reaches, and each mac_ pin on the south edge straight below its out_
# pin, so port p keeps the MAC's order and the wire crosses only the band.
set placed 0
for {set p 0} {$p < 8} {incr p} {
  set inst [$block findInst u_port$p]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match in_* $name]} {
      set y [expr {[$die yMax] - $inset}]
    } elseif {[string match out_* $name]} {
      set y [expr {[$die yMin] + $inset}]
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "u_port$p/$name does not reach a top-level pin"
    }
    lassign [$iterm getAvgXY] found x
    set x [nearest_track $block $layer $x]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [microns $block $x] [microns $block $y]] -pin_size $pin_size
      incr placed
    }
  }
}
puts "Placed $placed fabric and MAC pins over their partition pins"

# ----------------------------------------------------------------------------
# Centre of the strip
# ----------------------------------------------------------------------------
set centre_west [[[$block findInst u_port3] getBBox] xMax]
set centre_east [[[$block findInst u_port4] getBBox] xMin]
set middle      [nearest_track $block $layer [expr {($centre_west + $centre_east) / 2}]]

place_pin -pin_name clk -layer [$layer getName] \
  -location [list [microns $block $middle] [microns $block [expr {[$die yMax] - $inset}]]] -pin_size $pin_size

# Scan chains of the western partitions enter west of the management stream
# and those of the eastern ones east of it, each group facing its partitions.
set north_west [chain_ports {scan_in[%d]} 0 63]
set north_mid  [concat [ports_like $block {mgmt_* test_* scan_en rst_n}] [chain_ports {scan_in[%d]} 128 135]]
set north_east [chain_ports {scan_in[%d]} 64 127]
set south_west [chain_ports {scan_out[%d]} 0 63]
set south_mid  [concat [ports_like $block {ack_*}] [chain_ports {scan_out[%d]} 128 135]]
set south_east [chain_ports {scan_out[%d]} 64 127]

# The centre edge is shared out in proportion to the pins of each group.
proc constrain_edge {block edge west_start east_end groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $west_start
  foreach group $groups {
    set end [expr {$start + ($east_end - $west_start) * [llength $group] / $total}]
    set_io_pin_constraint -pin_names $group \
      -region $edge:[microns $block $start]-[microns $block $end]
    set start $end
  }
}

# The flow's pin placer then orders each group after a first placement.
constrain_edge $block top    $centre_west $centre_east [list $north_west $north_mid $north_east]
constrain_edge $block bottom $centre_west $centre_east [list $south_west $south_mid $south_east]
