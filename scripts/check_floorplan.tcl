# ============================================================================
# check_floorplan.tcl : either level against its floorplan and scan targets
# ============================================================================

# The database comes from CHECK_DB and the flow settings from CHECK_SETTINGS.
# A database of mtp_top takes the checks in check_floorplan_top.tcl.
# CHECK_STAGE (global, placed or final) names the stage of a partition
# database whose stage the database itself does not show. A database after
# global placement looks placed and must be named global.

set failures 0

# A miss listed in signoff/pending under floorplan/ITEM is printed as OPEN
# and does not fail the run. Every other miss fails it. A bad-input case
# sets CHECK_PENDING to an empty list, so that an open item cannot hide
# the failure that the case was made for.
set pending    {}
set open_count 0
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+\S} $line -> item]} {
      lappend pending $item
    }
  }
  close $file
}

proc report {name passed detail} {
  set key [string map {" " _} $name]
  if {$passed} {
    set verdict PASS
  } elseif {$key in $::pending} {
    set verdict OPEN
    incr ::open_count
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-4s %-22s %s" $verdict $name $detail]
}

proc finish {} {
  puts "[expr {$::failures ? "FAIL" : "PASS"}]: $::failures checks missed, $::open_count open in signoff/pending"
  exit [expr {$::failures ? 1 : 0}]
}

foreach variable {CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    report input 0 "$variable names no file"
    finish
  }
}

# ----------------------------------------------------------------------------
# Targets of the floorplan
# ----------------------------------------------------------------------------
set target_utilization 53.0
set target_tolerance   0.5
set target_stages      {global placed final}
set target_layers      {M1 M2 M3 M4 M5}
set target_sides       {in_ north out_ south}
set target_chains      16
set target_balance     0.05
set target_min_row     14
set target_orientation {
  u_qram0 MY u_qram1 R0 u_qram2 MY u_qram3 R0 u_qram4 MY u_qram5 R0 u_qram6 MY u_qram7 R0
  u_ring0 MY u_ring1 R0 u_ring2 MY u_ring3 R0 u_link R0 u_desc R0 u_dtab0 R0 u_dtab1 R0
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Plain assignments only. Values that refer to other variables are left out.
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*([^$#]*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "database $::env(CHECK_DB), block [$block getName], settings $::env(CHECK_SETTINGS)"

if {[$block getName] eq "mtp_top"} {
  set keys {MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_CHANNEL_UM SCAN_CHAINS SCAN_FIRST_CHAIN}
} else {
  set keys {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_STREAM_PIN_LAYER PORT_SIDE_PIN_LAYER
            PORT_NORTH_PINS PORT_SOUTH_PINS PORT_WIDTH_UM PORT_HEIGHT_UM
            MACRO_ORIENTATIONS MACRO_ROWS_HALO_X SCAN_CHAINS}
}
foreach key $keys {
  if {![dict exists $settings $key]} {
    report settings 0 "$key is not set in $::env(CHECK_SETTINGS)"
    dict set settings $key ""
  }
}

# Chains and enables are traced across buffers that placement, repair or
# the channels may have added.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output]
      }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

if {[$block getName] eq "mtp_top"} {
  source [file join [file dirname [info script]] check_floorplan_top.tcl]
  finish
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set lowest  [level [lindex $target_layers 0]]
set highest [level [lindex $target_layers end]]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_STREAM_PIN_LAYER PORT_SIDE_PIN_LAYER} {
  set name [dict get $settings $key]
  report "layer $key" [expr {[level $name] >= $lowest && [level $name] <= $highest}] "$name, allowed [lindex $target_layers 0] to [lindex $target_layers end]"
}

set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $highest} {
        lappend above [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {[[$decoder getLayer] getRoutingLevel] > $highest} {
        lappend above [$net getName]
      }
    }
  }
}
report "layer wires" [expr {![llength $above]}] "[llength [lsort -unique $above]] nets above [lindex $target_layers end]"

# ----------------------------------------------------------------------------
# Outline on the site and track grid
# ----------------------------------------------------------------------------
# Width on the site and on every vertical pitch up to M7, height on the row
# and the M4 pitch, so that the top can mirror the partition onto its grid.
set site [[lindex [$block getRows] 0] getSite]
set x_pitches [list [$site getWidth]]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend x_pitches [$layer getPitch]
  }
}
set y_pitches [list [$site getHeight] [[$tech findLayer M4] getPitch]]
set on_grid 1
foreach pitch $x_pitches {
  if {[$die dx] % $pitch} { set on_grid 0 }
}
foreach pitch $y_pitches {
  if {[$die dy] % $pitch} { set on_grid 0 }
}
report outline $on_grid "[um [$die dx]] x [um [$die dy]] um"

# The settings give the outline in um, which floorplan_port.tcl rounds to
# the least common multiple of each list of pitches.
set steps {}
foreach pitches [list $x_pitches $y_pitches] {
  set step [lindex $pitches 0]
  foreach pitch $pitches {
    set multiple $step
    while {$multiple % $pitch} {
      incr multiple $step
    }
    set step $multiple
  }
  lappend steps $step
}
set stated {}
foreach key {PORT_WIDTH_UM PORT_HEIGHT_UM} step $steps {
  set value [dict get $settings $key]
  lappend stated [expr {[string is double -strict $value] ? round($value * $dbu / double($step)) * $step : -1}]
}
lassign $stated stated_width stated_height
report "outline settings" [expr {[$die dx] == $stated_width && [$die dy] == $stated_height}] \
  "[um [$die dx]] x [um [$die dy]] um, settings [dict get $settings PORT_WIDTH_UM] x [dict get $settings PORT_HEIGHT_UM] um"

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# Clock tree, hold repair and routing repair add cells after placement, so
# the utilization window holds only on a routed database. A database with
# every signal net routed is final. One with no routed net, no fill and
# every cell placed is placed. Any other needs CHECK_STAGE.
set connected 0
set routed    0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr connected
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

set fill     0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

if {$connected > 0 && $routed == $connected} {
  set shown final
} elseif {$routed == 0 && $fill == 0 && $unplaced == 0} {
  set shown placed
} else {
  set shown ""
}
set given [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
set found "$routed of $connected nets routed, $fill fill cells"
if {$given ne "" && $given ni $target_stages} {
  set stage ""
  report stage 0 "CHECK_STAGE $given is not one of $target_stages, database shows $found"
} elseif {$shown ne "" && $given ne "" && $given ne $shown && !($given eq "global" && $shown eq "placed")} {
  set stage ""
  report stage 0 "CHECK_STAGE $given, but the database is $shown ($found)"
} elseif {$shown ne "" && $given ne "global"} {
  set stage $shown
  report stage 1 "$stage, from the database ($found)"
} elseif {$given ne ""} {
  set stage $given
  report stage 1 "$stage, from CHECK_STAGE (database shows $found)"
} else {
  set stage ""
  report stage 0 "not told by the database ($found) and CHECK_STAGE is not set"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Every netlist cell counts, tie cells included, and so does every macro.
# Taps, fill and decap are left out, because the flow adds them by rule to
# whatever rows there are.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set left_types    {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                   ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_area   0.0
set macro_area  0.0
set left_area   0.0
set other_types {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in $counted_types} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {$type in $left_types} {
    set left_area [expr {$left_area + $area}]
  } else {
    dict incr other_types $type
  }
}
set core_area   [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set highest_utilization [expr {$target_utilization + $target_tolerance}]
set lowest_utilization  [expr {$target_utilization - $target_tolerance}]

set figure [format "%.2f%% of %.0f um2 core (cells %.0f, macros %.0f um2, taps and fill %.0f um2 left out)" \
  $utilization [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {$macro_area / $dbu / $dbu}] [expr {$left_area / $dbu / $dbu}]]
if {[dict size $other_types]} {
  report utilization 0 "$figure, cells of an uncounted kind: $other_types"
} elseif {$stage eq "final"} {
  report utilization [expr {$utilization >= $lowest_utilization && $utilization <= $highest_utilization}] \
    "$figure, final, target $lowest_utilization to $highest_utilization%"
} elseif {$stage in {global placed}} {
  report utilization [expr {$utilization <= $highest_utilization}] \
    "$figure, placed, target at most $highest_utilization% until routed"
} else {
  report utilization 0 "$figure, not judged without a stage"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
report "sides in settings" [expr {[dict get $settings PORT_NORTH_PINS] eq "in_*" && [dict get $settings PORT_SOUTH_PINS] eq "out_*"}] \
  "north [dict get $settings PORT_NORTH_PINS], south [dict get $settings PORT_SOUTH_PINS]"

set wrong_side  {}
set wrong_layer {}
set north_order {}
set south_order {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {![llength $pins]} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set want west
  dict for {prefix edge} $target_sides {
    if {[string match $prefix* $name]} {
      set want $edge
    }
  }
  if {$side ne $want} {
    lappend wrong_side "$name on $side"
  }
  set layer [[$box getTechLayer] getName]
  set want_layer [dict get $settings [expr {$want eq "west" ? "PORT_SIDE_PIN_LAYER" : "PORT_STREAM_PIN_LAYER"}]]
  if {$layer ne $want_layer || [level $layer] > $highest} {
    lappend wrong_layer "$name on $layer"
  }
  if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
    lappend north_order [list $bit $x]
  }
  if {[regexp {^out_data\[(\d+)\]$} $name -> bit]} {
    lappend south_order [list $bit $x]
  }
}
report "pin sides" [expr {![llength $wrong_side]}] "[llength [$block getBTerms]] pins, [llength $wrong_side] misplaced [lrange $wrong_side 0 3]"
set supply_layers [lsort -unique $supply_layers]
report "supply pins" [expr {$supply_layers eq [lindex $target_layers end]}] "supply pins on $supply_layers, target [lindex $target_layers end]"
report "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 3]"

foreach {name order} [list "in_data order" $north_order "out_data order" $south_order] {
  set sorted [lsort -integer -index 0 $order]
  set in_order [expr {[llength $sorted] > 0}]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i 1] <= [lindex $sorted [expr {$i - 1}] 1]} {
      set in_order 0
    }
  }
  report $name $in_order "[llength $sorted] bits in bit order from west to east"
}

# ----------------------------------------------------------------------------
# Macro orientation and channels
# ----------------------------------------------------------------------------
set allowed [dict get $settings MACRO_ORIENTATIONS]
report "orientations" [expr {[llength $allowed] && [llength [lmap o $allowed {expr {$o in {R0 MY} ? [continue] : $o}}]] == 0}] \
  "settings allow $allowed, plan allows R0 MY"

# A wrapper inside a generate loop, such as g_qram[5].u_qram, counts as
# u_qram5.
proc wrapper_name {name} {
  if {[regexp {(?:^|[./])g_(\w+)\\?\[(\d+)\\?\][./]u_\1[./]u_macro$} $name -> kind index]} {
    return u_$kind$index
  }
  if {[regexp {(?:^|[./])(u_\w+)[./]u_macro$} $name -> wrapper]} {
    return $wrapper
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [wrapper_name [$inst getName]] $inst
  }
}
set wrong_orientation {}
dict for {wrapper want} $target_orientation {
  if {![dict exists $macros $wrapper]} {
    lappend wrong_orientation "$wrapper missing"
  } elseif {[[dict get $macros $wrapper] getOrient] ne $want} {
    lappend wrong_orientation "$wrapper [[dict get $macros $wrapper] getOrient]"
  }
}
report "macro orientation" [expr {![llength $wrong_orientation]}] "[dict size $macros] macros, [llength $wrong_orientation] wrong $wrong_orientation"

# Each mirrored pair faces its pins into one channel whose rows are long
# enough for taps once the halos are taken off.
set halo      [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set min_row   [expr {round($target_min_row * $dbu)}]
set bad_pairs {}
foreach {west east} {u_qram0 u_qram1 u_qram2 u_qram3 u_qram4 u_qram5 u_qram6 u_qram7 u_ring0 u_ring1 u_ring2 u_ring3} {
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    continue
  }
  set channel [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]
  if {$channel < $min_row + 2 * $halo} {
    lappend bad_pairs "$west-$east [um $channel] um"
  }
}
report "macro channels" [expr {![llength $bad_pairs]}] "[llength $bad_pairs] pairs without a channel $bad_pairs"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell inside the row halo of a macro, and a soft blockage along the pin
# edge of every macro for its hold buffers.
set in_halo {}
dict for {wrapper macro} $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend in_halo "[$inst getName] at $wrapper"
    }
  }
}
# Global placement leaves cells off the rows, so halos are judged from
# detailed placement on.
if {$stage eq "global"} {
  puts [format "%-4s %-22s %s" SKIP "halo clear" "not judged after global placement alone, [llength $in_halo] cells overlap a halo before legalization"]
} else {
  report "halo clear" [expr {![llength $in_halo]}] "[llength $in_halo] cells inside a macro halo [lrange $in_halo 0 2]"
}

set missing_strip {}
dict for {wrapper macro} $macros {
  set box     [$macro getBBox]
  set pin_x   [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && ([$area xMin] == $pin_x || [$area xMax] == $pin_x)
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing_strip $wrapper
  }
}
report "pin keep-outs" [expr {![llength $missing_strip]}] "[llength $missing_strip] macros without a strip at their pins $missing_strip"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in[k] through SI and QN to scan_out[k].
report "chains in settings" [expr {[dict get $settings SCAN_CHAINS] == $target_chains}] "[dict get $settings SCAN_CHAINS], target $target_chains"

set scan_flops {}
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
for {set k 0} {$k < $target_chains} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended  0
  while {$net ne "NULL" && !$ended} {
    set next "NULL"
    foreach load [buffered_loads $net] {
      lassign $load kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set flop [$load getInst]
        if {[dict get $scan_flops [$flop getName]]} {
          lappend broken "chain $k loops at [$flop getName]"
          break
        }
        dict set scan_flops [$flop getName] 1
        set next [[$flop findITerm QN] getNet]
        incr length
      }
    }
    if {!$ended} {
      set net $next
    }
  }
  if {!$ended} {
    lappend broken "chain $k does not reach scan_out\[$k\]"
  }
  lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
report "chains traced" [expr {![llength $broken] && $unchained == 0}] "[llength $broken] broken, $unchained scan flops on no chain [lrange $broken 0 2]"

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report "chain balance" [expr {$longest > 0 && $longest - $shortest <= $target_balance * $longest}] \
  "$shortest to $longest flops, within [expr {int($target_balance * 100)}]% allowed"

# Every scan enable reaches the scan_en port through buffers only.
set enables [dict create]
set enable_net [[$block findBTerm scan_en] getNet]
foreach load [buffered_loads $enable_net] {
  lassign $load kind load
  if {$kind eq "pin" && [[$load getMTerm] getName] eq "SE"} {
    dict set enables [[$load getInst] getName] 1
  }
}
report "scan enable" [expr {[dict size $enables] == [dict size $scan_flops]}] "[dict size $enables] of [dict size $scan_flops] SE pins on scan_en"

finish
