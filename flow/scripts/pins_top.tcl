# ============================================================================
# pins_top.tcl : top-level pins over the partitions and centre
# ============================================================================

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# The top's pins take the layers of the partition's own edge pins.
foreach iterm [[$block findInst u_port0] getITerms] {
  set name [[$iterm getMTerm] getName]
  set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  if {[string match in_* $name]} {
    set layer [$geometry getTechLayer]
  } elseif {[string match ack_* $name]} {
    set side_layer [$geometry getTechLayer]
  }
}

proc nearest_track {block layer x} {
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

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
      set y [$die yMax]
    } elseif {[string match out_* $name]} {
      set y [$die yMin]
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
        -location [list [microns $block $x] [microns $block $y]] \
        -pin_size [list [microns $block [$layer getWidth]] [microns $block [expr {4 * [$layer getPitch]}]]] \
        -force_to_die_boundary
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
  -location [list [microns $block $middle] [microns $block [$die yMax]]] \
  -pin_size [list [microns $block [$layer getWidth]] [microns $block [expr {4 * [$layer getPitch]}]]] \
  -force_to_die_boundary

# Scan chains of the western partitions enter west of the management stream
# and those of the eastern ones east of it, each group facing its partitions.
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

constrain_edge $block top    $centre_west $centre_east [list $north_west $north_mid $north_east]
constrain_edge $block bottom $centre_west $centre_east [list $south_west $south_mid $south_east]

place_pins -hor_layers [$side_layer getName] -ver_layers [$layer getName]
