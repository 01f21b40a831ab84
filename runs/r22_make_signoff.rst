.. ============================================================================
.. r22_make_signoff.rst : make signoff of release 1.1
.. ============================================================================

==========================================
r22 make signoff of release 1.1 (8188d70)
==========================================

1 Run
=====

A clone of commit 8188d70 with an empty build folder and the locked
limits beside it ran ``RECORD=1 make signoff THREADS=12`` once, from 04:05
to 06:20 on the machine's clock (2 h 15 min), with no stage run by hand.
Beside r20's commit (7862ae8) it carries the top's ECO stage that repairs
hold, slew and capacitance with new cells and routes their nets again
(record r21).

Both levels end in ``SIGNOFF PASS``: csm_part with 28 checks passed, csm_top
with 29. flow/signoff.sh counted 24 steps passed and 2 failed, the RC
correlation of each level, which signoff/pending lists. The ``--record``
runs wrote runs/signoff.csv, which is taken from this run.

2 Clock figures
===============

The clock figures of the plan's targets are given in the table below, for
r16 (release 1.0), r20 and r22, with sign-off's extraction.

================================================  ====================  ====================  ====================  ==========  =======
Figure                                            r16                   r20                   r22                   Target      Met
================================================  ====================  ====================  ====================  ==========  =======
partition pins' spread, SS / TT / FF              51.0 / - / 58.4 ps    9.4 / 8.9 / 8.7 ps    9.6 / 9.1 / 8.8 ps    15 ps       yes
core_clk skew across levels, SS / TT / FF         76.9 / 82.5 / 90.4    53.4 / 49.4 / 57.0    52.9 / 48.8 / 56.9    80 ps       yes
port skew at FF (limit 45.2 ps)                   41.5 ps               20.9 ps               20.7 ps               40.2 ps     yes
flat shift-mode hold (FF)                         +2.1 ps               +6.0 ps               +7.0 ps               +5 ps       yes
top shift-mode hold, worst corner                 +2.6 ps (SS)          +5.2 ps (SS)          +6.1 ps (SS)          +5 ps       yes
================================================  ====================  ====================  ====================  ==========  =======

The partition pins on r22's final database (make clock-kinds): within
1.2 ps at the tree, 14.6 ps apart by the layer values of a global route
of the same database, and 9.6 ps on the final database, the west pair
late.

=================  ==========  ==========  ==========
Pin (late, ps)     SS          TT          FF
=================  ==========  ==========  ==========
u_part0/core_clk   222.6       177.9       154.2
u_part1/core_clk   221.7       177.1       153.3
u_part2/core_clk   213.0       168.9       145.5
u_part3/core_clk   213.0       168.9       145.4
spread             9.6         9.1         8.8
=================  ==========  ==========  ==========

The worst shift-mode hold at SS is the path from the core tree's
u_cdc_buffer.drain_toggle[0] into the csi tree's
u_cdc_buffer.u_sync_drain0.stage1 (+6.1 ps; r20 +5.2 ps on the same
path).

3 Sign-off figures
==================

================================================  ====================  ====================  ====================  =======
Figure                                            r16                   r20                   r22                   Held
================================================  ====================  ====================  ====================  =======
csm_part setup (SS) / hold (FF)                   +23.6 / +7.0 ps       +23.6 / +7.0 ps       +23.6 / +7.0 ps       yes
csm_top setup (SS)                                +5.1 ps               +11.5 ps              +12.9 ps              yes
csm_top functional hold (FF)                      +7.3 ps               +6.0 ps               +9.2 ps               yes
flat functional setup (SS)                        +4.2 ps               +9.4 ps               +9.0 ps               yes
flat functional hold (FF)                         +7.0 ps               +6.0 ps               +7.0 ps               yes
csm_top IR drop                                   2.12%                 2.12%                 2.12%                 yes
csm_top power at the workload                     201.74 mW             201.58 mW             201.58 mW             yes
csm_top cells (no tap or fill)                    n/r                   27,040                27,043                -
csm_top SLVT share                                12.72%                13.62%                13.62%                yes
RC correlation, C (part / top)                    66.2% / 68.8%         66.2% / 66.9%         66.2% / 67.1%         no
================================================  ====================  ====================  ====================  =======

The ECO stage found 3 hold endpoints under its 8 ps at the top (worst
+6.0 ps, the scan hop u_select.result_data[3][9] to
u_select.g_slot[10].data_q[8]/SI), inserted 3 hold buffers and routed 6
nets again in one incremental detailed route (0 violations, no DRT-1231;
1,175 s for the stage). Flat functional hold now binds inside u_part0,
u_request.row_newest[178] to [189], at +7.0 ps as in r16. The partition's
routed database is byte for byte r18's to r20's (f7f13b62...).

4 Setup from global route to sign-off
=====================================

====================================  ====================  ====================  ====================
Figure                                r16                   r20                   r22
====================================  ====================  ====================  ====================
global route after repair             +16.4 / +12.0 ps      +38.9 / +16.0 ps      +38.9 / +16.0 ps
routed setup / hold, before the ECO   -13.1 ps / n/r        +11.5 / +6.0 ps       +13.5 / +6.0 ps
threshold swaps of the ECO stage      68                    0                     0
after the ECO stage (flow)            +5.1 ps               +11.5 / +6.0 ps       +12.9 / +8.3 ps
top sign-off setup                    +5.1 ps               +11.5 ps              +12.9 ps
====================================  ====================  ====================  ====================

flow/setup_loss.py on the worst 100 routed endpoints::

    slack change, mean                    -10.0
      clock part (capture - launch)        +0.9
        launch arrival                     +3.8
        capture arrival                    +4.7
      data part (data delay)              -11.2
      rest (setup time, pessimism)         +0.3

The ECO stage's hold buffers cost 0.6 ps of setup.

5 Margins
=========

``make margins`` passes at both levels. At the top 12 of its 16 judged
figures meet the plan's margins (r20: 10). The misses: placement setup
(-34.1 ps against the plan's 45 ps; the specification's bar at placement
is -45 ps), shift-mode hold after the tree at its base margin only, global
route setup (+38.9 ps of 40), and hold after the detailed route (+6.0 ps
of 8), which the ECO stage repairs to +8.3 ps.

6 Repeatability
===============

The partition repeated: its routed database is byte for byte r18's to
r20's (12 and 13 threads, two machines).

The top's placed database is byte for byte r19's (2bbfc2e5...), with the
inverter _22849_ turned against r20's, and its clock-tree and shift-mode
databases are byte for byte r20's (f71361b6..., b1e0e154...): the
clock-tree stage's legalization takes the turn back. Record r21,
section 5, gives the cause of r19's other tree. The route differs from
r20's, as the route stage does from equal inputs: routed +13.5 ps against
r20's +11.5 ps and +12.7 ps for r20's route run again, wire length 257,393
um after the route stage (r20 257,412 um).

7 Other steps
=============

The test-mode run passed on both levels' final netlists, the views at
each level, scan shift at both levels (10 chains of 1,072 bits in the
partition), the four-state check, the endpoint checks, the clock report,
the skew at the tree, the margins, SLVT share (5.33% and 13.62%) and
utilization (49.59%). RC correlation reads C within 10% for 66.2% of the
partition's nets and 67.1% of the top's, R 100% at both. The top's final
layout is runs/r22_csm_top_final.png.
