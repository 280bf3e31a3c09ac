# ============================================================================
# final_report_pre.tcl  Net names and top supply layers before the views
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Unique net names (net_names.tcl), before the netlist and the parasitics
# are written
source [file join [file dirname [info script]] net_names.tcl]
utl::report "final_report_pre: [pcu_unique_net_names] nets renamed apart from instances"
