.. ============================================================================
.. r11_clean_build.rst : both levels rebuilt in a clean clone, with sign-off
.. ============================================================================

=====================================================================
r11 Both levels rebuilt in a clean clone, both signed off in full
=====================================================================

1 Run
=====

Both levels were built in a separate clone of the repository whose build
folder started empty. The partition's stages from synthesis to detailed
route ran there by make on the scripts of commit d175de0 (6 threads, detailed
route at 8). The clone was then brought to commit e3ef30a, whose eco.tcl
differs, and ``make final`` and ``make abstract LEVEL=csm_part ECO=1`` (8
threads) ran the partition's ECO, final and view stages again; then to
commit c51ab35, whose floorplan, clock-tree and shift-hold scripts differ:
those three partition stages ran again at 6 threads and wrote the same
databases byte for byte, so the stages after them stayed up to date. On
commit a352871, ``RECORD=1 make signoff THREADS=8`` then built the top from
synthesis, beside the partition's sign-off (6 jobs). The top's route stage
stopped on one router marker (section 4), so its ECO and final stages were
run by their stage commands, as ``make final ECO=1`` gives them, followed by
the rest of flow/signoff.sh's steps (top sign-off with ``--record`` at 12
jobs and the project's checks).

``make signoff`` has therefore still not run from a clean checkout in one
go: it stops at the top's route stage when the router leaves a marker that
the ECO stage would mend.

2 Changes after r10
===================

* Rows stop 2.16 um from the top's macros' west and east sides (was 0.54),
  since r10's markers came from repair buffers 0.6 and 1.3 um west of
  u_part1.
* The mask registers' taps aim at the tree's mean (was 45 ps past it), and a
  link repeater whose midpoint falls on a partition stands at the nearest
  point outside it, so that the link's slew is judged where the repeater
  will stand. Mask register 1 is held at port 2, as register 3 is: at port 1
  its link crosses u_part1 from the spine, 146 um without room for a
  repeater, and the only tap under the link-slew limit came 118 ps after the
  mean on the first tree of this run; held at port 0, global placement
  diverged (GPL-0305 after 3,850 iterations).
* The shift-hold stage reads the cell libraries without the clock gates'
  scan-enable condition, as OpenSTA otherwise leaves every gated register
  untimed in shift mode (r10's failing ingress endpoints went untimed there),
  and keeps 60 ps on paths from input ports into the tree behind the scan
  delay chain (r10: 42 ps worse at sign-off than at that stage). The stage
  fails if no library has the condition (``make flow-selftest``, case
  shift_hold_libs, 13 of 13 cases caught).
* flow/signoff.sh runs the partition's sign-off beside the top's layout, and
  stops before the top's sign-off when the top's layout failed.

3 Result
========

Partition (clone, views from its ECO database): ECO stage 11 hold swaps, 2
nets routed again, 2,121 s; final setup +29.9 ps, hold +6.1 ps (OpenRCX),
41,990 cells. ``signoff run signoff/csm_part.toml -j 6 --record``: SIGNOFF
FAIL, 25 passed; failed clocks: clock slew 62.2 ps at TT against 60 ps on
9 of 5,341 clock pins (u_request.row_oldest[191]; r08's route read 58.0 ps
on the same leaf net). Setup +24.8 ps (SS), hold +7.6 ps (FF), IR drop 0.30%
(VDD) and 0.35% (VSS), 44.75 mW; DRC, LVS, routing, equiv, gatesim, bench,
coverage, mutants and rtl pass. Project checks: scan shift PASS (10 chains x
1,072 bits), SLVT 4.77% of 41,990 cells, utilization 47.46% placed and
52.05% final, endpoint check PASS, RC correlation FAIL (R 30.8%, C 64.4%).

Top: placed setup -16.0 ps, 20,223 placed cells; clock tree +27.3 / +6.0 ps,
the four mask registers' taps within 5 ps of the mean (435.9 to 443.5 ps
against 438.8 ps), link slews 30 to 68 ps; shift-hold stage -62.0 / -69.1 ps
before, +28.7 / +7.4 ps after at SS / FF (359 endpoints, 1,204 cells); global
route +17.5 / +6.0 ps, overflow 0; detailed route 3,850 s, 1 marker; routed
setup -1.8 ps, ECO 18 setup and 4 hold threshold swaps, the marked net routed
again, 0 markers, 2,379 s; final setup +4.2 ps, hold +0.7 ps (OpenRCX),
24,016 cells, 247,180 um of wire, latest core_clk sink 495.3 ps (r10:
575.1 ps).

``signoff run signoff/csm_top.toml -j 12 --record``: SIGNOFF FAIL, 24
passed. Setup +4.2 ps and hold +0.7 ps; shift-mode hold now passes at SS,
TT and FF (+25.3, +11.4 and +0.7 ps; r10: -50.3 ps at SS), so slack failed
only on its stale pending row, since removed. DRC, LVS, routing, equiv,
gatesim, bench, coverage, mutants, rtl, crossings, IR (1.87% VDD, 2.11%
VSS), power (201.65 mW), macros and grid pass. Failed levels (the
partition's run says FAIL); open clocks: tx_enable[2] 53.7 ps (TT) and
66.4 ps (FF) before the mean, limit 45.2 ps, as the mean rose 32 ps from the
tree to the final views; open electrical: 18 slews at SS, worst 192.5 ps on
a long net's repeater.

Project checks on the top: scan shift PASS (8 chains x 1,032 bits); SLVT
8.68% of 24,016 cells; endpoint check PASS; RC correlation FAIL (R 27.2%,
C 39.4%); flat timing: functional setup -5.2 ps at SS, functional hold
+0.7 ps at FF, shift hold -8.5 ps at FF (3 endpoints); core_clk skew across
both levels 83.8, 90.4 and 99.6 ps at SS, TT and FF, within 100 ps (r10:
165.9, 129.2, 113.8 ps).

4 Router marker
===============

The route stage left one Metal Spacing marker on M2 between net11133 and
u_part1's obstruction, at x 217.283 um (the partition starts at 217.30).
The net runs from repeater wire11134, 9.4 um west of the partition, to
wire11133 in the spine strip: no cell stood near the edge, so the wider row
halo did not prevent it. The ECO stage routed the net again, clean.

5 Next
======

* The route stage should hand router markers to the ECO stage, which mends
  them and fails on any left, so that make signoff runs in one go.
* Port taps: aim about 30 ps past the mean, the rise from tree to final.
* The partition's clock leaf u_request.row_clk needs a stronger or split
  driver (62.2 ps at TT).
* Slews on long repeated nets and flat-timing shift hold.
