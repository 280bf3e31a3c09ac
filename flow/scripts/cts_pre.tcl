# ============================================================================
# cts_pre.tcl  Clock wires and memory clock pins before the tree
# ============================================================================

# The tree runs on M6 and M7, where the platform's clock estimate of about
# 51 ohm/um is four times too high and spaces the buffers too closely.
set_wire_rc -clock -layer M6

# Memory clock pins
# The tree builder gives macros a tree of their own and clocks them well
# before the read registers. Each memory clock pin is taken off here and
# gets its own leaf buffer after the tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::memory_clock_pins [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::report "cts_pre: [llength $::memory_clock_pins] memory clock pins taken off the tree"
