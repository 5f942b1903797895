# ============================================================================
# check_supply.tcl : stops the flow on an unconnected supply
# ============================================================================

set block  [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Supply pins on nets of their kind
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# ----------------------------------------------------------------------------
# Every macro tied to the grid
# ----------------------------------------------------------------------------
# A macro reaches the grid through vias that stand on its own supply bars,
# so each supply net needs at least one via from the macro pin layer inside
# the macro outline.
set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net $supply_nets {
    set pin_layers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            lappend pin_layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    if {![llength $pin_layers]} {
      continue
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] in $pin_layers
            && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      lappend faults "[$inst getName] has no via to [$net getName] on its supply pins"
    } else {
      puts "Supply: [$inst getName] [$net getName] $vias vias"
    }
  }
}

# ----------------------------------------------------------------------------
# Grid connectivity
# ----------------------------------------------------------------------------
foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName] -floorplanning} result]} {
    lappend faults "check_power_grid on [$net getName]: $result"
  }
}

foreach fault $faults {
  puts "Supply: $fault"
}
if {[llength $faults]} {
  utl::error FLW 950 "[llength $faults] supply faults"
}
puts "Supply: every supply pin connected, [llength $supply_nets] grids checked"
