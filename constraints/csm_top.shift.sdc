# ============================================================================
# csm_top.shift.sdc : top constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# Shift mode: u_core_clock_mux and u_csi_clock_mux pass scan_clk, the reset
# synchronizers are bypassed, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while shifting. The scan flops take
# only their scan input then, and the reset synchronizers are on no chain.
set_case_analysis 1 [get_ports {core_rst_n csi_rst_n}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The crossing buffers have a typical view only, so they carry 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# core_clk and csi_clk reach only the idle inputs of the clock muxes here.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Every port gets half the shift period.
set_input_delay  {*}$scan -max 5000 $inputs
set_input_delay  {*}$scan -min 0    $inputs
set_output_delay {*}$scan -max 5000 $outputs
set_output_delay {*}$scan -min 0    $outputs
