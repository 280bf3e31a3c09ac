# ============================================================================
# shift.sdc  Scan-shift constraints of the PCU
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# OpenSTA keeps one set of derates for a whole session. The flow loads the
# slow and fast corners together and takes the slow corner's values, which
# leaves fast-corner hold a little pessimistic.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# On-chip variation, with end-of-life aging on late cells at SS
set cell_late  [expr {$role eq "slow" ? 1.09 : 1.05}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Configuration memories
# The macro ships a typical view only, so it takes 10% each way and the
# aging on top at SS.
set macro_late [expr {$role eq "slow" ? 1.14 : 1.10}]
set_timing_derate -early -cell_delay 0.90        [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay $macro_late [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

set_max_transition 80              [current_design]
set_max_transition -clock_path 50  [all_clocks]

# ----------------------------------------------------------------------------
# Ports, core_clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# A scan test switches scan_enable between shift and capture, so it is timed
# from its pin like the other inputs, through its buffer tree to the scan
# enables of the flip-flops and clock gates, and the mode times capture
# paths at the tester's clock as well as shift paths.
set core_inputs [get_ports {phv_data[*] phv_program[*] phv_valid scan_in[*] scan_enable}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {phv_ready out_* scan_out[*]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports, ring_clk
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and enter through synchronizers in
# each domain, so their paths carry no hold check and only a bound on delay.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The functional crossings keep their bound in shift. A lockup latch is
# clocked by the domain that launches into it, so a chain that passes from
# one clock to the other is bounded here too and takes its hold margin from
# the latch's half cycle.
set core_registers [all_registers -clock core_clk]
set ring_registers [all_registers -clock ring_clk]

# Ring to core, into synchronizers and held command data
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers

# Core to ring, into synchronizers and held result data
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
