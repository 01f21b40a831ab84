# ============================================================================
# csm_top.cfg.tcl : csm_top floorplan and flow settings
# ============================================================================

set top_module csm_top

set partition_settings [interp create]
$partition_settings eval [list source [file join [file dirname [info script]] csm_part.cfg.tcl]]

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

set block_dir   [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}] csm_part]
set block_lefs  [list $block_dir/csm_partition.lef]
foreach corner {SS FF TT} {
  set block_libs($corner) [list $block_dir/csm_partition_$corner.lib]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Block outline at KEPT 12, 6:1
#   partition core with macros   14,462.9 um2 at 46% (csm_part.cfg.tcl)
#   top cells at placement        2,745.5 um2 (taps left out, 843 x 108 trial)
#   west end core at 50%          5,491.0 um2
#   crossing buffers                561.8 um2
#   west end core                 6,052.8 um2
#   strips                           9.72 um spine, 4.32 um egress, 14.04 um
#   6 H = 6052.8 / (H - 1.08) + 4 (14462.9 / (H - 16.16) + 2.16) + 3 x 12 + 1.08
#   H                              114.53 um, 114.75 rounded up (425 rows)
#   W = 6 H                        688.50 um, 688.28 to close on u_part3
#   west end                        56.59 um, partitions packed east
set die_height         114.75
set outline_width      [expr {6 * $die_height}]
set channel_width       12.0
set south_strip          4.0
set core_margin_x        0.54
set core_margin_y        0.54

set partition_width     [$partition_settings eval set die_width]
set partition_height    [$partition_settings eval set die_height]

set macro_grid_x         0.432
set macro_grid_y         2.16

proc snap_down {value grid} { expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0} }
proc snap_up {value grid} { expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0} }

# Partitions are packed from the east edge of the core with channels of at
# most 12 um, and the west end takes what is left. The east edge then closes
# on u_part3, because the grid cannot strap a sliver of core beside it.
set partition_y [snap_up $south_strip $macro_grid_y]
set partition_x [list [snap_down [expr {$outline_width - $core_margin_x - $partition_width}] $macro_grid_x]]
for {set g 1} {$g < 4} {incr g} {
  set x [snap_up [expr {[lindex $partition_x 0] - $channel_width - $partition_width}] $macro_grid_x]
  set partition_x [linsert $partition_x 0 $x]
}
set west_width [lindex $partition_x 0]
set die_width  [expr {round(([lindex $partition_x end] + $partition_width + $core_margin_x) * 1000) / 1000.0}]

set utilization_target  {}
set utilization_range   {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The crossing buffers (fakeregfile_128x64, 8.36 x 33.6 um) stand in the
# north-west corner under the ingress pins, pins facing each other across a
# channel that holds the buffer logic.
set buffer_y [snap_down [expr {$die_height - $core_margin_y - 33.6}] $macro_grid_y]
set buffer0_x [snap_up $core_margin_x $macro_grid_x]
set buffer1_x [snap_up [expr {$buffer0_x + 8.36 + 12.0}] $macro_grid_x]

set macro_plan [list \
  [list fakeregfile_128x64 [list at $buffer0_x $buffer_y] MY] \
  [list fakeregfile_128x64 [list at $buffer1_x $buffer_y] R0] \
]
for {set g 0} {$g < 4} {incr g} {
  lappend macro_plan [list csm_partition [list at [lindex $partition_x $g] $partition_y] R0]
}

set macro_halo           0.54

# Rows stop this far from the macros' west and east sides. At 0.54 um the
# repair buffers that legalization put 0.6 and 1.3 um west of u_part1 left
# two spacing markers to its obstruction on nets running up its edge (r10
# detailed route); moved 2 um further off, the same nets routed clean.
set macro_halo_x         2.16
set pin_band_width       3.0
set pin_band_density    50

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The egress pins of each partition line up with those of the top, so their
# spans use the same fractions.
set pin_plan [list \
  [list north 1.0 42.0 M5 {csi_clk csi_valid csi_ready csi_data}] \
  [list north [expr {$die_width / 2}] [expr {$die_width / 2}] M5 {core_clk}] \
  [list west 2.0 [expr {$die_height - 2.0}] M4 \
        {req_valid req_ready req_layer req_subband core_rst_n csi_rst_n test_mode scan_en scan_clk scan_in scan_out}] \
]
for {set g 0} {$g < 4} {incr g} {
  set x [lindex $partition_x $g]
  lappend pin_plan [list south [expr {$x + 0.25 * $partition_width}] [expr {$x + 0.75 * $partition_width}] M5 \
        [list wgt${g}_tx wgt${g}_data wgt${g}_credit]]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer     M9

# layer, width, spacing, pitch, offset. M8 and M9 carry no signals, and the
# bumps' current spreads through them 25 um each way, so their straps fill
# 80% of each layer at the kit's widest strap (2 um): with 1.6 um straps at
# a 10 um pitch the drop read 3.2% (VDD) and 4.3% (VSS) of the supply (r08
# layout, bump footprints as feed points).
set core_straps {
  {M5  0.12   0.072  2.16   0.30}
  {M6  0.288  0.096  4.32   0.51}
  {M7  0.544  0.48   10.8   1.00}
  {M8  2.0    0.5    5.0    1.00}
  {M9  2.0    0.5    5.0    1.00}
}
set macro_straps {
  {M5  0.12   0.072  2.16   0.30}
}
set block_straps {
  {M7  0.544  0.48   10.8   1.00}
}

# The SoC feeds each rail from a 50 um bump array. The two arrays are offset
# by half a pitch in x, and each bump feeds the M9 straps under it.
set bump_pitch          50.0
set bump_size           16.0
set bump_origin(VDD)    {25.0 29.0}
set bump_origin(VSS)    {50.0 29.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The strips and channels make the free area six times the logic. A fixed
# density packs the top logic into the west end, and the keep-outs below stop
# it spilling east along the strips during global placement. At 0.60 the
# logic left the placer almost no filler area once it had grown by 4.8%
# (2,844 to 2,982 um2 synthesized), and global placement diverged, as it did
# at 0.63; 0.66 converged (run r25).
set place_density        0.66
set tap_distance        25.0

# Electrical repair aims this many percent under the slew limit at
# placement, where the long nets get their repeaters, and at global route.
# Aimed 20% under at global route alone, 13 far pins of repeated nets still
# read up to 187.0 ps at sign-off against 150 (r12), so up to 1.56 times
# their estimate: 40% under puts that at 140 ps.
set place_slew_margin    40
set route_slew_margin    40

# The route stage times the clock nets with the tree stage's estimate, not
# the global routes' layer values, which read them 29 to 36 ps late (record
# r17; flow/route.tcl, clock parasitics). The partition keeps the layer
# values, with which it has signed off since record r14.
set route_clock_estimate placement

# Timing-driven global placement sizes and buffers only virtually here. The
# buffers it would keep on the long spine and egress nets find no room inside
# the keep-outs, and the placer then diverges. repair_design buffers those
# nets once the keep-outs are gone.
set keep_resize_below_overflow 0.0

# Tie cells stand this far from their load, one for each load. The tied-off
# readback inputs of partitions 1 to 3 and the crossing buffers' write masks
# shared two tie cells (r08 sign-off: slews up to 5.2 ns).
set tie_separation 1.0

# test_mode runs from the west edge to all four partitions and both clock
# multiplexers. The functional mode holds it low, so it is freed, with its
# value here, for the electrical repair (r08 sign-off: 0.8 ns edges at the
# partitions).
set repair_free_inputs {test_mode 0}

set spine_top          [expr {$partition_y + $partition_height}]
set spine_floor        [expr {$spine_top + 0.54}]
set core_east          [expr {$die_width - $core_margin_x}]
set core_north         [expr {$die_height - $core_margin_y}]

# Spine station in the spine strip at the midpoint, next to core_clk. Its
# flops are set down in this box and held through global placement, because
# the dispatcher at the west end pulls on them as hard as the partitions do.
# The flops (70 um2) fill about 40% of the box and their own gates the rest.
set station_box        [list [expr {$die_width / 2 - 10.0}] $spine_floor [expr {$die_width / 2 + 10.0}] $core_north]

# box, flops by name, nets whose driving gates join them
set held_groups [list \
  [list $station_box {u_spine_stage.*} {}] \
]

# Each lane group's weight-port mask register is set down in the egress
# strip's opening at a tx port, and held through global placement: its only
# load is the gate on that port, but it is reset from the west end, which
# otherwise pulls it there (r08 placement: wgt3_tx -56.4 ps at SS over 510 um
# of wire from the west end). Register 3 stands at port 2, 161 um from its
# own: at port 3 the nearest tree net in the arrival window lay 230 um away,
# and its clock came 154 ps after the mean (r08 clock tree). Register 1
# stands at port 2 too, 161 um from its own: at port 1 its link crosses
# u_part1 from the spine, 146 um without room for a repeater, and the only
# tap under the 90 ps link-slew limit came 118 ps after the mean (r11's first
# clock tree); r10's link there reached 213 ps of slew at sign-off. Held at
# port 0 instead, it made global placement diverge (GPL-0305 after 3,850
# iterations, r11).
set mask_register_port {0 2 2 2}
for {set g 0} {$g < 4} {incr g} {
  set port [lindex $mask_register_port $g]
  set tx [expr {[lindex $partition_x $port] + 0.25 * $partition_width}]
  lappend held_groups [list [list [expr {$tx - 2.0}] $core_margin_y [expr {$tx + 4.0}] $partition_y] \
        [list [format {tx_enable?\[%d?\]*} $g]] {}]
}

# Keep-outs for global placement only, so that nothing but the held cells
# and the gates on the wgt tx ports leaves the west end: the spine strip
# outside the boxes, the channels, and the egress strip but for 6 um at each
# tx port.
set placement_keepouts {}
set from $west_width
foreach box [list $station_box] {
  lappend placement_keepouts [list $from $spine_top [lindex $box 0] $core_north]
  set from [lindex $box 2]
}
lappend placement_keepouts [list $from $spine_top $core_east $core_north]

set from $west_width
for {set g 0} {$g < 4} {incr g} {
  set x [lindex $partition_x $g]
  set tx [expr {$x + 0.25 * $partition_width}]
  lappend placement_keepouts [list $from $core_margin_y [expr {$tx - 2.0}] $partition_y]
  set from [expr {$tx + 4.0}]
  if {$g < 3} {
    lappend placement_keepouts [list [expr {$x + $partition_width}] $partition_y [lindex $partition_x [expr {$g + 1}]] $spine_top]
  }
}
lappend placement_keepouts [list $from $core_margin_y $core_east $partition_y]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's clock nets route on M5 to M7, so that every horizontal clock wire
# is on M6 and the tree stage can estimate it with M6's value. On M4 to M7
# the router put part of one partition trunk on M4 and the others on M6
# (record r15).
set ::clock_layers(csm_top) {M5 M7}

# Loads of the core clock net within this distance in x of the clock root
# (the spine station) keep a tap of their own. All others hang on the west
# trunk.
set register_trunk [list core_clock 60.0]

# The weight-port mask registers stand alone beside their ports, and are hung
# on the balanced tree like the SRAMs, each through a tap of its own. So is
# the partitions' reset register in the spine strip, which the tree builder
# put on a short branch 95 ps before the mean (r09 clock tree).
set tapped_registers [list {tx_enable*} {u_dispatch.part_rst_n*}]

# Their taps aim this far past the tree's mean at SS, in ps. Without the
# link repeater, the links slowed after routing and sign-off read the mask
# register of wgt2_tx 55 to 78 ps early (r09); with it and an offset of
# 45 ps, tx_enable[1] came 102 ps late at SS (r10, limit 45.2 ps), so the
# taps aim at the mean.
set port_tap_registers [list {tx_enable*}]
set port_tap_offset    0.0

# In shift mode scan_clk passes both clock multiplexers, and the tree builds
# delay in front of the earlier one's scan input.
set scan_clock_port scan_clk


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 39 run through the partitions, ten to each.
set scan_groups {
  {core_clk  40  45}
  {csi_clk   46  47}
}
set scan_block_chains   10
set scan_max_length    600
set sync_pattern       {*u_sync_*}
