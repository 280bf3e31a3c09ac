# ============================================================================
# final_report_pre.tcl  Net names and top supply layers before the views
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Unique net names
# The clock repeaters of cts_post.tcl drive nets of their own instance
# name, which a Verilog reader of the final netlist rejects. Such nets are
# renamed before the netlist is written.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::report "final_report_pre: $renamed nets renamed apart from instances"
