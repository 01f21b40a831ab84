.. ============================================================================
.. r08_signoff_part_route_top.rst : partition signed off, top detailed route
.. ============================================================================

=====================================================
r08 Partition signed off, top through detailed route
=====================================================

1 Run
=====

The build folder was empty at the start. The partition was built by
``make final LEVEL=csm_part ECO=1`` and ``make abstract LEVEL=csm_part`` on
commit f17aa39, whose partition flow equals that of r07. ``signoff run
signoff/csm_part.toml --record`` wrote runs/signoff.csv (commit c3e5494), and
a full ``signoff run signoff/csm_part.toml -j 6`` followed on commit cc95d90.

The top was built by make from the frozen RTL (commit b6acdb1) with its
back-end settings of commit 748e913 and the route script of the commit that
added this record. Its placement, clock tree and global route are those of
``make final LEVEL=csm_top`` on that tree.

2 Changes
=========

* Each lane group has its own weight-port mask register, released in a
  chain after the core reset (RTL). Bench 17/17, four-state simulation
  passed, mutants of the top 2 of 2 items with the same three listed
  survivors, coverage as in the README.
* Each mask register is held beside its tx port through placement, and is
  hung on the balanced clock tree like the SRAMs (tapped_registers).
* The RC self-test extracts its fixture's parasitics at test time.

With the tapped-register change, the partition's clock-tree stage was run
again and gave a database equal byte for byte to the one above.

3 Result
========

Partition
---------

The partition's figures equal r07's to the last digit. The full run::

    SIGNOFF PASS csm_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

==================================  ==================================
Figure (sign-off, r08)              Value
==================================  ==================================
Setup slack, func, SS               +27.3 ps
Hold slack, func                    +8.7 ps
Port-register skew, SS/TT/FF        16.9 / 14.0 / 12.5 ps (limit 45.2)
Clock-pin slew at TT, worst         58.0 ps (limit 60)
IR drop, VDD / VSS                  0.30% / 0.33% (limit 0.5%)
Power on the workload, TT           44.76 mW
Cell area                           5,677 um2
Die                                 149.04 x 100.71 um, 15,010 um2
==================================  ==================================

The project's checks on the final partition (make, same tree):

* scan shift on 6_final.odb: 10 chains, 1,072 bits each, PASS.
* endpoint check, global route against sign-off: passed.
* SLVT share: 4.72% of 42,193 cells, PASS.
* utilization: 47.46% placed (band 44 to 48%), 52.17% final.
* RC correlation against OpenRCX, nets over 20 um (2,783): FAIL. With the
  layer values in use, R within 10% for 31.0% of nets and C for 65.0%;
  with the fitted values of flow/rc_fit.tcl, R 100% and C 62.8%. C per net
  varies with its neighbours more than any layer value can follow.

Top
---

==============================  ==============  ==============
Figure (flow, SS)               r07             r08
==============================  ==============  ==============
Placed setup WNS                -6.4 ps (r04)   -16.6 ps
Mean register arrival, core     436.5 ps        430.8 ps
Mean register arrival, csi      224.3 ps        228.7 ps
Global route setup WNS, core    -47.2 ps        +16.4 ps
Global route hold WNS, FF       +6.0 ps         +6.0 ps
Global route overflow           0               0
Reset-port bound, worst         n/k             -51.1 ps
==============================  ==============  ==============

At placement the single mask register stood at the west end and wgt3_tx
missed by 56.4 ps over 510 um of wire; beside the ports the worst placed
path is u_config.rb_last (-16.6 ps), which the tree's repair meets. The
clock tree put mask registers 0 to 2 within 13 ps of the mean, but mask
register 3 at 585.0 ps against a mean of 430.8 ps: the nearest tree net in
the arrival window lies 230 um away at the middle tap.

The first detailed route of the top reached 0 violations in 57 minutes, and
the stage then stopped on a report error (the route gate's loop overwrote the
stage's start time). Its database was lost when the stage was restarted, and
the route was run again on the fixed script; its figures are in section 4.

4 Top route and final views
===========================

The second route (make, ECO stage not run) gave 0 router violations and 0
antenna violations in 3,605 s of detailed routing on 8 threads, 239,444 um of
wire. The final stage wrote the GDS and the views with OpenRCX parasitics
(picture: r08_csm_top_final.png)::

    setup WNS at SS                         -39.8 ps  (TNS -690.4 ps)
    hold WNS at FF                            1.4 ps
    core_clk arrival at SS, mean            462.9 ps
    _20149_/B (reset bypass, core_rst_n)    -39.80 (VIOLATED)
    u_spine_stage.spare_data[13]/D          -37.14 (VIOLATED)

Besides the reset bounds, register paths miss by up to 37.1 ps with
extracted parasitics where global route had +16.4 ps: the mean arrival rose
by 32 ps from the clock tree to the final views. The ECO stage was not run
on the top, and hold at FF (+1.4 ps) is below the plan's 6 ps margin.

5 Open
======

* The top's ECO stage, sign-off, flat timing, skew across levels, scan
  shift on its final netlist and RC correlation have not been run on r08.
* The top's final views miss setup by 37.1 ps on register paths at SS.
* Mask register 3 of the top is clocked 154 ps after the mean (flow, SS),
  beyond the 45 ps that the specification allows at port registers.
* The reset ports' bounds miss by up to 51.1 ps at the top's global route.
* RC correlation on the partition misses its 90% goal for C.

n/k: not kept.
