# MEKBUDA-CSM top (csm_top): the specification's limits

kind = "block"
kit  = "asap7"

# planned 12,000 cells of its own; the ceiling is twice that
cells = 24000

[limits]
# 3% static drop per rail, shared: 2.5% at the top, 0.5% in a partition
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 0.90422

# core_clk, 36 x 30.72 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.90422
uncertainty_ns = [0.010, 0.030]

# csi_clk, 24 x 30.72 MHz, asynchronous to core_clk
[[timing.clock]]
name           = "csi_clk"
modes          = ["func"]
period_ns      = 1.35634
uncertainty_ns = [0.010, 0.040]

# scan shift on the test clock, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# CSI ingress from the estimator, north edge
[[timing.port]]
name      = "csi_*"
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# scheduler requests, west edge
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# weight egress to the precoder, south edge
[[timing.port]]
name      = "wgt*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# every other port, and every port in scan shift: half the period
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# request to first weight, without contention
[[goal]]
figure = "bench_first_weight_cycles"
max    = 23

# sustained weights on all four lane groups per 1,000 core cycles, at most 8,000
[[goal]]
figure = "bench_weights_per_kcycle"
min    = 7800

# outline fixed at RTL freeze: 688.28 x 114.75 um, about 6:1
[[goal]]
figure = "die_area_um2"
max    = 78981
