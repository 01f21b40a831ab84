.. ============================================================================
.. r12_make_signoff.rst : make signoff from a clean checkout, in one go
.. ============================================================================

======================================================================
r12 make signoff from a clean checkout, both levels in one go
======================================================================

1 Run
=====

A separate clone of the repository at commit 94e1852, whose build folder
started empty, ran ``RECORD=1 make signoff THREADS=13`` once, from the
technology set-up and synthesis of the partition to the top's sign-off and
the project's checks, with no stage run by hand. Every stage, detailed
routing included, ran at 13 threads; the partition's sign-off ran beside the
top's layout at 2 jobs, the top's at 13. The run took 4 h 13 min (16:22 to
20:35 on the machine's clock). flow/signoff.sh counted 10 steps passed and
7 failed: the two sign-off runs (neither ends in SIGNOFF PASS), flat timing,
the endpoint check at both levels and RC correlation at both levels.

This is the first run of ``make signoff`` that went through from a clean
checkout: both levels have a routed database, GDS and a full sign-off
report built by it.

2 Changes after r11
===================

* The route stage hands up to 20 router markers to the ECO stage when
  ECO=1 follows (the ECO stage routes their nets again and fails on any
  left); without the ECO stage, flow/route_clean.sh keeps the final views
  off a database with markers. ``make flow-selftest``: 15 of 15 bad cases
  caught, among them the two new ones (a report with 3 markers, a report
  without the line).
* The clock-tree stage splits a leaf net whose estimated clock slew at SS
  is over 50 ps into two halves, each on its own twin of the leaf buffer.
* make signoff routes at its THREADS and gives the partition's sign-off
  the cores that the top's layout leaves.

3 Result: csm_part
==================

Clock tree: one leaf split (clknet_leaf_6_u_request.row_clk, 56.4 ps
estimated, into 15 and 15 sinks), worst leaf 47.3 ps estimated at SS. Route:
global route clean, detailed route 2,218 s at 13 threads, 0 markers. ECO: 49
hold swaps, 36 hold buffers and 15 slew buffers, 101 nets routed again in two
attempts (the first stopped on DRT-1231 at the SE pin of
g_lane[11].u_lane.polarization_2, whose nets were then freed, its clock
leaf among them), 3,086 s; setup +18.9 to +19.3 ps, hold -0.9 to -8.4 ps
(OpenRCX). Final: 42,222 cells, 196,729 um of wire.

``signoff run signoff/csm_part.toml -j 2 --record``: SIGNOFF FAIL, 23
passed. Setup +15.5 ps (SS); the clock slew limit now passes (59.6 ps at TT
against 60; r11 62.2 ps), so its pending row failed as stale and is
removed. Failed:

* slack: hold -8.4 ps at FF and -3.4 ps at TT in both modes, 1 of 11,081
  endpoints, from g_lane[4].u_lane.rotated_q[8] straight into the scan input
  of u_unpack.waiting_entry[197]. The launch register sits on
  clknet_leaf_29_g_lane[0].u_lane.clk, the clock leaf that the ECO stage's
  second route attempt freed; routed again, it moved the arrivals after
  hold repair to 6 ps, and the path has no cell to repair.
* electrical: 10 pins over the 150 ps slew limit at SS, worst 167.7 ps at
  the clock pins of the clock gates of u_egress.g_readback[0] and [1], on
  the gates' tap net (30 gates on one BUFx24), which read 123.4 ps at the
  clock tree.

IR drop 0.35%, 44.77 mW; DRC, LVS, routing, equivalence, gate-level
simulation, bench, coverage, mutants, rtl, crossings and power pass.
Project checks: scan shift PASS (10 chains x 1,072 bits), SLVT 4.75% of
42,222 cells, utilization 47.46% placed and 52.21% final, endpoint check
FAIL (the hold endpoint above met +13.4 ps at global route), RC correlation
FAIL (R 30.1%, C 65.1%).

4 Result: csm_top
=================

Placement as in r11 (setup -16.0 ps, 20,223 placed cells). Clock tree: two
leaves split, +27.3 / +6.0 ps, the mask registers' taps within 1.3 ps of the
mean at SS. Shift-hold stage -72.7 / -67.5 ps before, +31.1 / +8.1 ps after
(SS / FF). Global route +18.0 / +6.0 ps, overflow 0; detailed route 3,312 s
at 13 threads, 0 markers (so no marker was handed over). ECO: 5 hold swaps,
no routing, 103 s. Final: setup +9.4 ps, hold -0.0 ps (OpenRCX), 24,066
cells, 247,031 um of wire.

``signoff run signoff/csm_top.toml -j 13 --record``: SIGNOFF FAIL, 24
passed. Setup +9.4 ps (r11 +4.2 ps). Failed slack: hold -0.04 ps at FF in
the functional mode (u_select.g_slot[1].data_q[20] to
u_select.result_data[1][20]) and -2.4 ps in shift mode (input wgt3_credit to
u_part3, 2 endpoints). Open, under their pending rows: port skew of
tx_enable[2] 50.4 ps early at FF against 45.2 ps (TT and SS now pass; r11
53.7 ps at TT, 66.4 ps at FF), 13 slews at SS (worst 187.0 ps on repeater
wire11244; r11 18 and 192.5 ps), and levels, which follows the partition's
FAIL. DRC, LVS, routing, equivalence, gate-level simulation, bench,
coverage, mutants, rtl, crossings, IR drop (1.87% VDD, 2.11% VSS) and power
(201.77 mW) pass.

Project checks: scan shift PASS (8 chains x 1,032 bits); four-state reset
simulation PASS (1,033 cycles); SLVT 8.65% of 24,066 cells; endpoint check
FAIL (u_select.result_data[1][20]/D met +6.3 ps at global route); RC
correlation FAIL (R 27.8%, C 40.4%); flat timing FAIL: functional setup
-4.2 ps at SS, functional hold -8.4 ps at FF (the partition's own miss, in
each copy), shift hold -17.9 ps at FF (u_part3/u_egress.skid_count[1]);
core_clk skew across both levels 83.4, 91.0 and 110.8 ps at SS, TT and FF,
over 100 ps at FF (r11 99.6 ps).

Die sizes at the frozen outline: csm_part 149.04 x 100.71 um (15,010 um2),
csm_top 688.28 x 114.75 um (78,981 um2).

5 Trials after the run
======================

* An ECO on r11's routed top that also repaired slews with repair_design
  (2 threads, scratch folder): 104 buffers in 92 nets, 199 nets routed
  again, 0 markers after 2 h 20 min, but slews rose from 18 to 28 and hold
  fell from +0.5 to -4.2 ps. The top's ECO stage keeps to threshold swaps.
* Aiming the mask registers' taps at SS and FF at once (the FF arrival read
  from the capture clock delay of a hold or removal check): the clock tree
  of r12's placed top offered no tap nearer than 27.7 ps to the aim at the
  worse corner for the registers at port 2, whose links run about 66 ps
  later against the mean at SS than at FF. Not kept.
* The clock-tree stage's split, widened to every buffered clock net of four
  sinks or more (45 ps for nets that clock registers, 100 ps for the others,
  such as the gates' tap), was run as the clock-tree stage alone on r12's
  placed partition (8 nets split, among them the gates' tap at 120.8 ps
  estimated; worst 43.4 and 71.3 ps after; setup +27.2 ps, hold +12.0 ps,
  4,005 hold buffers against 4,899; all in the first round, which the later
  rule for repeated splits leaves as it is) and on r12's placed top (4 nets; one net
  stays at 49.2 ps, which a further split did not lower, as its slew comes
  from its driver's input). It is not yet routed.

6 Next
======

* Route both levels with the widened split and the ECO stage's clock-leaf
  rule (a stuck pin's cell keeps its clock net's wires unless that pin is
  on it), then sign off again.
* The mask registers' port skew at FF, the top's slews on long repeated
  nets, flat-timing shift hold and skew at FF, RC correlation.
