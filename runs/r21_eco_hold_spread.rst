.. ============================================================================
.. r21_eco_hold_spread.rst : the top's ECO hold repair and the spread of builds
.. ============================================================================

===========================================================
r21 The top's ECO hold repair and the spread between builds
===========================================================

1 Runs
======

Development runs, each in a clone of its own with a copy of r20's build
folder, at 12 threads, on the machine that built r20. None is a release
run. Sign-off figures come from ``signoff run signoff/csm_top.toml --only
timing`` (8 checks; the layout and electrical checks not run) and flat
figures from ``make flat-timing``, both on sign-off's extraction.

* r21a: the ECO stage of commit 84e86ed (the top repairs hold with delay
  cells and routes their nets again) on r20's routed top, then the final
  stage, top sign-off timing and flat timing.
* r20, route again: r20's route stage run again from r20's own shift-mode
  database (byte for byte r20's) at 12 threads and the ECO stage of
  7862ae8 after it (record r20, section 6); this run added the final
  stage, top sign-off timing and flat timing on it.
* r19b flat: flat timing on r19b's sign-off export, which r19 did not run.
* r21b: 84e86ed's ECO stage with the shift-mode stage's cross margin at
  48 ps, from r20's clock-tree database: shift-mode stage, route, ECO,
  final, top sign-off timing and flat timing.

2 r21a: hold repaired at the top's ECO stage
============================================

r20's routed top read +6.0 ps of hold at FF against the ECO stage's 8 ps,
on the scan hop u_select.result_data[3][9] to g_slot[10].data_q[8]/SI,
which has no cell to swap. With the new repair the stage found 3 endpoints
under 8 ps, inserted 3 hold buffers, and routed 6 nets again in one
incremental detailed route of the whole top (17 minutes of the stage's
20, 0 violations, no DRT-1231).

================================  ==========  ==========
Figure                            r20         r21a
================================  ==========  ==========
flow, setup WNS at SS             +11.5 ps    +11.9 ps
flow, hold WNS at FF              +6.0 ps     +8.4 ps
top sign-off setup (SS)           +11.5 ps    +11.9 ps
top functional hold (FF)          +6.0 ps     +9.2 ps
top shift-mode hold (SS)          +5.2 ps     +5.3 ps
top shift-mode hold (FF)          +6.0 ps     +9.2 ps
flat setup (SS)                   +9.4 ps     +10.2 ps
flat functional hold (FF)         +6.0 ps     +7.0 ps
flat shift-mode hold (FF)         +6.0 ps     +7.0 ps
skew across levels, SS / TT / FF  53.4 / 49.4 / 57.0  52.3 / 48.3 / 57.0
================================  ==========  ==========

Flat hold now binds inside u_part0 (u_request.row_newest[178] to [189],
+7.0 ps), as in release 1.0 (+7.0 ps).

3 Spread between builds
=======================

Three routed tops from the same inputs at 12 threads: r19b and r20, whose
placements differ in one inverter's orientation (record r20, section 6),
and r20's route stage run again from r20's shift-mode database. The third
routed other wires than r20 from byte-identical inputs.

========================================  ==========  ==========  ==========  ========
Figure                                    r19b        r20         r20, route  Spread
                                                                  again
========================================  ==========  ==========  ==========  ========
flow, routed setup at SS                  +14.3 ps    +11.5 ps    +12.7 ps    2.8 ps
wire length                               257,422 um  257,412 um  257,395 um  27 um
top sign-off setup (SS)                   +14.3 ps    +11.5 ps    +12.7 ps    2.8 ps
top functional hold (FF)                  +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
top shift-mode hold (SS)                  +12.3 ps    +5.2 ps     +5.4 ps     7.1 ps
top shift-mode hold (FF)                  +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
port skew at FF (core_clk)                19.2 ps     20.9 ps     19.8 ps     1.7 ps
flat setup (SS)                           +2.8 ps     +9.4 ps     +9.6 ps     6.8 ps
flat hold at FF, both modes               +6.2 ps     +6.0 ps     +6.0 ps     0.2 ps
skew across levels, SS                    54.7 ps     53.4 ps     53.3 ps     1.4 ps
skew across levels, TT                    50.9 ps     49.4 ps     49.3 ps     1.6 ps
skew across levels, FF                    58.1 ps     57.0 ps     56.5 ps     1.6 ps
========================================  ==========  ==========  ==========  ========

The route alone (r20 against its route run again) moved the top's setup
by 1.2 ps, flat setup by 0.2 ps, shift-mode hold at SS by 0.2 ps, port
skew by 1.1 ps and skew across levels by 0.5 ps at most; hold did not
move. The release run r22 (record r22) started its route from r20's
shift-mode database byte for byte and adds a third route: routed setup
+13.5 ps before its ECO stage, so the route alone moved routed setup by
2.0 ps (+11.5 to +13.5 ps); shift-mode hold at SS +6.1 ps, port skew
20.7 ps and flat setup +9.0 ps keep the others within 1.1 ps. The placement with the turned inverter moved two figures further:

* Shift-mode hold at SS, on the same path in both: from the core tree's
  u_cdc_buffer.drain_toggle[0] into the csi tree's
  u_cdc_buffer.u_sync_drain0.stage1, +12.3 ps in r19b and +5.2 ps in r20;
  the next paths (csi_data[44] into u_ingress.stage1_data[33],
  drain_toggle[1] into u_sync_drain1.stage1) moved alike, by 7.0 and
  5.3 ps. The shift-mode stage reported the same figures for both builds
  (289 cross and 109 port endpoints repaired, +29.1 ps at SS and +10.0 ps
  at FF after repair), so the spread comes after that stage, from the
  other tree and route.
* Flat setup at SS, on the same path in both: u_spine_stage.out_rb_valid
  into u_part0/u_egress.g_readback[1].u_gate.u_icg/ENA, through a chain
  of 15 repeaters. The ECO stage's timing of the top read the partition
  pin u_part0/rb_valid at +15.4 ps in r19b, +22.0 ps in r20 and +22.1 ps
  in r20's route run again (r19b's sign-off read +15.4 ps as well), and
  flat timing reads the path 12.6 and 12.6 ps worse than that, so the
  spread is the top's route of the chain.

4 r21b: cross margin of 48 ps
=============================

The shift-mode stage with the cross margin at 48 ps (40 ps and the 7.1 ps
spread of section 3) on r20's clock-tree database, then the route, the ECO
stage of 84e86ed and the final stage.

* Shift-mode stage: 293 endpoints from ports or other trees under 48 ps
  (r20: 289 under 40), 109 from ports under 60 ps, 1,089 cells added
  (r20: 1,047), +31.7 ps at SS and +10.0 ps at FF after repair.
* Route stage (2,017 s): global route +39.3 / +16.0 ps after repair,
  routed +10.9 ps setup and +6.0 ps hold, and one slew miss.
* ECO stage (1,324 s): 3 hold buffers; the first detailed route stopped
  on DRT-1231 at u_select.token_side[32]/SE, the stage freed that cell's
  4 nets and the second route ended with 0 violations, 10 nets routed
  again. +10.7 ps setup and +8.2 ps hold after it; the slew miss stayed,
  since the top's ECO stage of 84e86ed repaired hold only.
* Top sign-off timing: SIGNOFF FAIL on slack and electrical. Setup
  +10.7 ps, functional hold +8.2 ps at FF, shift-mode hold -6.8 ps at SS
  on the input csi_data[3] into u_ingress.stage1_data[3] (then +5.4 ps on
  csi_data[3] into u_ingress.packet_count[3]), and slew 158.5 ps at SS
  against 150 ps on wire16469/A (one pin, every corner and mode).
* Flat timing: setup +1.1 ps at SS, hold +7.0 ps at FF in both modes,
  skew across levels 58.2 / 54.0 / 61.8 ps at SS / TT / FF; 27,093 cells,
  257,726 um of wire.

The wider cross margin did not give the 5 ps it was meant to keep: the
build moved an input path, which keeps the port margin of 60 ps at the
shift-mode stage, 12 ps under r20's worst input, and flat setup by
8.3 ps from r20's. The trial was not taken. It shows that the spread of
shift-mode hold at SS and of flat setup between builds is larger than
section 3's three tops give, and that no margin of the plan covers it.
The slew miss led the top's ECO stage to repair slew and capacitance
with new cells as well (commit after 84e86ed).

5 Why r19's tree differs from r20's
===================================

r19b's and r20's routed tops differ from the clock tree on. Their placed
databases differ in the orientation of one inverter, but that is not the
cause: the clock-tree stage of the release run r22 (commit 8188d70, 12
threads) started from a placed database byte for byte r19's (sha256
2bbfc2e5...) and built r20's tree byte for byte (5_1_cts.odb f71361b6...).
Six clock-tree stage runs from the same inputs built one of two
databases:

===============================================  ===============  ==========
Run                                              placed database  tree
===============================================  ===============  ==========
r19 (12 threads)                                 2bbfc2e5...      e6257647...
r20 (12 threads)                                 a10bc591...      f71361b6...
r20's placement, run again twice (5 threads)     a10bc591...      f71361b6...
r22 (12 threads)                                 2bbfc2e5...      f71361b6...
r19's placement, r19's settings (3 threads)      2bbfc2e5...      f71361b6...
===============================================  ===============  ==========

The two logs part at the order of the trees' roots: r19's stage tapped the
west trunk, the middle tap and the csi clock in that order, the others
the csi clock first. flow/cts.tcl orders the roots by ``lsort -unique``
over their database handles, whose text holds a memory address, so the
order follows where the nets lie in memory. With the roots sorted by
their names instead, the stage built r19's tree byte for byte (e6257647...,
3 threads, one run). Sorted by their database ids, it built r20's tree
byte for byte from either placement: from r19's (2bbfc2e5...) and from
r20's (a10bc591...), each at 3 threads (f71361b6...). The flow now sorts
the roots by id (commit after bd1ac9b), so its clock-tree stage builds
the tree of r20 and of the release run r22 in every run; the shift-mode
stage repeated r20's database from that tree in every run so far
(b1e0e154..., records r20 and r22). Name order was not taken, since its
tree, r19's, read +2.8 ps of flat setup after r19b's route, under release
1.0's +4.2 ps.

The placement stage turned the inverter _22849_ in two of five runs
(r19 and r22 against r20 and its two repeats); the clock-tree stage's
legalization takes that back.
