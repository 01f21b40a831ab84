# ============================================================================
# csm_part.cfg.tcl : csm_partition floorplan and flow settings
# ============================================================================

set top_module csm_partition

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline at KEPT 12, derived with the top's in csm_top.cfg.tcl
#   cell area at placement      5,194.7 um2 (taps and repair, 191 x 94 trial)
#   core at 46%                11,292.8 um2
#   macros                      3,170.1 um2
#   core with macros           14,462.9 um2
#   height                        100.71 um (block 114.75 less 14.04 of strips)
#   core height                    98.55 um (365 rows)
#   core width                    146.76 um, die 149.04 um rounded up (345 x 0.432)
set die_width          149.04
set die_height         100.71
set core_margin_x        1.08
set core_margin_y        1.08

set utilization_target   0.46
set utilization_range   {0.44 0.48}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instances of each master are dealt to the slots in name order. Every bank
# has its pins on the LEF's left edge, so the west banks are mirrored to face
# the middle.
set macro_plan {
  {fakeram_256x64   west_stack    MY}
  {fakeram_256x64   west_stack    MY}
  {fakeram_256x64   east_stack    R0}
  {fakeram_256x64   east_stack    R0}
  {fakeram7_128x64  north_middle  R0}
}

# Macro origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so the macro pins stay on the router's grid.
set macro_grid_x         0.432
set macro_grid_y         2.16

# Rows are cut this far around every macro. A stack keeps less than twice
# this between its macros, so no short row is left between them.
set macro_halo           1.08

# Band in front of each pin edge, kept at half density for hold buffers
# (about five on each macro input).
set pin_band_width       3.0
set pin_band_density    50

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# edge, span from and to in um, layer, ports in order
set pin_plan [list \
  [list north [expr {0.04 * $die_width}] [expr {0.47 * $die_width}] M5 \
        {rb_valid rb_last rb_data rb_ready st_data}] \
  [list north [expr {0.50 * $die_width}] [expr {0.50 * $die_width}] M5 \
        {core_clk}] \
  [list north [expr {0.53 * $die_width}] [expr {0.96 * $die_width}] M5 \
        {rst_n req_valid req_layer req_subband req_credit st_valid st_op st_addr st_credit}] \
  [list south [expr {0.25 * $die_width}] [expr {0.75 * $die_width}] M5 \
        {wgt_tx wgt_data wgt_credit}] \
  [list west  1.9  5.2 M4 \
        {test_mode scan_en scan_in scan_out}] \
]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer     M6

# layer, width, spacing, pitch, offset
set core_straps {
  {M5  0.12   0.072  2.16   0.30}
  {M6  0.288  0.096  4.32   0.51}
}
set macro_straps {
  {M5  0.12   0.072  2.16   0.30}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density sits this far above the utilization, so the placer spreads
# the logic over the whole core.
set density_margin       0.10
set tap_distance        25.0

# Electrical repair aims this many percent under the slew limit at
# placement and at global route. The partition's nets are short, and its
# only slews at sign-off were on clock nets (r12), so placement keeps the
# limit itself.
set place_slew_margin     0
set route_slew_margin    20

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Inputs whose setup paths are kept out of hold repair and hold swaps
# (flow/hold_guard.tcl), and how far above the input's worst setup slack, in
# ps, a path still counts. wgt_credit's hold is taken inside the partition
# (csm_part.func.sdc), and its first cells feed both the skid counters,
# where hold binds, and the deliver condition into the 64 wgt_data enables,
# where the pin's setup binds, 50 to 70 ps above the partition's worst
# path. Unguarded, repair put its delay in front of the port buffer, and the
# wgt_data paths lost 37 ps of setup at global route (run r26). With the
# port's nets alone guarded, the ECO stage's hold swaps slowed the port
# buffer and the deliver AND gate, and the pin's setup in the view grew by
# 17 ps (run r27). The window of 40 ps covers the paths within the 35 to 45
# ps that the earliest arrival moves.
set hold_guard_ports  {wgt_credit}
set hold_guard_window 40

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# clock, first chain, last chain
set scan_groups {
  {core_clk  0  9}
}
set scan_max_length    600
set sync_pattern       {*u_sync_*}
