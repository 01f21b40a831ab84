# MEKBUDA-CSM partition (csm_part): the specification's limits

kind = "block"
kit  = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% static drop per rail, shared: 0.5% in the partition, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64  = 4.0
macro_mw.fakeram7_128x64 = 2.5

# core_clk, 36 x 30.72 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.90422
uncertainty_ns = [0.010, 0.030]

# scan shift on the test clock, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# outline fixed at RTL freeze: 149.04 x 100.71 um, sized for 46% utilization
[[goal]]
figure = "die_area_um2"
max    = 15010
