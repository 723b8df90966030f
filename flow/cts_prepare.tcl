# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked far ahead of the registers.
# Their clock pins leave the net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach macro [find_macros] {
  set iterm [$macro findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "cts_prepare: [$macro getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$macro getName] [$net getName]]
  $iterm disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
