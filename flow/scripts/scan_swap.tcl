# ============================================================================
# scan_swap.tcl : every flop swapped to its scan twin
# ============================================================================

# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold voltage. Both have only QN, so the functional
# netlist keeps its polarity. The scan input stays open until scan_stitch.tcl.
set db         [ord::get_db]
set block      [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

if {$enable_net eq "NULL"} {
  utl::error FLW 910 "scan_en drives nothing, so the scan enable has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    utl::error FLW 911 "[$inst getName] is a $master, which has no scan twin"
  }

  set name [$inst getName]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $enable_net

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH, SE on scan_en"
