# ============================================================================
# csm_top.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 904.22  [get_ports core_clk]
create_clock -name csi_clk  -period 1356.34 [get_ports csi_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks csi_clk]
set_clock_uncertainty -hold  10 [get_clocks csi_clk]

# Functional mode: u_core_clock_mux and u_csi_clock_mux pass core_clk and
# csi_clk, the reset synchronizers are in use, and scan is held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set csi  [at_mean_arrival csi_clk]

# ----------------------------------------------------------------------------
# CSI ingress (csi_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$csi -max 540 [get_ports {csi_valid csi_data[*]}]
set_input_delay  {*}$csi -min 0   [get_ports {csi_valid csi_data[*]}]
set_output_delay {*}$csi -max 540 [get_ports csi_ready]
set_output_delay {*}$csi -min 0   [get_ports csi_ready]

# ----------------------------------------------------------------------------
# Scheduler requests (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 450 [get_ports {req_valid req_layer[*] req_subband[*]}]
set_input_delay  {*}$core -min 0   [get_ports {req_valid req_layer[*] req_subband[*]}]
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0   [get_ports req_ready]

# ----------------------------------------------------------------------------
# Weight egress (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 360 [get_ports wgt*_credit]
set_input_delay  {*}$core -min 0   [get_ports wgt*_credit]
set_output_delay {*}$core -max 360 [get_ports {wgt*_tx wgt*_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {wgt*_tx wgt*_data[*]}]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# scan_clk reaches only the idle inputs of the clock muxes in this mode.
set test_in [get_ports {test_mode scan_en scan_clk}]

set_input_delay {*}$core -max 452.11 $test_in
set_input_delay {*}$core -min 0      $test_in

# Chains 0 to 45 run through core_clk flops and chains 46 and 47 through
# csi_clk flops, so each chain's ports count from its own clock and no scan
# path crosses between the clocks.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 46} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set csi_scan_in   [get_ports {scan_in[46] scan_in[47]}]
set csi_scan_out  [get_ports {scan_out[46] scan_out[47]}]

set_input_delay  {*}$core -max 452.11 $core_scan_in
set_input_delay  {*}$core -min 0      $core_scan_in
set_output_delay {*}$core -max 452.11 $core_scan_out
set_output_delay {*}$core -min 0      $core_scan_out

set_input_delay  {*}$csi  -max 678.17 $csi_scan_in
set_input_delay  {*}$csi  -min 0      $csi_scan_in
set_output_delay {*}$csi  -max 678.17 $csi_scan_out
set_output_delay {*}$csi  -min 0      $csi_scan_out

# This mode holds scan_en low, so scan_in reaches only scan-data pins that the
# flops do not select, and its setup is cut. The shift mode times it. Hold
# stays, which costs nothing and keeps the first flop of each chain
# constrained.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_out follows the last flop of a chain, which matters only while
# shifting, so its setup is cut as well. The shift mode times it.
set_false_path -setup -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n and csi_rst_n are asynchronous and reach only the reset
# synchronizers, which assert at once and release after two flops. They get
# no input delay, since a budget from the registers' mean clock arrival
# (about 445 ps at SS) would leave nothing of the bound. The bound from the
# pins replaces the recovery check against a clock that the reset does not
# follow, and hold is not checked for the same reason.
set_max_delay 904.22 -ignore_clock_latency -from [get_ports {core_rst_n csi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n csi_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and csi_clk
# ----------------------------------------------------------------------------

# csi_clk to core_clk: the buffer ownership toggles and the csi reset cross
# through two-flop synchronizers, and buffer data is read only after the
# toggle has been seen. The bound keeps the skew between bits of a crossing
# under one core_clk period, and hold is not checked between asynchronous
# clocks.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks csi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks csi_clk] -to [get_clocks core_clk]

# core_clk to csi_clk: the returned toggles and the core reset, through
# two-flop synchronizers as above.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csi_clk]
