# Clock tree preparation

# Clock wires
# Trunks are routed on M5 and above, and the tree is built with M5's values (19 ohm/um against the
# platform's 51 for clock wires).
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them up to 160 ps ahead
# of the flops. Their clock pins are taken off the clock here and hung on the register tree once it
# is built (scripts/repair_after_cts.tcl).
set ::macro_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram7_* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  dict set ::macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Took [dict size $::macro_clock_nets] macro clock pins off the clock before the tree"
