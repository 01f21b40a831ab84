.. ============================================================================
.. r16_make_signoff.rst : closing make signoff, flat timing passes
.. ============================================================================

======================================================================
r16 closing make signoff, SIGNOFF PASS at both levels, flat timing met
======================================================================

1 Run
=====

A clone of commit 6f938e4 with an empty build folder ran
``RECORD=1 make signoff THREADS=13`` once, from 05:49 to 07:53 on the
machine's clock (2 h 04 min), with no stage run by hand. The detailed routes
took 2,083 s for the partition's whole final stage and 2,451 s for the top's
route stage. flow/signoff.sh counted 21 steps passed and 2 failed: RC
correlation at both levels.

Both sign-off runs, with --record, end in SIGNOFF PASS::

    SIGNOFF PASS csm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no locked folder
beside it. The hand-off views of both levels were built and checked
(``make views``).

2 Changes after r14
===================

* The shift-mode hold stage gives paths from an input port into a
  partition the 60 ps port margin instead of the 40 ps cross margin
  (record r15, trial A).

Every other stage input is as in r14. The partition came out identical to
r14's (the same sign-off figures to 0.1 ps), and the top identical to
trial A of record r15.

3 Results
=========

The violations by class are given in the table below for the last three
closing runs. A dash means none.

===============================  ====================  ====================  ====================
Class                            r13                   r14                   r16
===============================  ====================  ====================  ====================
setup, sign-off                  -                     -                     -
functional hold, sign-off        -                     -                     -
shift hold, sign-off             -                     -                     -
slew over 150 ps                 -                     -                     -
capacitance                      -                     -                     -
port skew                        -                     -                     -
skew across levels (100 ps)      -                     -                     -
flat timing                      setup -14.1           shift hold -5.1       -
RC correlation, R / C            part 29.6 / 64.3%,    part 100 / 66.2%,     part 100 / 66.2%,
                                 top 36.3 / 36.2%      top 100 / 68.8%       top 100 / 68.8%
endpoint check                   -                     -                     -
===============================  ====================  ====================  ====================

The main figures of both levels are given in the table below.

==================================  ==================  ================
Figure                              csm_part            csm_top
==================================  ==================  ================
setup at sign-off (SS)              +23.6 ps            +5.1 ps
hold at sign-off, functional (FF)   +7.0 ps             +7.3 ps
hold at sign-off, shift mode        +7.0 ps (FF)        +2.6 ps (SS)
placed cells                        36,207              22,954
final cells                         38,220              26,260
hold buffers at the clock tree      1,203               502
utilization, placed / final         47.53% / 49.59%     n/a
tree skew SS / FF / TT, estimated   30.6 / 25.6 /       40.5 / 62.2 /
                                    25.9 ps             52.6 ps
power at the workload               44.72 mW            201.74 mW
static IR drop, VDD / VSS           0.33% / 0.35%       1.86% / 2.12%
SLVT share                          5.33%               12.72%
==================================  ==================  ================

Flat timing across both levels, with sign-off's netlists and parasitics of
both levels (make flat-timing):

======  ======  ======  ==========
Mode    Corner  Check   WNS (ps)
======  ======  ======  ==========
func    SS      setup   +4.2
func    FF      hold    +7.0
shift   SS      setup   +3,481.1
shift   FF      hold    +2.1
======  ======  ======  ==========

core_clk skew across both levels reads 76.9, 82.5 and 90.4 ps at SS, TT and
FF (r14: 78.0, 88.4 and 96.0 ps).

The top's global route read -216.8 ps on its first route and +16.4 ps after
repair. The routed database read -13.1 ps (r14 -19.5 ps), and 68 threshold
swaps brought it to +5.1 ps.

4 Failures and margins
======================

RC correlation misses its goal on C at both levels (66.2% and 68.8% against
90%), unchanged from r14; R passes at 100%.

The flat shift-mode hold that r14 missed now passes with 2.1 ps to spare
(wgt0_credit into u_part0/u_egress.skid_count[1]). Its loss from the
shift-mode stage to flat timing is mostly the trunk to u_part0, which is
routed partly on M4 and reaches that partition's clock pin 40 to 58 ps
after u_part1's and u_part2's (record r15). The top's shift-mode hold at sign-off fell
from +7.4 ps (r14) to +2.6 ps at SS, on csi_data[57] into
u_ingress.packet_kind[1].

5 After the run
===============

The test-mode run on the final netlists (``make testmode-netlist``) is not
part of ``make signoff``. The partition's final netlist is byte for byte
r14's, on which it passed, and was not run again alone. The top's differs
from r14's in the buffers of the shift-mode stage and the threshold swaps of
its ECO stage. ``make testmode-netlist LEVEL=csm_top`` ran on r16's final
netlists of both levels after the make and passed::

    testmode: 3180 scan_clk cycles in test mode, 0 with scan_en, 57 requests, 712 beats in, 1497 weight beats
    testmode: PASS, csm_top, test reset_core on build/csm_part/6_final.v build/csm_top/6_final.v
