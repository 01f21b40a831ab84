.. ============================================================================
.. r29_make_signoff.rst : make signoff with the slew stage
.. ============================================================================

===================================================
r29 make signoff with the slew stage (0a14336)
===================================================

1 Change
========

The RTL, the constraints and every stage up to the ECO stage are run
r28's (commit 1c8d50f). Commit f1df12e adds the slew stage
(flow/eco_slew.tcl, ``make slew``, database 5_4_slew.odb) between the ECO
stage and the final stage: it extracts the ECO stage's database with
OpenRCX, and for each net with a slew or capacitance miss resizes the
driver to the smallest cell of the same function that brings the net 10%
under the limit on those parasitics, keeping the worst setup slack at SS
and hold slack at FF at or above the ECO stage's margins (5 and 8 ps at
the top) or where they stood. Only the resized cells move in
legalization; their nets are routed again in an incremental detailed
route, and the result is extracted again. With no miss the stage passes
the ECO database on unchanged. The legalization, incremental route and
extraction that the ECO stage used move into flow/eco_route.tcl, shared
by both stages. Commit 0a14336 removes the two pending rows of r28's slews.

Cause, from r28 (record r28, section 4): the ECO stage's repair_design
sizes the repeaters that it inserts with only pin loads on their new nets,
and two BUFx2_ASAP7_75t_L repeaters then drove about 90 and 75 um of wire
into BUFx16f inputs, 171.9 and 159.4 ps at SS against 150 ps.

2 Run
=====

r28's clone with its build folder was brought to commit f1df12e and ran
``RECORD=1 make signoff THREADS=12`` from 17:14 to 19:05 on the machine's
clock (the first pass); every stage ran through flow/stage.sh, which kept
the stages whose inputs' content had not changed. Then it was brought to
commit 0a14336, which changes signoff/pending alone, and ran the same
command again from 19:06 to 20:19 (the second pass), in which every layout
stage was up to date and both sign-offs and every project check ran
again. The figures below are the second pass's; its layout is the first
pass's.

What ran again in the first pass, and what it gave:

* csm_part: the ECO stage, since flow/eco.tcl changed (1,163 s). Its
  database came out byte for byte as r28's, so the move of its
  procedures into flow/eco_route.tcl changed nothing it does. The slew
  stage found no miss and passed it on (61 s). The final stage ran
  again (89 s), since its input is now 5_4_slew.odb: the database came
  out as r28's, the SPEF files differ only in their date line, and the
  three abstract views came out the same, so the top's stages up to its
  route stage were kept.
* csm_top: the ECO stage (2,101 s), whose database also came out byte for
  byte as r28's; then the slew stage (1,513 s), the final stage, and
  sign-off.

The top's slew stage report (build/csm_top/5_4_slew.rpt):

::

    figure                         before      after
    setup WNS at SS, ps               4.8        5.2
    hold WNS at FF, ps                8.3        8.3
    slew misses                         2          0
    capacitance misses                  0          0
    drivers resized                     2
    nets routed again                   4
    DRC violations                      0
    route attempts                      1

    pin           kind  value  driver     was                  now                 net  resized
    wire23902/A   slew  171.9  wire25330  BUFx2_ASAP7_75t_L    BUFx4_ASAP7_75t_L  171.9    133.5
    wire23912/A   slew  159.4  wire25334  BUFx2_ASAP7_75t_L    BUFx3_ASAP7_75t_L  159.4    132.0

The stage tries the SL flavour of the same size first, then each wider
size from the driver's own flavour up, so on wire25330 it passed over
BUFx2 SL and BUFx3 L and SL before BUFx4 L; its log does not say on which
test (on r28's final database
with sign-off's parasitics, BUFx3_ASAP7_75t_SL read 136.3 ps, over the
135 ps aim). The incremental detailed route (21 min 38 s) read 128 router
violations, M1 and M2 spacing, after its 0th iteration over the whole top,
as the ECO stage's route did in r28 (348), then 123, 123 and none after
the 3rd iteration. In the first pass, sign-off of the top failed only
on the two pending rows of r28's slews, with nothing failing under them
("remove the row"); every other check passed, 28 in all.

3 Figures
=========

Both levels end in ``SIGNOFF PASS``: ``csm_part`` with 28 checks passed,
``csm_top`` with 29. flow/signoff.sh counted 23 steps passed and 3 failed:
RC correlation at each level (C within 10% for 62.1% and 66.4% of nets,
against 90%) and the partition's utilization at placement (48.75% against
44 to 48%, r25's placement database). The ``--record`` runs of the second
pass wrote runs/signoff.csv, which is taken from this run; against r28's
rows only the top's setup and hold slack, cell area and wire length moved.

With sign-off's extraction; flat timing and the clock figures come from the
project's steps of the same pass.

================================================  ====================  ====================
Figure                                            r28                   r29
================================================  ====================  ====================
csm_part sign-off setup (SS) / hold (FF)          +22.0 / +3.2 ps       +22.0 / +3.2 ps
csm_part IR drop / power                          0.36% / 45.04 mW      0.36% / 45.04 mW
csm_top after the ECO stage, setup / hold         +4.8 / +8.3 ps        +4.8 / +8.3 ps
after the slew stage, setup / hold                n/a                   +5.2 / +8.3 ps
csm_top sign-off setup (SS)                       +4.8 ps               +5.2 ps
csm_top functional hold (FF)                      +8.3 ps               +8.3 ps
csm_top shift-mode hold, FF / SS                  +8.3 / +22.1 ps       +8.3 / +21.9 ps
csm_top slews over 150 ps at SS                   2 (171.9, 159.4 ps)   none
port skew at FF, core_clk (limit 45.2 ps)         42.1 ps               42.8 ps
core_clk skew across levels, SS / TT / FF         54.2 / 52.4 / 64.5    53.6 / 51.8 / 63.8
partition pins' spread, SS / TT / FF (final)      10.3 / 10.0 / 9.8     10.3 / 9.9 / 9.8
flat functional setup (SS)                        +4.8 ps               +5.2 ps
flat hold (FF), functional / shift                +6.9 / +6.9 ps        +6.9 / +6.9 ps
flat hold (SS), functional / shift                +28.7 / +16.0 ps      +28.7 / +16.1 ps
csm_top IR drop / power                           2.14% / 203.07 mW     2.14% / 203.07 mW
mutants caught of 30 and 20, csm_part             30 and 19             30 and 19
mutants caught of 30 and 20, csm_top              29 and 18             29 and 18
coverage, lines / branches, csm_top               99.6% / 98.0%         99.6% / 98.0%
================================================  ====================  ====================

The top's worst setup path is still the readback chain,
u_config.rb_data[19] into u_spine_stage.out_rb_data[19]. The routes of the
slew stage moved the top's core_clk figures by under 1 ps (sign-off's
clock_arrival_core_clk_func_SS 403.6 ps against 404.3 ps in r28) and
port skew by 0.7 ps.

The README's table of clock figures gave r28's partition pins' spread as
14.1 / 13.3 / 13.0 ps, the global-route column of
build/reports/csm_top.clock_kinds.rpt; the final column, which the check
judges, reads 10.3 / 10.0 / 9.8 ps in r28, and r25's reads 7.7 / 7.2 /
7.0 ps. The README now gives the final column.

4 What failed or went unchecked
===============================

* Run r29 is not a build from an empty folder: its stages up to the route
  stage, at both levels, are r28's, which r28 built from an empty folder at
  commit 1c8d50f with the same scripts and inputs (flow/stage.sh kept them
  on their inputs' content). The ECO stages ran again and gave r28's
  databases byte for byte. A build of 0a14336 from an empty folder was not
  run; it takes about 3 h 15 min at THREADS=12.
* The plan's stage margins are still missed at the top placement, the
  clock tree, global route and the ECO stage's setup (+4.8 ps against
  5 ps; +5.2 ps after the slew stage), and in the partition at placement
  and on the credit's hold paths at global route and after the ECO stage
  (signoff/pending). The margin report has no row of its own for the
  slew stage; its final row is read from the database after it.
* Against r24, before the RTL repairs: the top's setup (+5.2 against
  +12.4 ps), the partition's setup (+22.0 against +23.6 ps), flat
  functional hold at FF (+6.9 against +7.0 ps) and port skew (42.8
  against 20.3 ps, under the 45.2 ps limit, over the plan's 40.2 ps aim).
* RC correlation fails at both levels, as in every run since r12, and
  the partition's utilization at placement is over its band
  (signoff/pending).
* The slew stage logs the cell that it takes for a net, not why it passed
  over the smaller ones (slew aim, slew count or slack).
* Each stage script still loads the libraries and the design in its own
  copy of the same lines; the slew stage adds one more copy.
* In the first pass the margin report read "no margin line in eco.tcl"
  for the ECO stage, whose margins had moved into flow/eco_route.tcl, and
  passed. Commit 9a628a6 reads them from eco_route.tcl and fails a stage
  that repairs against the plan without a margin line; the second pass's
  margin reports were written before it.
