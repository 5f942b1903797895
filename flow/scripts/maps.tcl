# ============================================================================
# maps.tcl : scan and MBIST maps of the assembled design
# ============================================================================

set out_dir $::env(MAP_DIR)
file mkdir $out_dir

foreach variable {MAP_TOP_ODB MAP_PORT_ODB MAP_PORT_CHAINS MAP_TOP_CHAINS} {
  if {![file exists $::env($variable)]} {
    utl::error FLW 970 "$variable $::env($variable) is missing"
  }
}

set top_db  [odb::dbDatabase_create]
set port_db [odb::dbDatabase_create]
odb::read_db $top_db  $::env(MAP_TOP_ODB)
odb::read_db $port_db $::env(MAP_PORT_ODB)
set top  [[$top_db getChip] getBlock]
set port [[$port_db getChip] getBlock]
set dbu  [$top getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Partitions of the strip
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "mtp_port"} {
    if {![regexp {^u_port(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 971 "Partition instance [$inst getName] is not named u_port<n>"
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 972 "[dict size $partitions] partitions in [$top getName], not 8"
}

# ----------------------------------------------------------------------------
# MBIST map
# ----------------------------------------------------------------------------
# Macros in the bit order of the BIST_FAIL register (Pisolite-MTP interface,
# section 7). Each wrapper holds the macro and the collar whose sticky flag
# drives that bit.
set fail_bits {u_qram0 u_qram1 u_qram2 u_qram3 u_qram4 u_qram5 u_qram6 u_qram7
               u_ring0 u_ring1 u_ring2 u_ring3 u_link u_desc u_dtab0 u_dtab1}

set macros {}
foreach inst [$port getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(.*\m(u_\w+))\.u_macro$} [$inst getName] -> wrapper_path wrapper]} {
    utl::error FLW 973 "Macro [$inst getName] is not inside an SRAM wrapper"
  }
  dict set macros $wrapper [list $inst $wrapper_path]
}

set flags {}
foreach inst [$port getInsts] {
  if {[regexp {^(.*)\.u_collar\.bist_fail\$} [$inst getName] -> wrapper_path]} {
    dict set flags $wrapper_path [$inst getName]
  }
}

set map [open $out_dir/mtp_mbist_map.csv w]
puts $map "partition,partition_instance,macro,macro_instance,master,collar_flag,fail_register,fail_bit,x_um,y_um,orientation"
set rows 0
foreach index [lsort -integer [dict keys $partitions]] {
  set partition [dict get $partitions $index]
  set box       [$partition getBBox]
  set mirrored  [expr {[$partition getOrient] eq "MY"}]
  foreach wrapper $fail_bits {
    if {![dict exists $macros $wrapper]} {
      utl::error FLW 974 "No macro for $wrapper in [$port getName]"
    }
    lassign [dict get $macros $wrapper] inst wrapper_path
    if {![dict exists $flags $wrapper_path]} {
      utl::error FLW 975 "No collar fail flag for $wrapper_path in [$port getName]"
    }
    set local [$inst getBBox]
    if {$mirrored} {
      set x [expr {[$box xMax] - [$local xMax]}]
    } else {
      set x [expr {[$box xMin] + [$local xMin]}]
    }
    set y [expr {[$box yMin] + [$local yMin]}]
    puts $map [join [list $index [$partition getName] $wrapper "[$partition getName]/[$inst getName]" \
      [[$inst getMaster] getName] [dict get $flags $wrapper_path] BIST_FAIL [lsearch $fail_bits $wrapper] \
      [um $x] [um $y] [$partition getOrient]] ,]
    incr rows
  }
}
close $map
puts "MBIST map: $rows macros in [dict size $partitions] partitions"

# ----------------------------------------------------------------------------
# Scan map
# ----------------------------------------------------------------------------
# Chain 16p + k of the top runs through chain k of u_port<p>. Chains 128 to
# 135 hold only the top's flops. The order of the flops on each chain is
# the one the flow stitched, listed in the two order files.
proc read_chains {path} {
  set chains {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 3} {
      continue
    }
    dict lappend chains [lindex $line 0] [lindex $line 2]
  }
  close $file
  return $chains
}
set port_chains [read_chains $::env(MAP_PORT_CHAINS)]
set top_chains  [read_chains $::env(MAP_TOP_CHAINS)]
if {[dict size $port_chains] != 16 || [dict size $top_chains] != 8} {
  utl::error FLW 976 "[dict size $port_chains] partition and [dict size $top_chains] top chains, not 16 and 8"
}

set map [open $out_dir/mtp_scan_map.csv w]
puts $map "chain,scan_in,scan_out,level,instance,level_chain,flops,first_flop,last_flop"
foreach index [lsort -integer [dict keys $partitions]] {
  foreach k [lsort -integer [dict keys $port_chains]] {
    set flops [dict get $port_chains $k]
    set chain [expr {16 * $index + $k}]
    puts $map [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" mtp_port u_port$index $k \
      [llength $flops] [lindex $flops 0] [lindex $flops end]] ,]
  }
}
foreach k [lsort -integer [dict keys $top_chains]] {
  set flops [dict get $top_chains $k]
  puts $map [join [list $k "scan_in\[$k\]" "scan_out\[$k\]" mtp_top mtp_top $k \
    [llength $flops] [lindex $flops 0] [lindex $flops end]] ,]
}
close $map
file copy -force $::env(MAP_PORT_CHAINS) $out_dir/mtp_port_scan_order.txt
file copy -force $::env(MAP_TOP_CHAINS)  $out_dir/mtp_top_scan_order.txt
puts "Scan map: [expr {8 * [dict size $port_chains] + [dict size $top_chains]}] chains"
