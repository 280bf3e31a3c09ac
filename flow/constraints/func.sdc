# ============================================================================
# func.sdc  Functional-mode constraints of the PCU
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode, scan enable low for the whole of functional operation
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # The implementation flow leaves scan enable free, so that hold repair also
  # covers the shift paths, and times it from its pin with the scan inputs'
  # budget below, through its buffer tree to every scan enable. That is
  # tighter than shift mode (shift.sdc), where sign-off times it. Into the
  # ring domain it would take the functional crossings' bound, which does not
  # apply: it switches only in a scan test, with both clocks the tester's and
  # in phase, and shift mode times it there.
  set_false_path -from [get_ports scan_enable] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing model for the top is written without drivers, which it would
# otherwise count into every arc.
if {![info exists ::env(VIEW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# PHV link
set phv_inputs [get_ports {phv_data[*] phv_program[*] phv_valid}]
set_input_delay  {*}$core_outside -max 400 $phv_inputs
set_input_delay  {*}$core_outside -min 0   $phv_inputs
set_output_delay {*}$core_outside -max 450 [get_ports phv_ready]
set_output_delay {*}$core_outside -min 0   [get_ports phv_ready]

# Match engine outputs
set_output_delay {*}$core_outside -max 450 [get_ports out_*]
set_output_delay {*}$core_outside -min 0   [get_ports out_*]

# Scan
# Every chain is taken against core_clk. A chain that starts or ends in the
# ring domain is then a port-to-register path between the clocks, timed at
# the clocks' common edges.
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set_input_delay  {*}$core_outside -max 400 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Ports, ring_clk
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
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

# The two clocks are asynchronous. Every path between them ends on a
# synchronizer or on data held stable until a synchronized toggle is seen,
# so each is bounded in delay and carries no hold check. The bounds name the
# clocks rather than the registers, so that they survive the scan swap.

# Ring to core, into synchronizers and held command data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring, into synchronizers and held result data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
