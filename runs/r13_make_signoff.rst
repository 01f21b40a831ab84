.. ============================================================================
.. r13_make_signoff.rst : make signoff with the split clock nets
.. ============================================================================

======================================================================
r13 make signoff with split clock nets and the top's repair aims
======================================================================

1 Run
=====

A clone of commit fd2d07a with an empty build folder ran
``RECORD=1 make signoff THREADS=13`` once, from 22:50 to 00:42 on the
machine's clock (1 h 52 min, against 4 h 13 min for r12 on the same flow
stages). The detailed routes took 1,141 s (partition) and 2,480 s (top).
flow/signoff.sh counted 12 steps passed and 5 failed: both sign-off runs,
flat timing and RC correlation at both levels.

Both sign-off runs failed only on their pending list: every row that r12
had left open (partition hold and clock-gate slews, top hold, port skew
and slews) found nothing left to fail, and sign-off asks for such rows to
be removed. The top's levels check followed the partition's verdict. No
limit was missed in either run.

2 Changes after r12
===================

* Every buffered clock net of four sinks or more is split over its
  estimated slew (45 ps on register nets, 100 ps on others), and the ECO
  stage keeps a stuck pin's clock net routed unless the pin is on it
  (commit 0e84db6, routed here for the first time).
* The top's hold margin at global route is 12 ps, as in the partition.
* The top's electrical repair aims 40% under the slew limit at placement
  and global route (20% before, at global route only).
* The top's shift-mode cross margin is 40 ps (30 before).

3 Results
=========

The main figures of both levels are given in the table below, with r12's
beside them.

==================================  ================  ================
Figure                              r12               r13
==================================  ================  ================
csm_part setup at sign-off          +15.5 ps          +17.3 ps
csm_part hold at sign-off           -8.4 ps           +6.6 ps
csm_part slews over 150 ps          10                0
csm_part hold buffers at the tree   4,899             4,005
csm_part final cells                42,222            41,041
csm_part utilization, final         52.21%            51.42%
csm_part ECO stage                  2 route attempts  nothing to repair
csm_top placed cells                20,223            22,954
csm_top placed WNS                  -16.0 ps          -35.9 ps
csm_top setup at sign-off           +9.4 ps           +1.2 ps
csm_top hold at sign-off            -2.4 ps           +5.7 ps
csm_top slews over 150 ps           13                0
csm_top port skew over the limit    1 (50.4 ps, FF)   0
skew across levels SS / FF / TT     83.4 / 110.8 /    80.8 / 82.3 /
                                    91.0 ps           76.4 ps
flat timing, functional setup SS    -4.2 ps           -14.1 ps
flat timing, functional hold FF     -8.4 ps           +5.7 ps
flat timing, shift hold FF          -17.9 ps          +1.7 ps
endpoint check                      2 endpoints fail  pass
==================================  ================  ================

The partition's ECO stage found setup +18.1 ps and hold +6.6 ps on the
routed database (OpenRCX) and changed nothing. The top lost 68 ps of setup
from global route (+16.2 ps) to the routed database (-51.6 ps); the ECO
stage's 375 threshold swaps brought it to +1.2 ps.

4 Failures
==========

Flat timing misses functional setup at SS on 5 endpoints, worst -14.1 ps
at u_part3/u_egress.skid_write. The path starts at the top's
u_spine_stage.out_rst_n, runs through seven repeaters to u_part3's reset
input, and through a hold buffer, the input buffer and a fan-out tree to
the register. The top's own sign-off, which reads the partition's timing
view, passes it.

RC correlation, with the platform's layer values that placement and the
clock tree still read: partition R 29.6%, C 64.3%; top R 36.3%, C 36.2%.

5 Analyses on this run
======================

* The partition's hold buffers (``make hold-breakdown``): 3,471 of the
  4,005 added at the tree serve scan hops between two clock leaves, 5
  serve the 2,297 hops within a leaf. Grouping each chain by leaf after
  the tree takes the tree's hold buffers from 4,009 to 1,203 in the
  partition and from 1,323 to 498 at the top (clock-tree stage alone, on
  this run's netlists).
* The placed utilization is 46.1% as floorplanned (taps counted, macro
  halos kept), as at r04, and 47.46% by the utilization check, which
  leaves taps out and takes the halos off the free area. Placement adds
  nothing above the plan; the rise to 51.42% comes from the tree, the
  hold buffers and repair.
* RC: fitted to this run's extraction by level and centred on it, R is
  within 10% for 100% of nets at both levels and C for 66.5% (partition)
  and 68.1% (top). C's error follows the coupling density around a net:
  in the partition the sparsest quarter of nets reads +5.1% at the
  median and 46.7% within 10%, the densest -3.9% and 81.4%.
