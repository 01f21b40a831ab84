.. ============================================================================
.. integration.rst : MEKBUDA-CSM integration notes for the SoC
.. ============================================================================

=================================
MEKBUDA-CSM integration notes
=================================

1 Block and outline
===================

MEKBUDA-CSM holds the compressed channel state of one 64T64R sector. The SoC
carries one instance of csm_top per sector, three in all. Each instance
stands between its channel estimator to the north and its precoder block to
the south. Its ports, packets and registers are given in the MEKBUDA-CSM
interface specification. The hand-off views (section 8) and the sign-off
status (section 9) come from run r29, ``RECORD=1 make signoff THREADS=12``
of commit 0a14336, whose layout stages up to the route were built from an
empty build folder at commit 1c8d50f (run r28) with the same inputs. Other
figures name their run where it is an earlier one. The RTL has changed
since run r29 in the egress's position buffer alone (commit d5b6a88),
whose read multiplexers are smaller. The ports are unchanged, and views of
that RTL have not yet been built.

The block is built in two levels, given in the table below. The outline is
fixed at RTL freeze and is derived in the MEKBUDA-CSM plan, section 8.2.

=========  ==============  ====================  ==========  =========================
Level      Module          Outline (um)          Area (um2)  Contents
=========  ==============  ====================  ==========  =========================
csm_top    csm_top         688.28 x 114.75       78,981      top logic, 4 partitions,
                                                             2 fakeregfile_128x64
csm_part   csm_partition   149.04 x 100.71       15,010      4 fakeram_256x64,
                                                             1 fakeram7_128x64
=========  ==============  ====================  ==========  =========================

The regions of csm_top are given in the table below, with x and y from its
south-west corner.

==================  ====================  ===============================================
Region              Origin (um)           Contents
==================  ====================  ===============================================
west end            0, 0 (56.59 wide)     top logic, crossing buffers at the north-west
                                          corner
u_part0 to u_part3  56.592, 217.296,      partitions, R0, 11.66 um channels between them
                    378.000, 538.704;
                    all at y 4.32
spine strip         y 105.03 to 114.75    spine wires, spine station at the middle
egress strip        y 0 to 4.32           egress port buffers, weight-port mask registers
==================  ====================  ===============================================

Signals are routed on M1 to M7, and M8 and M9 carry only the power mesh.
The block therefore takes every routing layer, and no SoC signal can cross
it.

2 Pins
======

Every signal pin is 0.2 um deep on the outline, on M4 on the west edge and
on M5 on the north and south edges. The CSI ingress sits at the west end of
the north edge, core_clk at its middle, and each weight lane group g on the
south edge under u_part<g>, from a quarter to three quarters of the
partition's width. The supply pins are the M9 straps over the whole block.
The pins of csm_top are given by edge and layer in the table below, read
from the abstract among the hand-off views of run r14 (section 8).

.. include:: integration_pins.rst

3 Clocks
========

3.1 Clock pins
--------------

The clocks are given in the table below. core_clk and csi_clk are
asynchronous to each other and need no phase relation. Every top-level
output is driven from a register.

==========  =============  =========================================  ==========
Clock       Frequency      Source                                     Edge
==========  =============  =========================================  ==========
core_clk    1,105.92 MHz   36 x the 30.72 MHz sample reference        north
csi_clk     737.28 MHz     24 x the 30.72 MHz sample reference        north
scan_clk    100 MHz        tester, used only with test_mode at 1      west
==========  =============  =========================================  ==========

3.2 Insertion delay
-------------------

The insertion delay of each clock pin is given in the table below, as the
mean arrival at its registers with the early-to-late range in parentheses.
The mean is taken midway between early and late arrival, with the
constraints' 5% derates, as the port budgets count it. SRAM and partition
clock pins are left out of the mean. The figures were measured with
OpenROAD (``make insertion``) on the final database of run r22 and its SPEF
of each corner, one corner a session, core_clk and csi_clk with the
functional constraints; the scan_clk row, measured with the shift
constraints, is from run r14 and was not measured again.

==========  ======================  ======================  ======================
Pin         SS (ps)                 TT (ps)                 FF (ps)
==========  ======================  ======================  ======================
core_clk    403.9 (361.2 to 458.5)  319.9 (285.7 to 366.3)  275.2 (228.7 to 317.0)
csi_clk     216.6 (194.0 to 246.9)  156.8 (140.3 to 179.0)  124.0 (110.7 to 142.1)
scan_clk    752.9 (684.5 to 873.5)  587.2 (518.0 to 663.1)  493.6 (415.6 to 564.4)
==========  ======================  ======================  ======================

core_clk reaches 3,091 registers of the top and csi_clk 332. scan_clk
reaches all 3,423 through both clock multiplexers, and was timed with the
clock gates' scan-enable condition taken off their clock arcs, as sign-off
times them, since OpenSTA otherwise stops the clock at every gate with
scan_en at 1.

The core_clk path into the partitions is given in the table below: the
top's tree to the partitions' clock pins, and the partition's own tree,
measured in the same way on the partition's final database (run r14; the
partition of run r22 is the same). The top balances its registers against
the sum of the two (MEKBUDA-CSM plan, section 3.3).

======================  ======================  ======================  ======================
Path                    SS (ps)                 TT (ps)                 FF (ps)
======================  ======================  ======================  ======================
top to partition pins   203.9 (186.2 to 222.6)  162.6 (148.2 to 177.9)  140.6 (127.9 to 154.2)
partition's own tree    219.4 (187.5 to 251.2)  167.7 (141.4 to 194.1)  140.1 (117.1 to 166.7)
======================  ======================  ======================  ======================

Across both levels, the late arrival of core_clk at all 24,087 register
and SRAM clock pins (390 registers whose clock is held in the functional
mode left out) is given in the table below, from the flat timing check
of run r22 (``make flat-timing``), which times the top and its four
partitions as one netlist. The skew limit is 100 ps.

======  ==============  ============  ==========
Corner  Earliest (ps)   Latest (ps)   Skew (ps)
======  ==============  ============  ==========
SS      405.7           458.5         52.9
TT      317.5           366.3         48.8
FF      260.1           317.0         56.9
======  ==============  ============  ==========

The four partitions are clocked alike within 9.6 ps: their core_clk pins
arrive at 222.6, 221.7, 213.0 and 213.0 ps at SS (u_part0 to u_part3),
177.9 to 168.9 ps at TT and 154.2 to 145.4 ps at FF, the west pair last
(run r22, ``make clock-kinds``). In release 1.0 the pins were 51.0 ps
apart at SS and 58.4 ps at FF (run r16).

3.3 Port budgets
----------------

The port budgets are 540 ps on the CSI ingress, 450 ps on the scheduler
requests and 360 ps on the weight egress, counted from the mean clock
arrival at the registers given above. Test ports have half the scan_clk
period.

4 Power
=======

4.1 Rails and bumps
-------------------

The block has one supply pair, VDD and VSS. The grid is given in the table
below. Widths and pitches are in um.

=====  =====  =====  =========================  ==================================
Layer  Width  Pitch  Level                      Use
=====  =====  =====  =========================  ==================================
M1     0.018  0.54   both                       rails on the cell rows
M2     0.018  0.54   both                       rails on the cell rows
M5     0.12   2.16   both                       straps, over the SRAMs as well
M6     0.288  4.32   both                       straps; the partition's supply pins
M7     0.544  10.8   csm_top                    straps, down to the partition pins
M8     2.0    5.0    csm_top                    mesh
M9     2.0    5.0    csm_top                    mesh; the block's supply pins
=====  =====  =====  =========================  ==================================

The mesh is fed from the SoC's bumps, taken as a 50 um array of 16 um bumps
for each rail, in two rows at y 29 and 79 um. The VDD array starts at x 25
um and the VSS array at x 50 um, half a pitch further east. Each bump feeds
the M9 straps of its rail under its footprint, along its whole length. The
feed points are given in the table below (build/csm_top/3_pdn.sources of
run r14, expanded by flow/power_sources.py into the sign-off
configuration's power sources).

=====  =====  =============  ===========
Rail   Bumps  Straps under   Feed points
              a bump
=====  =====  =============  ===========
VDD    28     84             1,428
VSS    26     78             1,326
=====  =====  =============  ===========

The SoC must place its bumps on this pattern. The drop figures below do
not hold for another, and any drop above the bumps is outside the block's
budget.

4.2 Power and static drop
-------------------------

The power at the bench's workload (test=workload, functional mode, TT) and
the static IR drop are given in the table below, from the sign-off reports
of run r14. The top's drop is measured from the bump feed points to the
partition pins and the top's cells, and the partition's from its M6 supply
pins to its cells. The 3% allowed on each rail is split as 2.5% at the top
and 0.5% in each partition, and the two levels' drops add, since a
partition is fed at its pins.

=========  ==========  ======================  ======================  ======
Level      Power (mW)  Drop VDD                Drop VSS                Limit
=========  ==========  ======================  ======================  ======
csm_top    201.7       1.86% (13.0 mV)         2.12% (14.8 mV)         2.5%
csm_part   44.72       0.33% (2.29 mV)         0.35% (2.42 mV)         0.5%
=========  ==========  ======================  ======================  ======

Added, the two levels drop 2.19% on VDD (15.3 mV) and 2.46% on VSS
(17.2 mV), within the 3%. The worst VDD drop of the top lies at u_part2 and
the worst VSS drop at the crossing buffer u_cdc_buffer.u_buffer0. Both
worst drops of the partition lie at the SRAM clock buffer of u_bank2. The
top's power counts each of the four partitions at the 44.72 mW of the
partition's own run, so the top's own logic and crossing buffers draw
about 22.9 mW.

The analysis counts 4 mW for each fakeram_256x64 and 2.5 mW for each
fakeram7_128x64 and fakeregfile_128x64, 79 mW in an instance of csm_top.
These are estimates, because the SRAM views are typical only.

5 Resets
========

core_rst_n and csi_rst_n are active low and asynchronous to the clocks. Each
must be held low for at least 4 csi_clk cycles with both clocks running, and
either can be asserted alone. Both enter on the west edge. The effects of
each are given in the MEKBUDA-CSM interface specification, section 9. Two of
them reach outside the block:

* A core reset cuts weight packets in progress on every lane group, and
  wgt<g>_tx stays low during it. The precoder's receive side must be reset
  with core_rst_n, or it will wait for the rest of a cut packet.
* After a core reset every user-layer is not ready until the estimator has
  sent its next full report. Requests in the meantime are answered with the
  not-ready status.

A csi reset alone does not affect requests, stored reports or the egress.
csi_ready and req_ready are low while the logic behind them is in reset. A
transfer in the first cycle in which either is high again is accepted.
Each reset port is bounded by one core_clk period (904 ps) from the port,
without clock latency.

6 Egress credit
===============

wgt<g>_credit is a level, one per lane group. The cycles in which the block
may send a beat are given in the MEKBUDA-CSM interface specification,
section 7.4. The receiver must lower the credit while at least 4 of its slots
are still free, which covers the beats already in flight. No credit count is
kept, so nothing needs restoring after a reset. With credit held high each
lane group delivers a 26-beat weight packet every 32 core_clk cycles. Readback
packets leave on lane group 0 between weight packets (MEKBUDA-CSM interface
specification, section 8.2).

7 Test
======

test_mode is static. It is 0 in functional operation and 1 for scan, when
a clock multiplexer at each clock root gives scan_clk to the core and csi
trees and the reset synchronizers are bypassed. scan_en selects shift, and
the functional mode holds it at 0. In shift mode the test ports are timed
against scan_clk with half its period as budget.

The block has 48 chains, given in the table below with their lengths in
run r29. Chains 10g to 10g+9 run through u_part<g>.

=========  ===================  ==========  ===================================  =================
Chains     Logic                Clock       Flops in a chain                     Flops
=========  ===================  ==========  ===================================  =================
0 to 39    u_part0 to u_part3   core_clk    554 in chains 10g to 10g+4,          5,535 a partition
                                            553 in the others
40 to 45   top logic            core_clk    550 in chains 40 to 42, 549 in the   3,297
                                            others
46 and 47  top logic            csi_clk     169                                  338
=========  ===================  ==========  ===================================  =================

A full load of the longest chain (554 flops) takes 5.54 us at 100 MHz. The
SRAM macros, the flops of the two reset synchronizers and the four
weight-port mask registers are not on the chains, so scan does not test
the memories. In run r29 ``make scan-shift`` shifted patterns unchanged
through the 10 chains of the final partition and the 8 chains of the final
top.

Functional traffic in test mode has been simulated on the final netlists
of run r29. The top bench's test reset_core ends with test_mode at 1 and
scan_en at 0, so that both clock domains run on scan_clk while requests
and weight packets pass. ``make testmode-netlist`` builds the bench with
Verilator on the netlists in place of the RTL, at the partition level with
the partition's netlist in the top's RTL and at the top level with both
netlists. It was run after ``make signoff`` and passed at both levels.
Each build takes 16 to 17 minutes at one thread, and the test runs in
about 2 seconds. The cells have no delays, so timing in test mode is left
to static timing.

8 Hand-off views
================

``make views`` writes the hand-off views of both levels from their final
databases into build/views/csm_top/ and build/views/csm_part/, the
partition first. The final databases must come from ``make final ECO=1``.
``make signoff`` runs it after both sign-offs, and the views of run r29
were built that way. Their check (views.rpt) passed 12 of 12 views at each
level. The views of csm_top are given in the table below. Those of the
partition have the same form, named csm_partition.

===========================  =========================================  ===========
File                         View                                       Corners
===========================  =========================================  ===========
csm_top.gds                  layout with fill, the partitions and kit   any
                             cells merged, SRAMs as empty cells (the
                             kit has no SRAM GDS)
csm_top.lef                  abstract: outline, pins, supply pins on    any
                             M9, obstructions
csm_top_{SS,TT,FF}.lib       timing model, one corner each              SS, TT, FF
csm_top.v                    netlist without physical cells (fill,      any
                             taps)
csm_top.physical.v           netlist with every instance and its        any
                             supply pins
csm_top.{SS,TT,FF}.spef      parasitics, OpenRCX                        SS, TT, FF
csm_top.{func,shift}.sdc     constraints of each mode                   func, shift
views.rpt                    check of the views against the final       any
                             database
===========================  =========================================  ===========

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Setup is signed off at SS and hold at FF. The kit has one set of
extraction rules, so the three SPEF files hold the same values. The netlist
of csm_top instantiates csm_partition four times, and the partition's SPEF
is read once for each instance.

9 Sign-off status
=================

The block is not signed off. Both sign-off verdicts of run r29 read
SIGNOFF PASS, with 28 checks passed at csm_part and 29 at csm_top, but
``make signoff`` also runs the project's own checks on the final layouts,
and 3 of its 26 steps failed: the RC correlation at both levels and the
partition's utilization at placement. The results are given in the table
below.

=====================  ===============================================  ===========
Check                  Run r29                                          Verdict
=====================  ===============================================  ===========
csm_part sign-off      28 passed; setup +22.0 ps (SS), hold +3.2 ps     PASS
                       (FF) from wgt_credit against its earliest
                       arrival of -45 ps, IR drop 0.36%, 45.04 mW
csm_top sign-off       29 passed; setup +5.2 ps (SS), hold +8.3 ps      PASS
                       (FF) and +8.3 ps in shift mode (FF), port skew
                       42.8 ps at FF (limit 45.2 ps), IR drop 2.14%,
                       203.07 mW
hand-off views         12 of 12 at each level                           PASS
test-mode run          the top bench's test-mode traffic on both        PASS
                       levels' final netlists
scan shift             10 and 8 chains of the final layouts             PASS
four-state reset       1,033 cycles                                     PASS
endpoint check         no endpoint that met its global-route margin     PASS
                       fails sign-off, at either level
flat timing            functional setup +5.2 ps at SS, hold +6.9 ps at  PASS
                       FF in both modes, +28.7 and +16.1 ps at SS;
                       core_clk skew 53.6, 51.8 and 63.8 ps at SS, TT
                       and FF
clock report           partition pins within 10.3 ps at SS, 9.9 ps at   PASS
                       TT and 9.8 ps at FF, against 15 ps
RC correlation         R within 10% of OpenRCX for 100% of nets over    FAIL
                       20 um at both levels, C for 62.1% (part) and
                       66.4% (top), against 90%
SLVT share             5.34% (part), 15.15% (top), limit 25%            PASS
utilization            48.75% placed (part), band 44 to 48%             FAIL
=====================  ===============================================  ===========

The present RTL (commit d5b6a88) places the partition at 47.85%, inside
the band, and has not yet been taken through a whole ``make signoff``.
The other open items are the cell counts over plan (36,998 placed cells
in the partition of run r29 and 23,757 of the top's own, against about
26,000 and 12,000 planned) and the plan's stage margins that are missed.
Each is recorded in signoff/pending.
