.. ============================================================================
.. r27_credit_guard.rst : the credit's port nets kept out of hold repair
.. ============================================================================

============================================================
r27 the credit's port nets kept out of hold repair (e80a994)
============================================================

1 Change
========

Commit e80a994 keeps the nets of wgt_credit in the partition, from the port
through its port buffer to the first fan-out, out of every hold repair
(flow/hold_guard.tcl, hold_guard_ports in the partition's settings), and
gives the input an earliest arrival of 35 ps before the mean (record r26).

2 Run
=====

``RECORD=1 make signoff THREADS=12`` of e80a994 in a clean clone started at
11:07 on the machine's clock and was stopped at 12:09, once the partition's
views were written and the top had reached placement. The partition's
placement database came out byte for byte as r25's.

=============================================  ==============  ==============
Figure (partition)                             r25             r27
=============================================  ==============  ==============
tree stage: hold buffers                       1,320           1,322
global route: setup (SS)                       +18.6 ps        +18.6 ps
global route: wgt_data[31] setup               +40.4 ps        +44.6 ps
global route: g_skid[0] gate enable setup      +69.7 ps        +71.0 ps
ECO stage: hold swaps                          0               2
worst setup from wgt_credit, final (SS)        +72.3 ps        +53.0 ps
view: hold on wgt_credit at FF, rise / fall    88.0 / 74.2 ps  58.0 / 60.3 ps
view: setup on wgt_credit at SS, rise / fall   126.0 / 147.2   143.9 / 164.3
=============================================  ==============  ==============

The guard kept the hold buffers off the port's nets through the tree and
route stages: the wgt_data paths came out of global route as in r25. The
ECO stage's two hold swaps then took the port buffer wire5792
(BUFx6f_ASAP7_75t_L to _R) and the deliver AND gate _47940_ (AND2x2 L to R),
which both lie on the path into the wgt_data enables, and the swaps'
setup check reads only the partition's worst slack (+29.5 ps). The pin's
worst setup path lost 19 ps, and the view asks 17 ps more setup of the pin
while it asks 28 ps less hold. At FF against the earliest arrival of
-35 ps the credit's hold paths ended at +3.7 ps (skid_count[0]), +9.0 ps
(skid_read), +9.9 ps (skid_write) and +13.0 ps (skid_count[1]).

3 What followed
===============

Commit 1c8d50f widens the guard to the nets and driving cells of the
input's setup paths within 40 ps of its worst, around every hold repair
and the ECO stage's hold swaps, with a second, unguarded pass at a margin
of 0 for any endpoint that the guard leaves short, and moves the earliest
arrival to -45 ps. On r25's tree database of the partition (8 threads,
placement parasitics) repair then put 6 buffers on the skid branches and
none on the guarded paths (168 nets and 167 cells), the worst wgt_data
setup path stayed at +32.7 ps, the skid paths' hold went from -7.7 to
+0.8 ps up to +11.1 to +17.9 ps, and the second pass found no miss. Run
r28 builds it.
