.. ============================================================================
.. r15_trials.rst : the top rebuilt from r14's tree, two trials on the flat
..                  shift-mode hold miss
.. ============================================================================

======================================================================
r15 trials on r14's tree: shift-mode port margin and clock layers
======================================================================

1 Run
=====

Both trials start from run r14's build (commit be526c2), copied, and run
the top's stages by their make targets from the shift-mode hold stage on
(trial A) or from the route stage on (trial B). The partition is r14's in
both. Trial A ran at 12 threads and trial B at 10, so neither repeats run
r14's routes exactly. Neither is a record of ``make signoff``; the closing
run that follows them is r16.

2 Cause of the miss
===================

Run r14 missed flat shift-mode hold at FF by 5.1 ps on paths from input
ports into u_part0. The register arrivals of core_clk in flat timing (r14,
flow/flat_timing.tcl with an added report of the arrival at every register,
shift mode) show the four partitions apart:

==========  ============  ============  ============
Registers   count         SS, early     FF, early
            (shift mode)  mean (ps)     mean (ps)
==========  ============  ============  ============
csm_top     3,423         700.5         459.7
u_part0     5,341         717.1         471.3
u_part1     5,211         682.1         421.9
u_part2     5,211         674.9         418.7
u_part3     5,211         686.8         453.7
==========  ============  ============  ============

At the clock tree (placement parasitics, SS) the tree stage had balanced
the four partition clock pins within 5.3 ps (241.9, 240.4, 236.6 and
238.3 ps). The routed trunks differ by layer: the trunk to u_part0 runs its
second 106 um segment on M4 (107.7 um), the trunk to u_part3 its first
135 um segment on M4 and its second on M6, and those to u_part1 and u_part2
on M6 (report_wire_length on r14's final database). The clock wire value of
the estimate is M5's, so the M4 segments read 24 and 15 ps slower when
extracted than estimated and the M6 segments up to 9 ps faster. On the
final database with the flow's extraction, the partition pins read 281.5,
241.3, 230.5 and 246.6 ps at SS, and 199.1, 144.0, 140.7 and 177.5 ps at
FF (trial A's database, whose trunks were routed again).

3 Trial A: port margin for inputs into a partition
==================================================

The shift-mode hold stage gives paths from an input port into a partition
the 60 ps port margin in place of the 40 ps cross margin (commit 6f938e4).

* Shift-mode stage: 126 port endpoints repaired (r14: 114), 1,107 cells
  added (r14: 1,085).
* Global route: first route -216.8 ps, after repair +16.4 ps setup and
  +12.0 ps hold. Routed: -13.1 ps, and 68 threshold swaps in the ECO stage
  took it to +5.1 ps; hold +7.3 ps at FF.
* Sign-off of the top: SIGNOFF PASS, 30 checks passed. Setup +5.1 ps at
  SS, functional hold +7.3 ps at FF, shift-mode hold +2.6 ps at SS
  (csi_data[57] into u_ingress.packet_kind[1]).
* Flat timing: functional setup +4.2 ps, functional hold +7.0 ps,
  shift-mode setup passes, shift-mode hold +2.1 ps at FF (wgt0_credit into
  u_part0/u_egress.skid_count[1], r14: -5.09 ps). core_clk skew across
  both levels 76.9, 82.5 and 90.4 ps at SS, TT and FF.

The repair added one buffer on the worst path: it stops once the stage's
estimate reads 60 ps, and the path loses 58 ps from that stage to flat
timing, most of it in u_part0's late trunk. The flat check passes, with
little to spare.

4 Trial B: clock routes of the top on M5 to M7
==============================================

Trial A's database from the shift-mode stage, with the top's clock nets
routed on M5 to M7 (in place of M4 to M7) in the route and ECO stages of a
scratch copy of the scripts. Not committed.

* A global route alone of r14's tree, at SS with global-route parasitics:
  the partition pins spread over 15.7 ps (256.5, 249.7, 240.8, 242.5 ps)
  against 33.3 ps on M4 to M7 (271.5, 246.7, 238.2, 249.5 ps); every
  trunk segment went to M6.
* Route: global route +11.0 ps after repair, routed -6.5 ps (trial A:
  -13.1 ps), 18 swaps to +5.6 ps; hold +5.1 ps at FF; no router
  violation left.
* Partition pins on the final database (flow extraction): 254.0, 243.7,
  237.0 and 222.4 ps at SS (spread 31.6 ps, trial A 51.0 ps), and 173.0,
  145.7, 145.8 and 155.0 ps at FF (27.3 ps, trial A 58.4 ps).
* Sign-off of the top, stopped after 12 minutes: the clocks check failed
  on port skew at FF, tx_enable[3]'s register at 255.6 ps against a mean of
  306.3 ps (50.6 ps, 45.2 ps allowed; 2 of 19 port registers). Setup, hold
  and the electrical checks had passed.
* Flat timing with the flow's extraction: shift-mode hold -9.0 ps at FF on
  the top's own registers (u_dispatch.held_layer[5] and 7 more), since the
  top's leaf nets moved to M5 and M6 with the trunks.

The tree stage plans the port registers' taps and the register tree with
the clock wire value of M5. With the clock nets on M5 to M7, the long
port-tap links route on M6 and arrive early. The layer restriction is
therefore not taken; it needs a clock wire value fitted on the layers that
the top's clock nets route on, so that the tree stage balances against it.
