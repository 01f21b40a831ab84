.. ============================================================================
.. r07_clock_taps.rst : partition sign-off on tapped SLVT trees, top global route
.. ============================================================================

==========================================================
r07 Partition on tapped SLVT clock trees, top global route
==========================================================

1 Run
=====

The partition was rebuilt from its placement by ``make final LEVEL=csm_part
ECO=1`` on commit 933f2f5, its views were written from the routed database,
and ``signoff run signoff/csm_part.toml`` was run in full. The top was then
built by ``make final LEVEL=csm_top ECO=1`` to global route.

2 Changes
=========

The core straps now reach the last rail under each macro edge, which had
been fed only along itself (4.6 mV on VSS in r06). The partition keeps
12 ps of hold through the tree and global route. Each clock root's gates and
registers hang on taps of their own, the tree is built below them in SLVT,
and every group is delayed to the latest group. The top has designed trunks
to the west end and to each partition.

3 Result
========

The partition's sign-off passed every check but the record, whose
runs/signoff.csv still holds r06::

    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 5677, recorded as 5553 (within 111)
            fail power_mw: 44.756, recorded as 46.038 (within 0.921)

The IR check reported that nothing failed under the VSS row, so the row was
removed. The table compares r06 with this run.

==============================  ==============  ==============
Figure                          r06             r07
==============================  ==============  ==============
Setup slack at SS (ps)          +33.0           +27.3
Hold slack at FF (ps)           +0.4            +8.7
IR drop on VSS                  0.66%           within 0.5%
Mean clock arrival at SS (ps)   310 (flow)      231.1 (flow)
Router violations               0               0
Power on the workload (mW)      46.0            44.8
==============================  ==============  ==============

At the top the tree brought the registers' mean arrival at SS from 831.6 to
436.5 ps (csi_clk 224.3 ps). Global route stopped before detailed routing::

    setup WNS at SS                         -47.2 ps (margin 18)
    wgt3_tx (output)                      955.41 1002.63  -47.22 (VIOLATED)

4 Open
======

* The top is not routed, and its sign-off, flat timing, skew across levels,
  RC correlation at the top and scan shift on final netlists were not run.
* The reset ports' bounds at the top miss by about 25 to 65 ps at the
  clock tree stage.
* runs/signoff.csv is to be recorded again from this run.
