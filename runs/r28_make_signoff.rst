.. ============================================================================
.. r28_make_signoff.rst : make signoff with the credit's hold in the partition
.. ============================================================================

==================================================================
r28 make signoff with the credit's hold in the partition (1c8d50f)
==================================================================

1 Change
========

The RTL is run r25's (commit 06bfdc2 and the top's bench of e65b3d5). The
partition takes the hold of its wgt_credit input itself, from an earliest
arrival 45 ps before its mean clock arrival, and flow/hold_guard.tcl keeps
the credit's nets and its setup paths within 40 ps of its worst out of
every hold repair and out of the ECO stage's hold swaps, with an unguarded
pass at a margin of 0 after each guarded repair (records r26 and r27).
The top's flow is unchanged.

2 Run
=====

A clone of commit 1c8d50f with an empty build folder and the locked limits
beside it ran ``RECORD=1 make signoff THREADS=12`` from 12:11 to 15:24 on
the machine's clock, with no stage run by hand. The partition's placement
database came out byte for byte as r25's. ``csm_part`` ends in ``SIGNOFF
PASS`` with 28 checks passed. ``csm_top`` ends in ``SIGNOFF FAIL``: 27
checks pass, the electrical check fails on two slews and the slack check on
its pending row for the credit miss, which no longer misses (sign-off:
"nothing fails under the pending row"). flow/signoff.sh counted 22 steps passed and 4 failed: the top's sign-off,
RC correlation at each level (C within 10% for 62.1% and 66.4% of nets,
against 90%) and the partition's utilization at placement (48.75% against
44 to 48%, r25's placement database).
The ``--record`` runs wrote runs/signoff.csv, which is taken from this run.

3 Figures
=========

With sign-off's extraction; flat timing and the clock figures come from the
project's steps of the same run.

================================================  ====================  ====================  ====================
Figure                                            r24                   r25                   r28
================================================  ====================  ====================  ====================
csm_part placed cells                             36,207                36,998                36,998
csm_part setup at placement / global route        +18.3 / n/r ps        +7.3 / +18.6 ps       +7.3 / +19.6 ps
csm_part sign-off setup (SS) / hold (FF)          +23.6 / +7.0 ps       +30.3 / +7.4 ps       +22.0 / +3.2 ps
csm_part view of wgt_credit: hold FF / setup SS   n/r                   88.0 / 147.2 ps       54.2 / 150.2 ps
csm_part IR drop / power                          0.35% / 44.72 mW      0.36% / 45.03 mW      0.36% / 45.04 mW
csm_top placed cells                              22,954                23,757                23,757
csm_top setup at placement (SS)                   -34.1 ps              -17.5 ps              -18.3 ps
csm_top global route setup / hold                 +38.9 / +16.0 ps      -0.8 / +16.0 ps       +39.2 / +16.0 ps
csm_top routed setup / hold, before ECO           +12.7 / +6.0 ps       -11.5 / +4.7 ps       -4.1 / +5.9 ps
after the ECO stage                               +12.4 / +8.4 ps       -12.7 / +7.9 ps       +4.8 / +8.3 ps
csm_top sign-off setup (SS)                       +12.4 ps              -10.8 ps              +4.8 ps
csm_top functional hold (FF)                      +9.2 ps               +7.9 ps               +8.3 ps
csm_top shift-mode hold, worst corner             +5.9 ps (SS)          +7.9 ps (FF)          +8.3 ps (FF)
port skew at FF, core_clk (limit 45.2 ps)         20.3 ps               24.9 ps               42.1 ps
core_clk skew across levels, SS / TT / FF         52.5 / 48.5 / 56.9    50.4 / 50.2 / 60.7    54.2 / 52.4 / 64.5
flat functional setup (SS)                        +10.5 ps              -32.9 ps              +4.8 ps
flat hold (FF), functional / shift                +7.0 / +7.0 ps        +7.4 / +7.4 ps        +6.9 / +6.9 ps
flat hold (SS), functional / shift                +25.6 / +3.4 ps       +29.6 / +29.6 ps      +28.7 / +16.0 ps
csm_top IR drop / power                           2.12% / 201.58 mW     2.14% / 203.05 mW     2.14% / 203.07 mW
mutants caught of 30 and 20, csm_part             30 and 20             30 and 19             30 and 19
mutants caught of 30 and 20, csm_top              29 and 18             29 and 18             29 and 18
================================================  ====================  ====================  ====================

The partition's sign-off hold (+3.2 ps) is on the credit into
u_egress.wgt_data[61], judged against the earliest arrival of -45 ps; its
worst hold between registers is +6.8 ps (shift mode, FF). Against the old
earliest arrival of 0 that credit path would read about +48 ps. At the
top, the credit inputs kept +28.1 to +37.1 ps of setup on the ECO stage's
estimate of the routed database (r25: -11.5 ps), and the top's worst
setup is now on the readback chain, u_config.rb_data[19] into
u_spine_stage.out_rb_data[19] (+4.8 ps at sign-off and in flat timing),
which routed at -4.1 ps and reached +4.8 ps with the ECO stage's 10
threshold swaps. The top's shift-mode stage still added cells to the
credit nets under its port margin of 60 ps. Port skew at FF (42.1 ps)
stays under its limit of 45.2 ps with 3.1 ps to spare (r24: 20.3 ps).

4 The top's slews
=================

Sign-off's electrical check fails at SS in both modes on two pins:

::

    slew/func/SS: wire23902/A 0.1719 ns, wire23912/A 0.1594 ns (at most 0.15)

Both are inputs of BUFx16f_ASAP7_75t_R repeaters, each driven by a
BUFx2_ASAP7_75t_L (wire25330, wire25334) over about 90 and 75 um of wire:
the ECO stage's repair_design put those drivers in, and its own estimate
read 1 slew miss before it and 2 after. On the final database with
sign-off's SS parasitics, the SL flavour of BUFx2 (same footprint, no
routing) takes the pins to 158.7 and 146.2 ps, and BUFx3_ASAP7_75t_SL to
136.3 and 124.2 ps; BUFx3 is wider, so the two cells must be placed and
their nets routed again, an ECO of about 20 minutes at the top with the
incremental detailed route of the whole top, and the top signed off again.
That ECO was not run.

5 What failed or went unchecked
===============================

* The top's sign-off fails on the two slews (section 4), so this layout is
  not signed off; release 1.1 (run r22) remains the last layout with
  ``SIGNOFF PASS`` at both levels.
* The top's setup (+4.8 ps) and the partition's setup (+22.0 ps) are
  under r24's (+12.4 and +23.6 ps), and the top's port skew rose to
  42.1 ps; the partition's hold figure is judged against a stricter
  budget than r24's (section 3).
* RC correlation fails at both levels, as in every run since r12
  (signoff/pending): C within 10% for 62.1% and 66.4% of nets.
* The partition's utilization at placement, 48.75% against 44 to 48%, and
  the plan's stage margins (``make margins``): at the top placement,
  the clock tree, global route and the ECO stage's setup (+4.8 ps against
  5 ps); in the partition placement setup and hold at global route and
  after the ECO stage, on the credit's paths (signoff/pending).
* The stopped runs r26 and r27 say nothing of the top with their views.
