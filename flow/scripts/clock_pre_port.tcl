# ============================================================================
# clock_pre_port.tcl : SRAM clock pins off the tree builder
# ============================================================================

# The tree builder would put the 16 SRAMs on a macro tree of their own and
# clock them well ahead of the flops, which costs hold buffers on every SRAM
# input. Their clock pins are taken off the clock net here and hung on the
# register tree after it is built.
set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock wires run on M4 and M5. The platform's clock estimate is an average
# of all layers and overstates their resistance by more than half.
set_wire_rc -clock -layer M5
