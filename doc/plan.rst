.. ============================================================================
.. plan.rst : MEKBUDA-CSM plan with floorplan and clocking
.. ============================================================================

==================
MEKBUDA-CSM plan
==================

1 Design
========

MEKBUDA-CSM is the compressed channel-state memory of one 64T64R sector of the
baseband SoC. It takes candidate beams from the channel estimator, keeps the
strongest of each subband-layer as 20-bit polar entries, and on a scheduler
request expands one subband-layer into 64 complex 12-bit weights for the
precoder. Its ports, packets, registers and reset behavior are given in the
MEKBUDA-CSM interface specification, which this plan does not repeat. The
block is built on the ASAP7 kit with the project's Yosys and OpenROAD flow.

The block has two levels, listed in the table below. The partition is
hardened once and placed four times. Cells are counted as placed, after
placement and its repair, without tap, tie, fill and decap cells. The
specification's estimate is given beside the measured count of run r14.

=========  ==============  ============  ==============  =========  ==================================
Level      Module          Instances     Estimate        Placed     SRAM macros (wrapper)
                                         (cells)         (r14)
=========  ==============  ============  ==============  =========  ==================================
csm_part   csm_partition   u_part0 to    26,000          36,207     4 fakeram_256x64 (csm_ram_256x64),
                           u_part3                                  1 fakeram7_128x64 (csm_ram_128x64)
csm_top    csm_top         1             12,000 own      22,954     2 fakeregfile_128x64
                                                                    (csm_ram_2c_128x64)
block                                    116,000         167,782    22
=========  ==============  ============  ==============  =========  ==================================

The sizing parameter KEPT (kept entries per subband-layer, and so the number
of phase-rotator lanes and coefficient slots) was planned at 16 and may lie
between 12 and 20. It was fixed at 12, the smallest allowed, after the first
synthesis and placement, and the partition is still 39% above the estimate.
The difference lies in how ASAP7 maps the datapath. Of the partition's
35,940 cells after synthesis (run r13), 5,341 are scan flops, 4,764 are
XOR and XNOR gates and 1,040 are majority gates of the lanes' adders and
multipliers, and 4,858 are buffers and inverters that the mapper adds for
delay. The estimate counted about 21,000 cells beside the flops. The top's
own count is 22,954 against 12,000, because its long spine and egress nets
take repeaters every few tens of microns (7,349 buffers as placed in r14,
with repair aimed 40% under the slew limit). The vector rate does not depend
on KEPT.

2 Units
=======

Candidate sets enter the top in the csi_clk domain, where the ingress checks
the framing and computes each candidate's power and the set's maximum while it
writes the set into a crossing buffer. The core side selects, converts,
quantizes and packs the kept entries and stores them in the partition that
owns the user-layer. Requests travel down the spine to the same partition,
which reads the entries back, expands them in its lanes and sends the weights
south on its lane group. The units are listed in the table below.

==================  =====  ======  ==================================================
Unit                Level  Clock   Function
==================  =====  ======  ==================================================
csm_ingress         top    csi     framing, power and maximum, buffer write side
csm_cdc_buffer      top    both    two crossing buffers used ping-pong, ownership
csm_select          top    core    insertion sort of the kept candidates
csm_polar           top    core    pipelined CORDIC
csm_quant           top    core    20-bit entry
csm_packer          top    core    variable-length packing, directory words,
                                   96-entry report cap
csm_dispatch        top    core    request and store routing, partition credits
csm_spine_stage     top    core    spine station at the midpoint
csm_config          top    core    registers, readback packets
csm_request         part   core    request queue, ready flags, directory and bank
                                   reads
csm_store           part   core    store queue, bank and directory writes
csm_unpack          part   core    row window, shifter, crossbar into slots
csm_lane            part   core    phase add, phasor table, amplitude scale
                                   (KEPT instances)
csm_adder_tree      part   core    sum, round and saturate (one per polarization)
csm_egress          part   core    weight packets, credit, readback merge
==================  =====  ======  ==================================================

The hardest units are the unpacker and crossbar, the lanes and the adder
trees. They fan a 256-bit bank read out to KEPT lanes and converge again onto
two trees, inside a partition whose height the neighboring blocks set.

SRAMs, clock gates, clock multiplexers and synchronizers stand behind
wrappers, which are listed in the table below.

==================  =========================================================
Wrapper             Contents
==================  =========================================================
csm_ram_256x64      bank, fakeram_256x64
csm_ram_128x64      directory, fakeram7_128x64
csm_ram_2c_128x64   crossing buffer, two-clock fakeregfile_128x64
csm_clock_gate      ICG cell with scan_en on the test enable
csm_clock_mux       scan_clk or the functional clock at each clock root
csm_sync            two-flop synchronizer without reset
csm_reset_sync      reset synchronizer, asynchronous assertion
==================  =========================================================

3 Clocks and modes
==================

3.1 Clocks
----------

The clocks are listed in the table below. core_clk and csi_clk are derived
from the 30.72 MHz sample reference and are asynchronous to each other.

==========  =============  ==========  ================  ==========  ==========
Clock       Frequency      Period      Source            Setup       Hold
                                                         uncert.     uncert.
==========  =============  ==========  ================  ==========  ==========
core_clk    1,105.92 MHz   0.90422 ns  36 x 30.72 MHz    30 ps       10 ps
csi_clk     737.28 MHz     1.35634 ns  24 x 30.72 MHz    40 ps       10 ps
scan_clk    100 MHz        10 ns       tester            40 ps       10 ps
==========  =============  ==========  ================  ==========  ==========

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% OCV on
cells and nets. The SRAM views are typical only, so the SRAM instances carry a
10% derate and the timing figures that rest on them are estimates.

3.2 Modes
---------

The block has two modes, given in the table below. In shift mode a
csm_clock_mux at each clock root gives scan_clk to the core and csi trees.
A partition sees the multiplexed clock on its core_clk port, so its shift
constraints create the 10 ns clock on that port.

=======  =========  =======  ==============================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ==============================================
func     0          0        core_clk and csi_clk
shift    1          1        scan_clk on both trees and in the partitions
=======  =========  =======  ==============================================

test_mode is static within a mode.

3.3 Clock tree and skew
-----------------------

The core_clk skew over all registers and macro clock pins of both levels must
be at most 100 ps. The partition's tree is built first. Its insertion delay
at the core_clk pin is then passed to the top's tree as the pin's clock
latency, so the top balances its registers against the partitions'. The
100 ps are planned as 40 ps inside a partition, 40 ps in the top's tree and
20 ps for the mismatch between the partitions' insertion delay and the top's
balance point. The build aims at 80 ps at every corner, with the four
partition pins within 15 ps of one another and at most 10 ps behind their
goal. The core_clk root is at the middle of the north edge, next to
the spine station, so the four partitions are fed over similar distances.

Each tree is built in parts. The clock gates of a root hang on one strong
buffer and the ungated registers on another, and the tree builder works only
below these taps and below each gate. Early groups of registers get delay
buffers below their tap or gate, up to the mean arrival of the latest group,
and each SRAM clock pin is hung on a tree net that arrives near that point.
Registers that stand alone far from the others, the top's four weight-port
mask registers in the egress strip and the partitions' reset register in the
spine strip, are hung on the tree in the same way, each through an SLVT tap
buffer of its own, since the tree builder gave them a short branch and a
clock 95 to 200 ps before the mean (runs r08 and r09). Mask register 3
stands at tx port 2, because no tree net in the arrival window comes near
port 3.

The top's core_clk distribution is built from the kinds of net given in the
table below. The trunk buffers are SLVT BUFx24 on a lane of the spine strip,
1.5 um above the partitions' north edges, and the west end chain has a lane
of its own 1.5 um further north. The partitions' core_clk pins are on M5 at
the middle of their north edges, at x = 131.11, 291.82, 452.52 and
613.22 um, and the root is at the middle of the north edge
(x = 344.14 um).

================  ===============================================  ==================
Kind              Route                                            Layers
================  ===============================================  ==================
partition trunk   root, buffer at the pins' centre (372.17 um),    M6 along the lane,
                  buffer at each pair's centre (211.46 and         M5 and M7 down to
                  532.87 um), buffer above each pin, pin           the pins
spine station     one tap buffer at the root                       M5 to M7
west end chain    buffers spaced evenly, at most 140 um apart,     M6 along its lane
                  from the root toward the west registers' centre
port taps         SLVT tap buffer (BUFx2 to BUFx12) on a tree net  M5 to M7
                  that arrives near the mean, a repeater at the
                  link's midpoint, and the register (the mask
                  registers in the egress strip and the
                  partitions' reset register)
leaves            the tree builder's nets below the taps and the   M5 to M7
                  clock gates
================  ===============================================  ==================

Every clock net of the top routes on M5 to M7, so every horizontal clock
wire is on M6, apart from the access stubs at the cell pins. On M4 to M7 the
router put part of the trunk to u_part0 on M4 and the others on M6, while
every clock wire was estimated with M5's value, and u_part0's pin arrived 40
to 58 ps after u_part1's and u_part2's (record r15). Vertical clock wire can
still be on M5 or M7, whose resistance differs by a factor of 1.5, under one
vertical value.

The four partition pins are matched by construction. Each pin lies behind
the same three buffers and the same wire lengths on the same layers, so a
wire value that is off moves all four alike. When the pins are early
against the goal, the top's balance point less the partition's insertion
delay from its slow timing view, SLVT delay buffers are put in front of the
centre buffer, which all four pins share. When they are more than 10 ps
late, SLVT delay buffers go between the root and the top's register tree.
The reset ports' bound ignores clock latency, so this costs it nothing. The
port registers' taps are chosen by the worse of their offsets at SS and at
FF from the mean arrival of all the top's registers, which is how sign-off
judges them. The spine strip holds no macro and no blockage on the lane.
The report of clock
wire delay by kind gives the four pins' spread at the clock tree, on a
global route of the same database and on the final database, and fails
when the final spread exceeds 15 ps at SS, FF or TT.

The nets along the lanes (root, trunk, pin drops, delay buffers and the
west end chain) take double spacing at the default width. That is the rule
that the tree builder gives the nets of its own upper levels, and it keeps
the trunk's coupling to the spine buses low and alike on the four branches.
The width stays default, since the estimate has one resistance for each
direction. No clock net is shielded, because the branches are matched by
their structure, not by their surroundings.

The clock values for placement are fitted to OpenRCX on the top's clock nets
of a routed run with this distribution, one value for each direction. R is
the fitted value of M5 to M7, weighted by the length that the trunk nets
(the clock nets that run mostly there) have on each, since their series
resistance sets the insertion delay. C is centred on the extraction (median
error zero) over every clock net, leaves included, since their load sets the
drivers' delay. The leaves route mostly on M2 to M4 all the same, because the
router's clock layer range binds only the global routes of the nets above
them. The generated values give the median error of each kind of clock net
beside them. The values are taken in two passes: the first build (record
r17) is routed on a first guess, and the top is built again from the
clock-tree stage on the values fitted to it. The balancing, the port taps
and the partition trunk are timed with these values. The route stage of
the top times the clock nets with the same estimate after every global
route, one net at a time, while the signal nets keep the estimate of their
global routes. The layer values of the global routes are centred on signal
nets and read the top's clock nets 29 to 36 ps late (record r17), so that
repair aimed at clocks later than the routed ones and the routed top lost
27 to 47 ps of setup (records r17 and r18). The partition keeps the layer
values for its clock nets. The tree builder itself characterizes its
buffers with one value, the mean of the two directions.

The reset ports are asynchronous, so they carry no input delay. Their bound
of one core_clk period (904 ps) counts from the port without clock latency.
An input delay of half the period counted from the registers' mean arrival
would have left no time at all once the mean passed 450 ps (run r08).

In shift mode scan_clk passes both clock multiplexers, and the csi tree is
about 450 ps shorter than the core tree behind them. The clock-tree stage
puts a chain of SLVT delay buffers in front of the csi multiplexer's scan
input, which the functional clocks never pass, so that both domains' mean
arrivals agree in shift mode.

4 Resets
========

Each domain has an active-low reset (core_rst_n and csi_rst_n) with a
csm_reset_sync on that domain's clock. The synchronizer asserts asynchronously,
releases after two flops and is bypassed when test_mode is 1. Its two flops
and the four weight-port mask registers of the top are the only ones with an
asynchronous reset and are not scanned, because no ASAP7 scan flop has one.
Every other register uses a synchronous reset, and only control state is
reset.

The mask registers hold every wgt<g>_tx low from the moment core_rst_n is
asserted, before the partitions see the reset through the spine. Each lane
group has its own, set down beside its tx port, so that no mask net spans
the die. They are released in a chain, group 0 one cycle after the
synchronized reset and each next group a cycle later; no partition can
transmit that early, since requests wait for the partitions' credits after
their own reset.

The synchronized core reset enters the csi domain only through a two-flop
csm_sync. It therefore acts there as an ordinary synchronous input, and never
asserts asynchronously into running logic or into csi_ready, which is a
register. The specification's minimum reset pulse of 4 csi_clk cycles lets
that synchronizer sample it. The csi reset does not enter the core domain. The partitions get the core
reset from the top, registered along the spine, on their synchronous rst_n
input.

The effect of a reset of one domain alone is given in the table below. It
follows the MEKBUDA-CSM interface specification, section 9.

==================  ===============================  ===============================
Effect on           core_rst_n alone                 csi_rst_n alone
==================  ===============================  ===============================
core domain         reset values, both buffers       stale buffers discarded, their
                    emptied                          drops applied, a set in
                                                     selection abandoned, a begun
                                                     configuration packet finished
csi domain          after csm_sync, csi_ready low,   reset values, csi_ready low,
                    buffers emptied, ingress         ingress discards to the next
                    discards to the next header      header
partitions          rst_n a few cycles later, ready  not affected
                    flags cleared, weight packets
                    cut, credits returned after
                    release
req_ready           low until all four partitions    not affected
                    have returned their credits
wgt<g>_tx           low, receiver must be reset      not affected
==================  ===============================  ===============================

The ownership toggles, the ingress's write pipeline and the core side's
reader are reset by the core reset alone, and the csi side's crossing logic
stays in reset until the core reset, seen through its synchronizer, has
ended. A csi reset stops only the ingress's framing, so the descriptors of
packets taken before it, drops included, still cross. As the reset begins,
each buffer that the csi side has claimed is marked stale until its next
claim, and two csi_clk cycles later an epoch bit turns over. Both reach the
core side through two-flop csm_syncs, the marks first. The core side applies
the drops of a stale buffer and discards its set or configuration packet, and
the turn of the epoch abandons the set in selection and the report in
progress. A configuration packet that the core side has begun runs to its
end.

5 Scan and clock gating
=======================

5.1 Scan
--------

Every register except the reset synchronizers is scanned, and scan is
inserted in the flow. A chain holds at most 600 flops, stays in one
functional clock domain and does not end on the first stage of a csm_sync. The
chains are listed in the table below.

========  ==========  ================  ========  ==================================
Level     Chains      Ports             Domain    Flops
========  ==========  ================  ========  ==================================
csm_part  10          scan_in[9:0],     core      about 5,000, about 500 a chain
                      scan_out[9:0]
csm_top   0 to 39     scan_in[39:0],    core      through u_part0 to u_part3
                      scan_out[39:0]              (10g to 10g+9 in partition g)
csm_top   40 to 45    scan_in[45:40],   core      top logic, at most 3,600
                      scan_out[45:40]
csm_top   46 and 47   scan_in[47:46],   csi       top logic, at most 1,200
                      scan_out[47:46]
========  ==========  ================  ========  ==================================

A load of 600 flops at 100 MHz takes 6 us.

The chains are stitched by location after global placement. Once the clock
tree is built, each chain keeps its flops but is reordered so that it visits
every clock leaf once, in the order in which its walk first reached the leaf.
A hop between two leaves carries their skew and needs hold repair, while a
hop within one leaf almost never does. In the partition's tree of run r13,
3,471 of its 4,005 hold buffers served the 3,034 scan hops between leaves,
and 5 served the 2,297 hops within a leaf. Grouped by leaf, the partition has
661 such hops instead of 3,031 and takes 1,203 hold buffers at the tree.

5.2 Clock gating
----------------

Clock gating uses the ICG cells behind csm_clock_gate, with scan_en on the
test enable so that gated flops shift. The gated groups are given in
the table below.

=====  =========================================  =================================
Level  Group                                      Clock enabled while
=====  =========================================  =================================
part   slot buffers, each half                    the unpacker fills that half
part   lane and adder-tree pipelines              a vector is in flight
part   bank row registers                         a bank row read returns
top    crossing buffer write side (csi)           a set is written
top    crossing buffer read side (core)           a set is read
=====  =========================================  =================================

6 Clock crossing
================

Candidate sets and configuration packets cross from csi_clk to core_clk in
two two-clock buffers (fakeregfile_128x64), used ping-pong. Each buffer holds
one set or one configuration packet of at most 34 words. Ownership of each
buffer passes by a toggle, synchronized in a two-flop csm_sync in each
direction. The data crosses inside the macro and is read only after the
toggle has been seen, so the crossings check takes it as a qualified
crossing. A core reset returns both buffers to empty, and a csi reset marks
them stale (section 4).

The buffers keep up with the ingress at full rate. A 32-candidate set takes
34 csi_clk cycles (46.1 ns) to write and about 35 core_clk cycles (31.6 ns)
to read. A buffer written at full rate is seen by the core side about 3
core_clk cycles after its toggle, read, and handed back about 3 csi_clk
cycles after the read ends, about 84.5 ns after its write began. This is
7.7 ns less than the 92.2 ns in which the ingress writes the other buffer.

7 Pipeline, latency and throughput
==================================

7.1 Latency
-----------

Latency is counted as in the MEKBUDA-CSM interface specification, section
7.5, whose bound is 23 core_clk cycles without contention. The planned budget
is given in the table below. The header and length beats leave while the
weights are computed.

=====  ======================================================  ======
Level  Step                                                    Cycles
=====  ======================================================  ======
top    request port register                                   1
top    dispatch with credit check                              1
top    spine station at the midpoint                           1
part   input register                                          1
part   ready flag, directory read and register                 2
part   three bank rows, back to back, and row registers        4
part   unpack and crossbar into slots                          2
part   lane (phase, phasor table, amplitude scale)             3
part   adder tree, rounding and saturation                     3
part   egress packing of two positions, output register        2
both   total (top 3, partition 17)                             20
=====  ======================================================  ======

The planned 20 cycles leave 3 cycles against the bound. The station sits at
the spine midpoint, so all four partitions see the same latency. The bank read
stages rest on the typical-only SRAM views, so their fit in one cycle each is
an estimate until sign-off.

7.2 Throughput
--------------

The lanes give the two weights of one antenna position in each cycle, so a
vector of 64 weights takes 32 cycles. A partition accepts the next request
while the current vector is computed and fills the other half of its slot set,
so vectors follow every 32 cycles. A weight packet is 26 beats (header, length
and 24 payload beats of 8 weights in 3 beats), so each lane group carries 26
beats in each 32 cycles. The four lane groups together give 8 weights per
cycle, or 8,000 per 1,000 cycles. The 6 free beats of each interval on lane
group 0 carry readback. Configuration items are read ahead from the crossing
buffer, so a readback's beats follow each other in consecutive cycles, and
the egress's position buffer holds 16 positions, so that the lanes keep
running while a readback of 6 beats holds the lane between two packets.

8 Floorplan
===========

8.1 Block
---------

The outline is 688.28 by 114.75 um (6:1), wedged between the channel
estimator to the north and the precoder block to the south. It was fixed at
RTL freeze from the measured cell area, as derived in section 8.2. Data
flows north to south. The regions are given in the table below, with x and
y from the south-west corner.

==========  ================  ==============  =============================================
Region      Size (um)         Origin (um)     Contents
==========  ================  ==============  =============================================
west end    56.59 x 114.75    0, 0            csi side and crossing buffers at the
                                              north-west corner, core side toward the spine
spine       631.69 x 9.72     56.59, 105.03   spine wires and the spine station
strip
egress      631.69 x 4.32     56.59, 0        egress port buffers
strip
u_part0     149.04 x 100.71   56.59, 4.32     partition, R0
u_part1     149.04 x 100.71   217.30, 4.32    partition, R0
u_part2     149.04 x 100.71   378.00, 4.32    partition, R0
u_part3     149.04 x 100.71   538.70, 4.32    partition, R0
==========  ================  ==============  =============================================

The channels between partitions are 11.66 um, under the 12 um allowed, since
the partition origins are snapped to the macro grid. They are plain
channels, with no logic of the top. The two crossing buffers
(8.36 by 33.6 um each) stand under the ingress pins.

The top pins are placed by interface and edge, as given in the table below.

========================  ===========================  ===========================
Interface                 Ports                        Edge
========================  ===========================  ===========================
CSI ingress               csi_clk, csi_valid,          north, west end
                          csi_ready, csi_data
core clock                core_clk                     north, middle
scheduler requests        req_valid, req_ready,        west
                          req_layer, req_subband
resets                    core_rst_n, csi_rst_n        west
test                      test_mode, scan_en,          west
                          scan_clk, scan_in, scan_out
weight egress             wgt<g>_tx, wgt<g>_data,      south, under u_part<g>
                          wgt<g>_credit
========================  ===========================  ===========================

8.2 Outline from the measured area
----------------------------------

The first outline, about 650 by 108 um, was planned from a cell estimate
that the RTL exceeds (runs r01 to r03 of the run table). The ratio of 6:1,
the strips and the 46% partition utilization are kept, and the height
follows the measured area, as derived in the table below for KEPT 12.

=================================  ==========================================  ====================
Item                               Derivation                                  Result
=================================  ==========================================  ====================
partition standard cells           measured at placement, taps included        5,195 um2
partition core                     5,195 / 0.46 + 3,170                        14,463 um2
partition outline                  height H - 14.04, width for 46%             149.04 x 100.71 um
top standard cells                 measured at placement, taps excluded        2,746 um2
block height H                     from both areas, west end at 50% planned    114.75 um
block width                        6 x H, closed on u_part3's east edge        688.28 um
west end                           west of u_part0                             56.59 um
channels, spine and egress strips  as placed                                   11.66, 9.72, 4.32 um
=================================  ==========================================  ====================

The measured figures are estimates until the clock tree and routing are done,
since both add cells.

8.3 Partition
-------------

A partition is 149.04 by 100.71 um. Its height is the block height less
the two strips, and its width gives 46% utilization, counted as standard-cell area
(taps, clock and repair cells included, fill and decap not) over the core area
less the macros. That utilization is set by the crossbar, which is wire-bound.
The placement of its contents is given in the table below.

=======================  =====================  ===========  ======================
Object                   Size (um)              Orient.      Place
=======================  =====================  ===========  ======================
2 banks                  16.72 x 42 each        MY           west edge, stacked
2 banks                  16.72 x 42 each        R0           east edge, stacked
directory                16.72 x 21.6           R0           north middle
unpacker and crossbar                                        middle
KEPT lanes                                                   band below the middle
adder trees and egress                                       south middle
=======================  =====================  ===========  ======================

The LEF puts all bank pins on the macro's left edge (M4). Mirroring the west
banks turns their pins toward the middle, as the east banks' pins already
face it. The directory stands by the spine pins and the adder trees by the
egress pins, so data flows north to south through the partition as it does
through the block. The partition's pin sides are given in the table below.

===============  ================================================  =====
Interface        Ports                                             Edge
===============  ================================================  =====
spine            req_valid, req_layer, req_subband, req_credit,    north
                 st_valid, st_op, st_addr, st_data, st_credit,
                 rb_valid, rb_last, rb_data, rb_ready
clock and reset  core_clk, rst_n                                   north
egress           wgt_tx, wgt_data, wgt_credit                      south
test             test_mode, scan_en, scan_in, scan_out             west
===============  ================================================  =====

9 Routing and power
===================

9.1 Routing layers
------------------

The routing layers are given in the table below.

=========  ============  ============  ============================
Level      Signals       Clocks        Power
=========  ============  ============  ============================
csm_part   M1 to M6      M4 to M6      M1, M2, M5, M6
csm_top    M1 to M7      M5 to M7      M1, M2, M7, M8, M9
=========  ============  ============  ============================

9.2 Power grid
--------------

The partition's grid has rails on M1 and M2 and straps on M5 and M6, and its
supply pins are on M6. The top adds M7 straps over the whole block, connected
down to the partition pins and to the top's rails, and an M8 and M9 mesh. The
mesh is fed at the SoC's bumps, taken as a 50 um array for each rail, and
each bump feeds the M9 straps under its footprint.

The static IR drop must be at most 3% on each rail. The two levels' drops add,
because a partition's grid is fed at its pins, which already sit at the
voltage the top grid leaves there. The 3% is therefore shared as given in the
table below.

=========  ========  ==============================================
Level      Share     Span
=========  ========  ==============================================
csm_part   0.5%      partition supply pins to its cells and macros
csm_top    2.5%      bumps to the partition pins and the top cells
=========  ========  ==============================================

The top takes the larger share because the drop across a 50 um bump pitch
dominates. The power analysis uses 4 mW for each 256x64 and 2.5 mW for each
128x64 macro (estimates). On these figures a partition's SRAMs alone draw
18.5 mW, or about 1.4 W/mm2 over its area, and the whole block about
2 W/mm2 (estimates). The top grid is therefore analyzed early, on the placed
top.

10 Budgets
==========

10.1 Area
---------

The area budget is derived in the table below. Cell areas are planned,
macro areas are from the kit's LEF.

=================================  ==========================================  ===========
Item                               Derivation                                  um2
=================================  ==========================================  ===========
partition scan flops               5,000 x 0.36                                1,800
partition other cells              21,000 x about 0.1                          2,100
partition standard cells           (1,800 + 2,100) + 15% for clock tree        about 4,500
                                   and repair
partition macros                   4 x 16.72 x 42 + 16.72 x 21.6               3,170
partition core                     4,500 / 0.46 + 3,170                        about 13,000
partition outline                  149.04 x 100.71, frozen (section 8.2)       15,010
top standard cells                 12,000 cells, planned                       about 2,300
top macros                         2 x 8.36 x 33.6                             560
block outline                      688.28 x 114.75, frozen (section 8.2)       78,981
=================================  ==========================================  ===========

If all top cells stood in the 44 um west region, that region would be at
about 55% (2,300 over 4,750 less the buffers' 560). The spine station and the
egress port buffers stand in the strips instead.

10.2 Targets
------------

The targets that apply at each level are given in the table below.

==============================  ============================================
Target                          Limit
==============================  ============================================
partition utilization           46%
SLVT cells                      at most 25% of the cells at each level,
                                LVT unrestricted
core_clk skew                   at most 100 ps over both levels
RC correlation                  layer RC used before routing within 10% of
                                OpenRCX for 90% of nets over 20 um, at
                                both levels
static IR drop                  0.5% in a partition, 2.5% at the top
request to first weight         at most 23 cycles, 20 planned
weights per 1,000 cycles        8,000 planned, goal at least 7,800
==============================  ============================================

11 Partition port budgets
=========================

The partition's port budgets are derived from the top's and are the
project's own. They are given in the table below, counted from the mean clock
arrival at the registers.

==========================================  =========  =========  =========
Ports                                       Dir        Delay      Period
                                                                  share
==========================================  =========  =========  =========
req_*, st_*, rb_valid, rb_last, rb_data,    in         450 ps     50%
rst_n
req_credit, st_credit, rb_ready             out        450 ps     50%
wgt_tx, wgt_data                            out        420 ps     46%
wgt_credit                                  in         420 ps     46%
test_mode, scan_en, scan_in, scan_out       both       5 ns       50% of
                                                                  scan_clk
==========================================  =========  =========  =========

The spine budget covers one hop from the spine station to a partition's
north pins or back. A hop is at most about 330 um, about 150 ps of buffered
M4 to M6 wire at SS. The station's clock-to-output and launch buffering add
about 50 ps, and the full 100 ps skew allowance may lie between the station
and the partition's port registers, which gives 300 ps. The remaining 150 ps
covers detours around the partition pins and the hop's repeaters. Each spine
input and output of the partition is registered at its pin, so the 424 ps
left inside (the period less 450 ps and the 30 ps uncertainty) is ample.

The egress budget starts from the top's 360 ps at the wgt<g> pins. A
partition's egress registers drive those pins through one port buffer in the
south strip and a few micrometers of wire, and the partitions' clock may
arrive later than the top's mean. About 60 ps covers these, which gives
420 ps. The partition keeps 454 ps from its clock to its pin, for a
clock-to-output and the wire to the south edge.

The delays in the table are the latest arrivals. The earliest arrival is
the mean clock arrival itself, except on wgt_credit, whose earliest
arrival is 45 ps before it. wgt_credit comes straight from a top input
port, and in the top's shift mode the scan clock reaches the partitions'
registers later than the register that the top's ports count from. The
hold that the partition's view asks of that pin would be paid at the top
with buffers on the one net into it, which also carries the credit's
setup path into the 64 wgt_data enables (run r25: 7 buffers, 126 ps at
SS, and the top missed setup there by 10.8 ps). Inside the partition the
paths that hold binds, into the skid counters, have over 200 ps of setup
slack, and the flow keeps the credit's setup paths out of hold repair and
hold swaps, so that the delay goes onto those branches alone.

12 Timing margins by stage
==========================

Each stage of the flow must meet a written margin before the next stage
starts. A margin is the worst slack required at that stage, with the clock
uncertainty and the 5% derates applied, setup at SS and hold at FF. The
margins are given in the table below, with the period of core_clk as the
reference.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Stage
     - Setup margin
     - Hold margin
     - Reason
   * - synthesis
     - 10% (90 ps)
     - not checked
     - Yosys maps without wires or fan-out buffering. The crossbar and the
       lane inputs are wire-bound, and placement with repair is expected to
       cost about this much on those paths.
   * - placement
     - 5% (45 ps)
     - not checked
     - The clock tree and routing can cost up to 5% of the period, through
       skew and through detours that the placement estimate does not see.
       Hold is left to the stages with a built tree. The placement stage's
       repair aims at 0 ps, and the top does not hold this margin (-34.1 ps
       in run r22, on the readback chains from the west end to the spine
       station, which the later stages repair). Repair aimed at 45 ps met
       it at both levels, but the top's clock-tree and global-route stages
       then missed their margins on the clock gates' enables, whose clock
       comes about 120 ps ahead of the registers' and which ideal clocks
       hide (three attempts, record r23).
   * - clock tree
     - 3% (27 ps)
     - 12 ps in csm_part, 6 ps in csm_top
     - Detours and coupling after routing are expected to cost up to 3%.
       Hold inside a partition placed in the top is expected to be 4 to
       6 ps worse than in the partition alone, because of the top's clock
       arrival and port slews (an estimate that the flat timing check must
       confirm). The partition is repaired to 12 ps, because repair to 6 ps
       left only 0.4 ps at sign-off (run r06). The top keeps 6 ps for its
       paths into the partitions. The partition's hold drift from this stage
       to sign-off was measured by class in run r13 (5th percentile, worst):
       scan hops within a leaf -0.3 and -12.3 ps, scan hops between leaves
       -5.7 and -21.6 ps, register paths between leaves -4.8 and -18.8 ps,
       ports -5.1 and -14.4 ps (-8.4 and -18.4 ps in shift mode), SRAM pins
       -9.0 and -14.5 ps. The 6 ps wanted at sign-off plus the 5th
       percentile gives about 8 ps within a leaf, 11 to 12 ps between
       leaves and at ports, and 14 to 15 ps at shift-mode ports and SRAM
       pins. The repair takes one margin for every endpoint, so 12 ps is
       kept; the tail beyond it is left to the repair at global route, which
       added 242 buffers in r13, and sign-off read no hold miss in the
       partition.
   * - shift-mode hold, after the clock tree
     - not checked (the scan clock's 10 ns period)
     - csm_top: 10 ps; 40 ps on paths into ports or partitions, or
       between the trees of different clock multiplexers; 60 ps on paths
       from input ports into the csi tree or into a partition. csm_part:
       0 ps
     - The earlier stages time the functional mode only. In shift mode the
       scan clock passes both clock multiplexers and the ports count from
       the register nearest the mean over all registers, so paths across
       the trees see their skew. Such paths read 15 to 17 ps worse on the
       routed top than after the tree, and sign-off about 15 ps worse again
       (run r09), and with 30 ps an input into a partition still missed by
       2.4 ps (run r12), so such paths keep 40 ps. Paths within one tree
       drift little and keep 10 ps. The
       ingress inputs read 42 ps worse at sign-off than at this stage
       (run r10), since the register nearest the mean then lay on an
       earlier branch of the core tree, so inputs keep 60 ps. Inputs into
       a partition keep 60 ps as well: flat timing counts their budget
       from the register nearest the mean over both levels, 16 ps earlier
       at FF than the mean of the top's own registers, and the routed
       trunk to u_part0 reached its clock pin about 40 ps after the other
       partitions' at SS, though the tree had balanced them; at 40 ps,
       wgt0_credit and scan_in[0] to [5] into u_part0 read +20.0 ps at
       the top's sign-off and -5.1 ps in flat timing at FF (run r14), and
       at 60 ps +2.1 ps in flat timing (run r15, on r14's tree). These
       margins do not cover a change of the clock tree (section 12.1). The
       stage
       reads the clock gates without the scan-enable condition on their
       clock arcs, as sign-off does, or the registers behind them go
       untimed in shift mode. The functional setup and hold that the new
       buffers may touch are repaired again at global route. That repair
       times the functional mode only and can make the new buffers fast
       again: aimed 3 ps above its margin, it swapped the five hold buffers
       of csi_data[3] to the fast flavour, and sign-off read -13.6 ps of
       shift-mode hold at SS there (record r23).
   * - global route
     - 18 ps in csm_part, 40 ps in csm_top
     - 12 ps in csm_part, 16 ps in csm_top
     - An endpoint that meets its margin after global route must not fail
       at sign-off. The layer RC is held within 10% of extraction, and wire
       is at most about 20% of a long path's delay, so the error is at most
       about 2% of the period (18 ps). Hold at the top read 6.4 ps worse at
       sign-off than here (run r12), so 6 ps left nothing, and the
       partition keeps 12 ps. With the top's clock nets timed as the tree
       stage built them, the routed top lost 27.5 ps of setup in the data,
       up to 37 ps on the readback chains from the west end to the spine
       station (about 25 repeaters, 700 ps), and 7.1 ps of hold (record
       r19), so the top aims 40 ps and 16 ps here. Electrical repair aims 20% under the slew limit in
       csm_part and 40% in csm_top, whose repeated long nets read up to
       1.56 times their estimated slew at sign-off (run r12); the top's
       placement aims 40% under as well, since its repeaters are planned
       there.
   * - detailed route (ECO stage)
     - 5 ps
     - 6 ps in csm_part, 8 ps in csm_top
     - The routed design is timed with the flow's OpenRCX extraction.
       Antenna repair and fill follow, and sign-off extracts the parasitics
       again with its settings, so a small margin covers the
       difference. At the top, sign-off read hold 5.8 ps worse than the
       flow's final views at an input port (run r08), so the top keeps 8 ps.
       The stage first swaps cells between threshold flavours, which moves
       no wire. The partition is then repaired with new cells for every
       kind of miss and routed again. The top repairs hold (with delay
       cells), slew and capacitance that way, but not setup: an
       incremental detailed route of the top took about 20 minutes an
       iteration and stopped on DRT-1231 after three when setup and slew
       were repaired on many cells (run r09), while the hold
       that the swaps leave at the top sits on scan hops from one
       register's output straight into the next one's scan input, with no
       cell to swap (record r20: +6.0 ps of 8). Nets with router markers
       left by the route stage are routed again at both levels. When the
       router stops on a pin without access, the nets of that pin's cell
       are freed, but not its clock net unless the pin is on it: a clock
       leaf routed again after hold repair left -8.4 ps of hold in the
       partition (run r12).
   * - sign-off
     - 0 ps
     - 0 ps
     - Timing at SS and FF with extracted parasitics, 5% OCV, the clock
       uncertainty and the 10% SRAM derate. The uncertainty already covers
       jitter, so no further margin is taken. The 6 ps hold margin kept in
       csm_part up to this stage is what the flat timing check across both
       levels relies on.

Timing figures that involve an SRAM pin rest on typical-only views and
remain estimates at each stage, sign-off included.

12.1 Spread between builds
--------------------------

The top's build did not repeat byte for byte, for two causes (record
r21). The clock-tree stage ordered the roots of its trees by their
database handles, whose text holds a memory address, so that the order,
and with it the tree, could change from one run to the next: six runs
from the same inputs built one of two trees, r19's once and r20's five
times. The stage now orders them by database id, and so built r20's tree,
byte for byte, from both of the placement stage's results (the placement
stage turns one inverter in two runs of five, which the clock-tree
stage's legalization takes back). The detailed router still routes other
wires when the route stage runs again from the same database at the same
thread count; that is the spread a rebuild keeps. The figures a rebuild
moves were measured on three routed tops: r19b (r19's tree) and r20, and
r20's route stage run again from r20's own shift-mode database at 12
threads. Sign-off's extraction throughout; flat timing as the project's
flat check runs it.

========================================  ==========  ==========  ==========  ========
Figure                                    r19b        r20         r20, route  Spread
                                                                  again
========================================  ==========  ==========  ==========  ========
top setup at SS                           +14.3 ps    +11.5 ps    +12.7 ps    2.8 ps
top functional hold at FF                 +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
top shift-mode hold at SS                 +12.3 ps    +5.2 ps     +5.4 ps     7.1 ps
top shift-mode hold at FF                 +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
port skew at FF                           19.2 ps     20.9 ps     19.8 ps     1.7 ps
flat setup at SS                          +2.8 ps     +9.4 ps     +9.6 ps     6.8 ps
flat hold at FF, both modes               +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
skew across levels at FF                  58.1 ps     57.0 ps     56.5 ps     1.6 ps
========================================  ==========  ==========  ==========  ========

The route alone (r20, its route run again, the release run r22 and run
r24, whose shift-mode databases are byte for byte r20's) moved the routed
setup by 2.0 ps (+11.5 to +13.5 ps) and no other figure by more than
1.5 ps (record r24),
and the margins of the detailed route stage cover that: the ECO stage keeps 5 ps of setup
and 8 ps of hold at the top, and now repairs the top's hold, slew and
capacitance with new cells, so a rebuild whose route lands elsewhere is
repaired to those margins. Port skew keeps 24 ps between the worst build
and its limit.

The larger spreads came with r19's clock tree, which the clock-tree stage
no longer builds; the margins do not cover them, should the tree change:

* Shift-mode hold at SS: 7.1 ps on the path from the core tree's
  drain_toggle[0] into the csi tree's first synchronizer stage, which the
  shift-mode stage had met at 40 ps in both builds alike. A trial with the
  cross margin at 48 ps on r20's tree (record r21, r21b) built another
  shift-mode stage result and route, and read -6.8 ps at SS on an input, csi_data[3] into
  u_ingress.stage1_data[3], which keeps the port margin of 60 ps at that
  stage. The shift-mode hold of inputs and of paths between trees at SS
  thus moves by more than 7 ps from one build to the next, and the trial
  was not taken.
* Flat setup at SS: 6.8 ps on the readback valid from u_spine_stage into
  the readback clock gate of u_part0, through a chain of 15 repeaters
  whose route moves with the build. Flat timing reads that path 12.6 ps
  worse than the top's own timing reads the partition pin (+15.4 against
  +2.8 ps in r19b, +22.0 against +9.4 ps in r20). The worst build kept
  +2.8 ps over the limit, under release 1.0's +4.2 ps.

13 Status
=========

The figures in this document are derived or planned, except the outline of
section 8.2, which is derived from measured cell areas. Measured figures are
recorded with the runs and in the sign-off reports.
