# ============================================================================
# core_clock_600ps.sdc  Functional constraints with a core clock too fast
# ============================================================================

source flow/constraints/func.sdc

# Deliberately short period, which the aging slack check must reject
create_clock -name core_clk -period 600 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
