# ============================================================================
# pins_port.tcl : partition pins by edge, in bit order
# ============================================================================

set block [ord::get_db_block]

proc place_edge {side layer_name names} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die   [$block getDieArea]
  set grid  [$block findTrackGrid $layer]

  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin count pitch
    set low  [$die xMin]
    set high [$die xMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
    set low  [$die yMin]
    set high [$die yMax]
  }

  # Pins are spread evenly on whole tracks, 2 um clear of the corners.
  set margin      [expr {2 * $dbu}]
  set first_track [expr {int(ceil(($low + $margin - $origin) / double($pitch)))}]
  set last_track  [expr {int(floor(($high - $margin - $origin) / double($pitch)))}]
  set tracks      [expr {$last_track - $first_track}]
  set step        [expr {$tracks / max(1, [llength $names] - 1)}]
  if {$step < 2} {
    utl::error FLW 920 "[llength $names] pins do not fit on the $side edge"
  }
  set start [expr {$first_track + ($tracks - $step * ([llength $names] - 1)) / 2}]

  # A pin is as long as the minimum area asks, and at least two pitches.
  set width  [$layer getWidth]
  set length [expr {max(2 * $pitch, int(ceil([$layer getArea] * $dbu * $dbu / $width / $pitch)) * $pitch)}]

  set index 0
  foreach name $names {
    set track [expr {$origin + ($start + $index * $step) * $pitch}]
    switch $side {
      north { set location [list $track [$die yMax]]; set size [list $width $length] }
      south { set location [list $track [$die yMin]]; set size [list $width $length] }
      west  { set location [list [$die xMin] $track]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [lmap value $location {expr {$value / double($dbu)}}] \
      -pin_size [lmap value $size {expr {$value / double($dbu)}}] \
      -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge, %s, every %d tracks" [llength $names] $side $layer_name $step]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# Stream pins go on M3, because the M5 straps of the grid reach the north
# and south edges. The west edge faces the centre of the strip in both
# orientations at the top.
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]

set north [lsearch -all -inline $names $::env(PORT_NORTH_PINS)]
set south [lsearch -all -inline $names $::env(PORT_SOUTH_PINS)]

# West edge from north to south. The clock pin lands near the middle of the
# edge, between the configuration bus and the test and acknowledge pins.
set scan_pairs {}
foreach name [lsearch -all -inline $names {scan_in*}] {
  lappend scan_pairs $name [string map {scan_in scan_out} $name]
}
set west [concat \
  [lsearch -all -inline $names cfg_*] \
  clk rst_n test_mode test_bist scan_en \
  [lsearch -all -inline $names bist_*] \
  [lsearch -all -inline $names ack_*] \
  $scan_pairs]

set placed [concat $north $south $west]
foreach name $names {
  if {$name ni $placed} {
    utl::error FLW 921 "Port $name has no edge"
  }
}

# West pins run north to south, so the track order is reversed there.
place_edge north $::env(PORT_STREAM_PIN_LAYER) $north
place_edge south $::env(PORT_STREAM_PIN_LAYER) $south
place_edge west  $::env(PORT_SIDE_PIN_LAYER)   [lreverse $west]
