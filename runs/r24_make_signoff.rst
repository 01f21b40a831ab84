.. ============================================================================
.. r24_make_signoff.rst : make signoff of aa7a2d3, a fourth route of r22's top
.. ============================================================================

==================================================
r24 make signoff of aa7a2d3
==================================================

1 Run
=====

A clone of commit aa7a2d3 with an empty build folder and the locked limits
beside it ran ``RECORD=1 make signoff THREADS=12`` once, from 12:27 to
14:42 on the machine's clock (2 h 15 min), with no stage run by hand. Its
build is release 1.1's (8188d70, run r22) with the later changes to the
reports: flat timing's hold at SS, the shift-mode stage's report by class
of path, the margins report, and the clock-tree stage's root order by
database id (record r21).

Both levels end in ``SIGNOFF PASS``: csm_part with 28 checks passed and
csm_top with 29. flow/signoff.sh counted 24 steps passed and 2 failed,
the RC correlation of each level (C within 10% for 66.2% and 66.9% of
nets, against 90%), as in r22. The ``--record`` runs wrote
runs/signoff.csv, which now holds this run's rows (top setup, hold and
wire length moved; the partition's rows did not).

2 Repeat
========

The partition's final database (7b4053f3...) and the top's placement
(2bbfc2e5...), clock-tree (f71361b6...) and shift-mode (b1e0e154...)
databases are byte for byte those of r22 and r23.

The top's route stage started from r22's shift-mode database. Its
global route came out with r22's repaired netlist: every instance's
master, location and orientation, and every net's route guides, are the
same in both global-route databases (compared net by net and instance
by instance on 5_2_grt.odb), and so are the stage's figures (+38.9 ps of
setup, +16.0 ps of hold at FF, before repair -130.7 ps) and its endpoint
and path reports. The two database files still differ in their bytes,
in data that this comparison does not cover, which was not traced. The
detailed route differs: 257,397 um of wire against r22's 257,393 um,
routed setup +12.7 ps against +13.5 ps.

This is the fourth top routed from the same shift-mode database at 12
threads, after r20, r20's route stage run again (record r21) and r22. Over
the four, with sign-off's extraction:

========================================  =========  =========  =========  =========  ========
Figure                                    r20        r20 again  r22        r24        Spread
========================================  =========  =========  =========  =========  ========
flow, routed setup at SS                  +11.5 ps   +12.7 ps   +13.5 ps   +12.7 ps   2.0 ps
top sign-off setup (SS)                   +11.5 ps   +12.7 ps   +12.9 ps   +12.4 ps   1.4 ps
top shift-mode hold (SS)                  +5.2 ps    +5.4 ps    +6.1 ps    +5.9 ps    0.9 ps
port skew at FF (core_clk)                20.9 ps    19.8 ps    20.7 ps    20.3 ps    1.1 ps
flat setup (SS)                           +9.4 ps    +9.6 ps    +9.0 ps    +10.5 ps   1.5 ps
skew across levels, FF                    57.0 ps    56.5 ps    56.9 ps    56.9 ps    0.5 ps
========================================  =========  =========  =========  =========  ========

r20 and r20 again (r20's route stage run again) were signed off before the ECO stage repaired
hold with delay cells (record r21), so their functional hold is not in
the table; r22 and r24 read +9.2 ps at FF. The spread stays within the
detailed-route stage's margins of the plan (MEKBUDA-CSM plan, section
12.1), as record r21 found over three routes.

3 Figures
=========

Figures with sign-off's extraction; flat timing and the clock report by
kind of net from the project's steps of the same run.

================================================  ====================  ====================
Figure                                            r22                   r24
================================================  ====================  ====================
partition pins' spread, SS / TT / FF              9.6 / 9.1 / 8.8 ps    9.6 / 9.1 / 8.8 ps
core_clk skew across levels, SS / TT / FF         52.9 / 48.8 / 56.9    52.5 / 48.5 / 56.9
port skew at FF (limit 45.2 ps)                   20.7 ps               20.3 ps
csm_part setup (SS) / hold (FF)                   +23.6 / +7.0 ps       +23.6 / +7.0 ps
csm_top setup (SS)                                +12.9 ps              +12.4 ps
csm_top functional hold (FF)                      +9.2 ps               +9.2 ps
csm_top shift-mode hold (SS)                      +6.1 ps               +5.9 ps
flat functional setup (SS)                        +9.0 ps               +10.5 ps
flat hold (FF), functional / shift                +7.0 / +7.0 ps        +7.0 / +7.0 ps
flat hold (SS), functional / shift                +25.6 / +3.4 ps       +25.6 / +3.4 ps
global route setup / hold                         +38.9 / +16.0 ps      +38.9 / +16.0 ps
routed setup / hold, before the ECO stage         +13.5 / +6.0 ps       +12.7 / +6.0 ps
after the ECO stage                               +12.9 / +8.3 ps       +12.4 / +8.4 ps
csm_top IR drop / power                           2.12% / 201.58 mW     2.12% / 201.58 mW
================================================  ====================  ====================

r22's flat hold at SS comes from the flat timing of commit f338e8a run
on r22's layout; r24's from its own run. The top's shift-mode hold at SS
binds on u_cdc_buffer.drain_toggle[0] into u_cdc_buffer.u_sync_drain0.stage1
in both runs, and flat shift-mode hold at SS on csi_data[44] into
u_ingress.stage1_data[33].

The ECO stage made no threshold swap, inserted 3 hold buffers (as in
r22) and routed 6 nets again (0 violations, one attempt, 976 s).
``make margins`` passed at both levels; at the top 12 of 14 judged
figures met the plan's margins, the misses being placement setup
(-34.1 ps against 45 ps) and global-route setup (+38.9 ps against
40 ps), as in r22.

4 A repair that times both modes
================================

The route and ECO stages repair the functional mode only (record r23).
OpenROAD 26Q2, the machine's, has scenes that pair a mode with a corner
(define_scene -mode, read_sdc -mode, set_mode), which would let one
repair see the functional and the shift mode together. A probe on r23's
global-route database defined four scenes (functional and shift mode at
SS and FF) and read each mode's constraints of the project into its own
mode. It did not serve:

* Read with read_sdc -mode before the scenes were defined, the port
  budgets lost their reference pins (the constraints choose the
  register nearest the mean while they are read, in the default mode),
  and the functional mode read -312.4 ps at SS on req_ready.
* Read into each mode after the scenes were defined, the timer crashed
  on the first slack query: a segmentation fault in
  ArrivalVisitor::enqueueRefPinInputDelays at 3 threads, error ORD-2018
  (pin is not ITerm or BTerm) at 1 thread. Both modes set input delays
  with reference pins on the same ports.
* With the functional constraints read into both modes, the first mode
  reported no path at all.
* One mode alone, by the same commands, timed as the route stage does
  (+44.6 ps of setup at SS with placement parasitics).

No repair was run. The flow keeps its functional repair at the route and
ECO stages, with the shift-mode stage's margins in front of it, and
signoff/pending keeps the conflict (row shift_hold_inputs).

5 Flat shift-mode hold at SS
============================

Flat shift-mode hold at SS reads +3.4 ps in r22 and r24 on csi_data[44]
into u_ingress.stage1_data[33], against the +5 ps aimed for. Its launch
counts from the register nearest the mean over both levels, in u_part1
(669.4 ps at SS), and its capture is a csi register behind the scan delay
chain; the top's sign-off counts from the top's own mean and reads the
same path 9.6 ps better (review finding C12 of the MEKBUDA-CSM design
review). The shift-mode stage repairs such inputs until its own
estimate reads the port margin of 60 ps, so the figure follows that
margin and the loss from the stage's estimate to flat timing, not the
clock: a csi tree moved earlier in shift mode would, by the same repair,
get fewer hold buffers on these inputs (reasoned, not run). A gain here
means a larger port margin or a stage estimate nearer flat timing, both
of which add hold buffers on inputs whose functional setup is tight
(record r23). It stays open in signoff/pending.

6 Trial: the partitions later against the top's registers
==========================================================

One trial, in a clone of d6487b9 with a copy of r24's build folder and
one change that was not committed, tried to raise flat shift-mode hold at
SS by the clocks (review finding C12): flat timing counts the shift-mode
port budgets from a register in u_part1, about 10 ps before the top's own
reference, because the tree stage sets the partitions' latest register,
not their mean, at the top's balance point. The trial let the partition
pins stand up to 20 ps (partition_lead, 10 ps as released) behind their
goal. In r24's tree the pins were 14.7 ps behind it, so the tree stage
no longer delayed the top's register tree (r24: one BUFx6f_ASAP7_75t_SL,
18.1 ps), and the partitions' registers came 18 ps later against the
top's. The top was built again from the clock-tree stage at 12 threads
(``make final LEVEL=csm_top ECO=1``), signed off, and timed flat:

================================================  ====================  ====================
Figure                                            r24                   trial
================================================  ====================  ====================
clock tree setup / hold                           +27.0 / +6.0 ps       +27.1 / +6.0 ps
global route setup / hold                         +38.9 / +16.0 ps      +38.7 / +16.0 ps
routed setup, before / after the ECO stage        +12.7 / +12.4 ps      +10.5 / +11.0 ps
csm_top sign-off                                  SIGNOFF PASS          SIGNOFF FAIL
csm_top setup (SS) / functional hold (FF)         +12.4 / +9.2 ps       +11.0 / +8.2 ps
csm_top shift-mode hold (SS)                      +5.9 ps               -22.4 ps (csi_data[3])
core_clk skew across levels, SS / TT / FF         52.5 / 48.5 / 56.9    48.1 / 44.7 / 62.1
partition pins' spread, SS / TT / FF              9.6 / 9.1 / 8.8 ps    10.8 / 10.3 / 10.0 ps
flat functional setup (SS)                        +10.5 ps              +2.7 ps
flat shift-mode hold (SS)                         +3.4 ps               -16.9 ps (csi_data[3])
flat, csi_data[44] into stage1_data[33] (SS)      +3.4 ps               +9.3 ps
flat, drain_toggle[0] into u_sync_drain0 (SS)     +5.9 ps               +0.5 ps
================================================  ====================  ====================

The inputs into the csi registers gained as reasoned (+3.4 to +9.3 ps on
csi_data[44], +14.9 to +25.5 ps on marker_saved[22]), but the crossing
from the core tree into the csi synchronizers lost 5.4 ps, flat
functional setup lost 7.8 ps (u_part2/u_egress.wgt_data[42]), and the
route stage's setup repair again swapped the five shift-mode hold
buffers on csi_data[3] to the fast flavour, as in r23: the top's
sign-off read -22.4 ps of shift-mode hold at SS there, and it also
failed its electrical check on one pin (wire16438/A, 158.9 ps against
150 ps, left by the ECO stage). The trial was not taken.
