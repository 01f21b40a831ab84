.. ============================================================================
.. r14_make_signoff.rst : closing make signoff, both levels pass
.. ============================================================================

======================================================================
r14 closing make signoff, SIGNOFF PASS at both levels
======================================================================

1 Run
=====

A clone of commit be526c2 with an empty build folder ran
``RECORD=1 make signoff THREADS=13`` once, from 00:38 to 02:35 on the
machine's clock (1 h 56 min), with no stage run by hand. The detailed routes
took 1,096 s (partition) and 1,799 s (top). flow/signoff.sh counted 20 steps
passed and 3 failed: flat timing and RC correlation at both levels.

Both sign-off runs, with --record, end in SIGNOFF PASS::

    SIGNOFF PASS csm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no locked folder
beside it. The hand-off views of both levels were built and each opened by
the tool that reads it (``make views``, 12 of 12 views at each level).

2 Changes after r13
===================

* Each level's layer values are fitted to its own OpenRCX extraction of
  r13 and centred on it, signal nets only for C, and every stage reads
  them (flow/rc_fit_csm_part.tcl, flow/rc_fit_csm_top.tcl). The partition's
  placement takes the fitted signal wire value. The top keeps the set-up's
  placement values, since its global placement diverged (GPL-0305) in a
  trial with a fitted value.
* After the clock tree, each scan chain keeps its flops but visits every
  clock leaf once.
* make signoff also builds the hand-off views, the clock-tree skew of each
  level at SS, FF and TT, the margin report of each level and the
  partition's hold-buffer breakdown.

3 Results
=========

The violations by class are given in the table below for the last three
runs. A dash means none.

===============================  ====================  ====================  ====================
Class                            r12                   r13                   r14
===============================  ====================  ====================  ====================
setup, sign-off                  -                     -                     -
functional hold, sign-off        part -8.4, top -0.04  -                     -
shift hold, sign-off             part -8.4, top -2.4   -                     -
slew over 150 ps                 part 10, top 13       -                     -
capacitance                      -                     -                     -
port skew                        top 50.4 ps at FF     -                     -
skew across levels (100 ps)      110.8 ps at FF        -                     -
flat timing                      setup -4.2, hold      setup -14.1           shift hold -5.1
                                 -8.4, shift -17.9
RC correlation, R / C            part 30.1 / 65.1%,    part 29.6 / 64.3%,    part 100 / 66.2%,
                                 top 27.8 / 40.4%      top 36.3 / 36.2%      top 100 / 68.8%
endpoint check                   2 endpoints           -                     -
===============================  ====================  ====================  ====================

The main figures of both levels are given in the table below.

==================================  ==================  ================
Figure                              csm_part            csm_top
==================================  ==================  ================
setup at sign-off (SS)              +23.6 ps            +1.4 ps
hold at sign-off (FF, both modes)   +7.0 ps             +7.4 ps
placed cells                        36,207              22,954
final cells                         38,220              26,241
hold buffers at the clock tree      1,203 (r13: 4,005)  502 (r13: 1,323)
scan hops between clock leaves      661 (was 3,031)     355 (was 1,597)
utilization, placed / final         47.53% / 49.59%     n/a
tree skew SS / FF / TT, estimated   30.6 / 25.6 /       40.5 / 62.2 /
                                    25.9 ps             52.6 ps
power at the workload               44.72 mW            201.74 mW
static IR drop                      0.35%               2.12%
SLVT share                          5.33%               12.76%
==================================  ==================  ================

The top's skew at the clock tree counts the routed partitions' registers as
well. Across both levels on the final layouts, flat timing reads 78.0, 88.4
and 96.0 ps at SS, TT and FF.

The top's global route read -216.8 ps on its first route with the fitted
values, against -182.5 ps with r12's, and repair took it to +16.4 ps. The
routed database read -19.5 ps (r13 -51.6 ps), and 100 threshold swaps of
the ECO stage brought it to +1.4 ps. The partition's ECO stage made one
hold swap.

4 Failures
==========

Flat timing misses shift-mode hold at FF by 5.1 ps on 8 endpoints, all in
u_part0 and all on paths from input ports (wgt0_credit, and scan_in[0] to
[5] into the first flops of u_part0's chains)::

    u_part0/u_egress.skid_count[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  553.88  548.78   -5.09 (VIOLATED)

The port's shift-mode budget counts from the register nearest the mean
arrival. Flat timing takes the mean over both levels' registers and picks
u_part3/u_request.row_oldest[190] (444.5 ps at FF), while u_part0's
register is clocked at 537.8 ps. The top's own sign-off takes the mean over
the top's registers, picks u_packer.op_data[51] (its effective SDC), and
reads +20.0 ps at u_part0/wgt_credit. The miss thus comes from where the
two count the budget from, and only flat timing sees the 93 ps between the
two partitions' registers. The same run with sign-off's partition SPEF in
place of the flow's gave the same figures to 0.1 ps.

RC correlation misses its goal on C at both levels (66.2% and 68.8% against
90%). R passes at both levels now that every stage reads the fitted values.

5 Not run by make signoff
=========================

The test-mode run of the top bench was simulated on r14's final netlists
after the run (``make testmode-netlist``, at one thread) and passed at both
levels, the partition's netlist inside the top's RTL and the top's netlist
around four copies of it (builds of 16 and 17 minutes). It is not part of
``make signoff``.
