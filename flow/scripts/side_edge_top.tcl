# ============================================================================
# side_edge_top.tcl : registers that alone serve one partition pin
# ============================================================================

proc flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The one other pin on the net of iterm, or "" if there are more
proc single_other {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  return [expr {[llength $others] == 1 ? [lindex $others 0] : ""}]
}

# The register that alone drives or alone samples a partition pin, and the
# inverter that synthesis put after its QN if there is one. The register
# comes first.
proc partner {iterm} {
  set other [single_other $iterm]
  if {$other eq ""} {
    return {}
  }
  set inst [$other getInst]
  set pin  [[$other getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    return [expr {[flop $inst] && $pin eq "D" ? [list $inst] : {}}]
  }
  if {[flop $inst]} {
    return [expr {$pin in {Q QN} ? [list $inst] : {}}]
  }
  if {![regexp {^INV} [[$inst getMaster] getName]]} {
    return {}
  }
  set source [single_other [$inst findITerm A]]
  if {$source eq "" || ![flop [$source getInst]] || [[$source getMTerm] getName] ni {Q QN}} {
    return {}
  }
  return [list [$source getInst] $inst]
}

# Side-edge pins of a partition: neither stream, clock nor scan
proc side_edge_pins {partition} {
  set pins {}
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(in_|out_|clk$|scan_)} $name] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}
