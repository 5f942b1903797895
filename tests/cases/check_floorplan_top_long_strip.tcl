# ============================================================================
# check_floorplan_top_long_strip.tcl : die stretched 12% along the strip
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The die grows east and nothing else moves. Any strip within 8.5 to 9.5
# then ends above 9.5 (8.5 x 1.12 = 9.52), and only the aspect ratio shows
# the fault.
set width [expr {round([$die dx] * 1.12)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "die [$die dx] x [$die dy] stretched to $width x [$die dy]"

write_db $::env(CHECK_DB_OUT)
