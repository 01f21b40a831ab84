# ============================================================================
# csm_part.func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 904.22 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# Functional mode: scan and test logic are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have typical views only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

# Timing views for the top are written without drivers, which
# write_timing_model would otherwise add to every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Spine (north edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set spine_in  [get_ports {rst_n req_valid req_layer[*] req_subband[*] st_valid st_op[*] st_addr[*] st_data[*] rb_valid rb_last rb_data[*]}]
set spine_out [get_ports {req_credit st_credit rb_ready}]

# The spine station at the midpoint launches these, rst_n included. Its
# clock-to-output and up to 330 um of buffered wire (about 150 ps at SS) take
# about 250 ps. Half the period, as at the top's request ports, leaves about
# 200 ps for the station's placement and the derates.
set_input_delay {*}$core -max 450 $spine_in
set_input_delay {*}$core -min 0   $spine_in

# The credits and rb_ready cross the same hop back and meet the station's
# setup there, so they get the same half period.
set_output_delay {*}$core -max 450 $spine_out
set_output_delay {*}$core -min 0   $spine_out

# ----------------------------------------------------------------------------
# Weight egress (south edge)
# ----------------------------------------------------------------------------

# The top gives the precoder 360 ps outside its south pins. The partition's
# ports lie about 4 um from the south strip, whose port buffers and wire add
# about 60 ps.
set_output_delay {*}$core -max 420 [get_ports {wgt_tx wgt_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {wgt_tx wgt_data[*]}]

# wgt_credit comes in through the same strip, straight from a top input port.
# Its hold is taken here, from 45 ps before the mean arrival. In the top's
# shift mode the scan clock reaches the partitions' registers about 30 ps
# after the register that the top's ports count from (FF), and flat timing
# counts from a register some 16 ps earlier again. Whatever hold this view
# asks of the pin, the top pays with buffers on the one net into it, which
# also carries the credit's setup path into the 64 wgt_data enables (run r25:
# 7 buffers, 126 ps at SS, setup -10.8 ps). Here the paths that hold binds,
# into the skid counters and a few wgt_data registers, have 90 to 270 ps of
# setup slack at SS, and repair pads those branches alone, since the
# credit's setup paths are kept out of hold repair (hold_guard_ports in
# csm_part.cfg.tcl).
set_input_delay {*}$core -max 420 [get_ports wgt_credit]
set_input_delay {*}$core -min -45 [get_ports wgt_credit]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

set test_in  [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 452.11 $test_in
set_input_delay  {*}$core -min 0      $test_in
set_output_delay {*}$core -max 452.11 $test_out
set_output_delay {*}$core -min 0      $test_out

# This mode holds scan_en low, so scan_in reaches only scan-data pins that the
# flops do not select, and its setup is cut. The shift mode times it. Hold
# stays, which costs nothing and keeps the first flop of each chain
# constrained.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_out follows the last flop of a chain, which matters only while
# shifting, so its setup is cut as well. The shift mode times it.
set_false_path -setup -to [get_ports {scan_out[*]}]
