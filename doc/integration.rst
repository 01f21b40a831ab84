.. ============================================================================
.. integration.rst : MEKBUDA-CSM integration notes for the SoC
.. ============================================================================

=================================
MEKBUDA-CSM integration notes
=================================

1 Placement
===========

MEKBUDA-CSM holds the compressed channel state of one 64T64R sector. The SoC
carries one instance per sector, three in all. Each instance stands between
its channel estimator to the north and its precoder block to the south, in an
outline of about 650 by 108 um that is fixed at RTL freeze. Its ports,
packets and registers are given in the MEKBUDA-CSM interface specification.

The pins are grouped by interface on the edges given in the table below.

=====  ========================================================================
Edge   Ports
=====  ========================================================================
north  csi_clk, csi_valid, csi_ready, csi_data at the west end (estimator),
       core_clk at the middle
west   req_valid, req_ready, req_layer, req_subband (scheduler), core_rst_n,
       csi_rst_n, test_mode, scan_en, scan_clk, scan_in, scan_out
south  wgt<g>_tx, wgt<g>_data, wgt<g>_credit (precoder), each group under its
       partition, g = 0 to 3 from west to east
=====  ========================================================================

Signals route on M1 to M7 inside the block, and M8 and M9 carry its power
mesh. The block therefore takes every routing layer, and no SoC signal can
cross it.

2 Clocks
========

The clocks are given in the table below. core_clk and csi_clk are asynchronous
to each other and need no phase relation. Every top-level output is driven
from a register.

==========  =============  =========================================  ==========
Clock       Frequency      Source                                     Edge
==========  =============  =========================================  ==========
core_clk    1,105.92 MHz   36 x the 30.72 MHz sample reference        north
csi_clk     737.28 MHz     24 x the 30.72 MHz sample reference        north
scan_clk    100 MHz        tester, used only with test_mode at 1      west
==========  =============  =========================================  ==========

The port budgets are 540 ps on the CSI ingress, 450 ps on the scheduler
requests and 360 ps on the weight egress, counted from the mean clock arrival
at the registers. Test ports have half the scan_clk period.

3 Resets
========

core_rst_n and csi_rst_n are active low and asynchronous to the clocks. Each
must be held low for at least 4 csi_clk cycles with both clocks running, and
either can be asserted alone. The effects of each are given in the
MEKBUDA-CSM interface specification, section 9. Two of them reach outside
the block:

* A core reset cuts weight packets in progress on every lane group, and
  wgt<g>_tx stays low during it. The precoder's receive side must be reset
  with core_rst_n, or it will wait for the rest of a cut packet.
* After a core reset every user-layer is not ready until the estimator has
  sent its next full report. Requests in the meantime are answered with the
  not-ready status.

A csi reset alone does not affect requests, stored reports or the egress.
csi_ready and req_ready are low while the logic behind them is in reset. A
transfer in the first cycle in which either is high again is accepted.

4 Egress credit
===============

wgt<g>_credit is a level, one per lane group. The block sends a beat only in
a cycle after one in which it sampled the credit high. The receiver must lower
the credit while at least 4 of its slots are still free, which covers the
beats already in flight. No credit count is kept, so nothing needs restoring
after a reset. With credit held high each lane group delivers a 26-beat
weight packet every 32 core_clk cycles. Readback packets leave on lane group
0 between weight packets (interface specification, section 8.2).

5 Test mode and scan
====================

test_mode is static. It is 0 in functional operation and 1 for scan, when
scan_clk drives both clock trees through the clock multiplexers at the roots
and the reset synchronizers are bypassed. scan_en selects shift. The block has
48 chains of at most 600 flops each, assigned as given in the table below.

=========  ================================  ====================
Chains     Logic                             Functional clock
=========  ================================  ====================
0 to 9     u_part0                           core_clk
10 to 19   u_part1                           core_clk
20 to 29   u_part2                           core_clk
30 to 39   u_part3                           core_clk
40 to 45   top logic                         core_clk
46 and 47  top logic                         csi_clk
=========  ================================  ====================

The SRAM macros and the flops of the two reset synchronizers are not on the
chains, so scan does not test the memories.

6 Power
=======

The block has one supply pair, VDD and VSS. The top's M8 and M9 mesh is fed at
the SoC's bumps, taken as a 50 um array for each rail, and each bump feeds the
M9 straps under its footprint. The 3% static drop allowed on each rail is
shared as 2.5% from the bumps to the partitions and top cells and 0.5% inside
each partition. Any drop in the SoC above the bumps is outside this budget.

The SRAM power used for the IR analysis is given in the table below. All
figures are estimates, because the SRAM views are typical only.

====================  =====  =============  ==========
Macro                 Count  Each           Total
====================  =====  =============  ==========
fakeram_256x64        16     4 mW           64 mW
fakeram7_128x64       4      2.5 mW         10 mW
fakeregfile_128x64    2      2.5 mW         5 mW
total                 22                    79 mW
====================  =====  =============  ==========

The whole block is estimated at about 2 W/mm2, or about 140 mW an instance.
A figure from the workload activity will replace this estimate once the block
is routed.

7 Hand-off views
================

The hand-off views are listed in the table below. The final stage
(``make final LEVEL=...``) writes the layout, netlist, DEF and parasitics of
a level under build/<level>/, and ``make abstract`` writes the partition's
abstract and timing models from its routed database and extracted
parasitics, one session for each corner, so that each model carries its own
corner's clock-to-output and insertion delay. A single target that gathers
every view of both levels is not in place yet.

===============  ======================================  ===========
View             Path                                    Corners
===============  ======================================  ===========
layout           build/<level>/6_final.gds               any
netlist          build/<level>/6_final.v                 any
placement        build/<level>/6_final.def               any
parasitics       build/<level>/6_final.<corner>.spef     SS, TT, FF
abstract         build/csm_part/csm_partition.lef        any
timing model     build/csm_part/csm_partition_SS.lib     SS, TT, FF
                 and the TT and FF files
constraints      constraints/<level>.func.sdc and        func, shift
                 constraints/<level>.shift.sdc
===============  ======================================  ===========

The parasitics come from OpenRCX with the kit's single set of extraction
rules, which serves every timing corner. The SS model (0.63 V, 100 C) is for
setup and the FF model for hold, as at sign-off. The netlist of csm_top
instantiates csm_partition four times, and the partition's SPEF is read once
for each instance.

8 Sign-off status
=================

The README states which levels are signed off, with each open item and its
best figure. Views built before both levels pass sign-off come from the best
routed database and are not signed off.
