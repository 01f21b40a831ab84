.. ============================================================================
.. r30_partition.rst : banked position buffer, partition build and hold guard
.. ============================================================================

=====================================================================
r30 banked position buffer: partition build and the credit's hold
=====================================================================

1 Change
========

The readback-rate repair of commit 06bfdc2 grew the egress's position
buffer from 12 to 16 positions, and the partition then placed at 48.75%
against its band of 44 to 48% (runs r25, r28 and r29). Each position is
read twice, as the head and as the entry after it, so the 16 positions
cost two 48-bit 16:1 multiplexers. Commit d5b6a88 keeps the 16 positions
and every register, and puts the even and the odd entries in two banks
of 8. The head and the entry after it always sit in different banks (the
even one at slot second_pointer / 2, the odd one at slot read_pointer /
2), so each is read through an 8:1 multiplexer and read_pointer[0] swaps
the two.

================================  ==============  ==============  ==============
Figure                            12 positions    16, one bank    16, two banks
================================  ==============  ==============  ==============
csm_partition synthesized, um2    7,819.3         7,922.7         7,805.2
placed cells                      n/r             36,998          36,058
utilization at placement          n/r             48.75%          47.85%
placement WNS at SS               n/r             +7.3 ps         +22.6 ps
================================  ==============  ==============  ==============

The one-bank column is run r29's placement (r25's database). The
two-bank placement came out byte for byte the same at 8 and at 12
threads. Both benches pass on the banked RTL, and the top's bench now
sweeps the readback rate over reads of 1 to 4 addresses every 32 to 200
cycles at several phases (120 configurations, each 200 weight packets in
6,400 cycles, commit 31fbe33).

2 Attempts at make signoff
==========================

Four clean runs of ``RECORD=1 make signoff THREADS=12`` were started and
stopped in the partition's layout, since the banked buffer changed the
short paths from wgt_credit into wgt_data, whose hold the partition takes
against the credit's earliest arrival of -45 ps.

=======  ========  =================================================================
Attempt  Commit    Outcome
=======  ========  =================================================================
1        31fbe33   route stage stopped with RSZ-3009: hold repair chose
                   _46075_/Y, whose missing loads were all guarded cells, and had
                   no load left to buffer
2        76cd434   that driver's net joins the guard; global route setup +17.1 ps,
                   hold +0.8 ps on wgt_data[63] against a margin of 12 ps, left
                   by the unguarded pass at a margin of 0; stopped
3        aadfcc0   unguarded pass at 3 ps put one buffer on the credit's shared
                   nets: hold +12.0 ps, but setup +0.2 ps on wgt_data[42] at global
                   route (margin 18 ps); stopped
4        c453d7a   second pass with the guarded nets kept: global route setup
                   +17.1 ps and hold +6.2 ps, detailed route clean, but the ECO
                   stage read -5.9 ps of hold on wgt_data[63]; stopped
=======  ========  =================================================================

The three endpoints wgt_data[58], [61] and [63] reach wgt_credit through a
port buffer, a repeater, an inverter and two AO21 cells, every one of them
a cell or net of the credit's setup paths within hold_guard_window, so
the guarded repair can pad none of them. On attempt 4's routed partition
a second pass that also freed the nets into those endpoints left
wgt_data[61] at -4.3 ps. Commit a5bed23 pads each endpoint that the
guarded repair leaves under 3 ps with buffers on its own input pin. On
the same routed partition the ECO stage put one BUFx2 on each of the
three and routed 14 nets to 0 DRC, for setup +23.5 ps and hold +5.8 ps
(margin 6 ps); those three endpoints read hold +6.2 to +7.2 ps and setup
+66.6 to +70.7 ps.

3 Partition build
=================

A clone of commit 55fb398 with an empty build folder ran the partition's
part of ``make signoff`` from 01:20 on the machine's clock, step by step:
``make final LEVEL=csm_part ECO=1 THREADS=12 ROUTE_THREADS=12`` (4,318 s),
``make abstract``, ``signoff run signoff/csm_part.toml -j 12``, and the
partition's project checks. The top was not built. The stages' reports read:

=========================  ============  ============  ==============================
Stage                      Setup (SS)    Hold (FF)     Notes
=========================  ============  ============  ==============================
placement                  +22.6 ps      n/r           36,058 cells, 47.85%
clock tree                 +27.3 ps      +12.0 ps      504 tree buffers
global route               +17.1 ps      +12.0 ps      wgt_data[58], [61] and [63]
                                                       padded with one buffer each
detailed route             n/r           n/r           0 DRC, 203,017 um, 1,760 s
ECO stage                  +24.9 ps      +6.2 ps       from +25.3 / +0.6 ps routed;
                                                       8 nets routed again, 0 DRC,
                                                       two route attempts (DRT-1231)
slew stage                 +24.9 ps      +6.2 ps       no miss, database passed on
final                      +24.9 ps      +6.2 ps       38,269 cells
=========================  ============  ============  ==============================

In the global route's first round of repair the guarded pass stopped
once on _46075_/Y (RSZ-3009), and the three credit endpoints were then
padded at their input pins (hold +4.7 to +5.1 ps, setup +40.6 to +43.9 ps
on them). In the second round the guarded repair met the 12 ps margin
everywhere. The ECO stage's first detailed route stopped on
DRT-1231 at g_lane[11].u_lane.sine_product_2[3]/SE, and its second, with
4 more nets freed, routed clean.

The partition's sign-off without --record passed every check but the
record check, whose figures had moved from run r29's rows (synthesized
cells 35,672 against 36,730, wire length 203,090 against 209,870 um). Run
again with --record, it wrote the partition's rows of runs/signoff.csv::

    SIGNOFF PASS csm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against run r29's are given below.

================================  ==============  ==============
Figure                            r29             r30
================================  ==============  ==============
setup at SS, sign-off             +22.0 ps        +27.9 ps
hold at FF, sign-off              +3.2 ps         +5.1 ps
IR drop, VDD / VSS                0.36%           0.33% / 0.35%
power at the workload             45.04 mW        44.6 mW
mutants caught of 30 and 20       30 and 19       30 and 19
placed cells                      36,998          36,058
utilization at placement          48.75%          47.85%
final cells                       39,204          38,269
================================  ==============  ==============

The partition's project checks: utilization passes (47.85% at placement),
SLVT share passes, scan shift passes on the final database, the endpoint
check passes, and make margins passes with placement setup (+22.6 ps
against 45 ps) and global route setup (+17.1 ps against 18 ps) missed.
RC correlation fails: C within 10% of OpenRCX for 65.4% of nets, against
90%. The endpoint check first failed on a sign-off folder that the second
sign-off run was rewriting, and passed once that run had ended.


4 What failed or went unchecked
===============================

* No ``make signoff`` of the present RTL has completed, so the top has not
  been laid out, signed off or checked on it, and neither flat timing, the
  test-mode run, the hand-off views nor the top's figures exist for it.
  The partition's views changed (its netlist and timing), so the top's
  figures of run r29 do not carry over.
* The padding of the credit's endpoints was judged on the partition's
  own timing. Its effect on the credit pin's setup in the partition's
  timing view, which the top reads, was not measured.
* The pad's setup test allows 20 ps above the stage's setup margin for
  one BUFx2 at SS; that figure is an estimate, not a measurement.
* The banked read was checked against the one-bank read by a bounded
  Yosys check from reset to 14 cycles only; the benches, the readback
  sweep and the mutants stand for the rest.
* RC correlation at the partition fails (65.4% against 90%), and the
  plan's placement and global-route setup margins are missed
  (signoff/pending).
