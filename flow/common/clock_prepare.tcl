# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated as M5 and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAM and register file clock pins a macro tree of their own, clocked well ahead
# of the registers. They leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::veq_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend ::veq_macro_clock_pins $iterm }
}
foreach iterm $::veq_macro_clock_pins {
  $iterm disconnect
}
puts "Macro clock pins taken off [$clock_net getName]: [llength $::veq_macro_clock_pins]"
