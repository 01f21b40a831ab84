.. ============================================================================
.. index.rst : MEKBUDA-CSM run table
.. ============================================================================

=====================
MEKBUDA-CSM run table
=====================

1 Runs
======

Every run that decided something is listed below, newest last. Timing is setup
at the SS corner with the stage's parasitics (placement estimates before global
route). Hold, overflow and DRC are given once the stage that measures them has
run. Cells are counted as placed, without tap, tie, fill and decap cells.

=====  ==========  ========  ===========  =========  ========  ======  ========  =====  ========  ========================
Run    Commit      Level     Stage        WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Cells     Area (um2, cells/core)
=====  ==========  ========  ===========  =========  ========  ======  ========  =====  ========  ========================
r01    ee1df14*    csm_part  placement    +13.2      0         n/r     n/r       n/r    45,782    6,332 / 17,335
r01    ee1df14*    csm_top   placement    -293.1     -2,767    n/r     n/r       n/r    20,084    3,156 / 91,000
r02    372dd22     csm_part  placement    -0.6       -0.6      n/r     n/r       n/r    35,839    5,195 / 17,335
r02    372dd22     csm_top   placement    -293.3     -3,198    n/r     n/r       n/r    18,073    2,864 / 90,069
r03    e2ac137     csm_part  placement    +9.2       0         n/r     n/r       n/r    35,888    5,193 / 14,475
r03    e2ac137     csm_top   placement    -6.4       -32.6     n/r     n/r       n/r    19,953    3,204 / 78,114
r04    ceffe2a     csm_part  placement    +9.2       0         n/r     n/r       n/r    36,139    5,211 / 14,475
r04    ceffe2a     csm_top   placement    -6.4       -28.6     n/r     n/r       n/r    20,147    3,171 / 78,114
r05    trial       csm_part  sign-off     +29.2      0         +1.8    0         0      n/r       5,553 / 14,475
r06    c7b79e9     csm_part  sign-off     +33.0      0         +0.4    0         0      n/r       5,553 / 14,475
r07    933f2f5     csm_part  sign-off     +27.3      0         +8.7    0         0      n/r       5,677 / 14,475
r07    933f2f5     csm_top   glob. route  -47.2      -199.3    +6.0    0         n/r    n/r       n/r
r08    cc95d90     csm_part  sign-off     +27.3      0         +8.7    0         0      n/r       5,677 / 14,475
r08    b6acdb1+    csm_top   glob. route  +16.4      0         +6.0    0         n/r    n/r       n/r
r09    adb8b91     csm_top   glob. route  +18.8      0         +6.0    0         n/r    n/r       n/r
r09    adb8b91     csm_top   sign-off     -17.2      -280.6    -68.1   0         0      22,866    3,322 / 78,114
r10    7fe48f5     csm_top   glob. route  +16.9      0         +6.0    0         n/r    n/r       n/r
r10    7fe48f5†    csm_top   sign-off     +5.5       0         -50.0   0         0      22,922    3,323 / 78,114
r11    d175de0‡    csm_part  sign-off     +24.8      0         +7.6    0         0      41,990    5,664 / 14,475
r11    a352871     csm_top   glob. route  +17.5      0         +6.0    0         n/r    n/r       n/r
r11    a352871†    csm_top   sign-off     +4.2       0         +0.7    0         0      24,016    3,413 / 78,114
r12    94e1852     csm_part  sign-off     +15.5      0         -8.4    0         0      42,222    5,682 / 14,475
r12    94e1852     csm_top   glob. route  +18.0      0         +6.0    0         n/r    n/r       n/r
r12    94e1852     csm_top   sign-off     +9.4       0         -2.4    0         0      24,066    3,419 / 78,114
r13    fd2d07a     csm_part  sign-off     +17.3      0         +6.6    0         0      41,041    5,596 / 14,475
r13    fd2d07a     csm_top   glob. route  +16.2      0         +12.0   0         n/r    n/r       n/r
r13    fd2d07a     csm_top   sign-off     +1.2       0         +5.7    0         0      27,522    3,691 / 78,114
r14    be526c2     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r14    be526c2     csm_top   glob. route  +16.4      0         +12.0   0         n/r    n/r       n/r
r14    be526c2     csm_top   sign-off     +1.4       0         +7.4    0         0      26,241    3,604 / 78,114
r15    6f938e4§    csm_top   glob. route  +16.4      0         +12.0   0         n/r    n/r       n/r
r15    6f938e4§    csm_top   sign-off     +5.1       0         +2.6    0         0      26,260    3,606 / 78,114
r16    6f938e4     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r16    6f938e4     csm_top   glob. route  +16.4      0         +12.0   0         n/r    n/r       n/r
r16    6f938e4     csm_top   sign-off     +5.1       0         +2.6    0         0      26,260    3,606 / 78,114
r17    trial       csm_top   glob. route  +16.5      0         +12.0   0         n/r    n/r       n/r
r17    trial       csm_top   ECO          -6.9       n/r       +5.9    0         0      n/r       n/r
r18    852973d     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r18    852973d     csm_top   glob. route  +20.9      0         +0.6    0         n/r    n/r       n/r
r18    852973d     csm_top   sign-off     -27.9      -27.9     +6.0    0         0      25,997    3,581 / 78,114
r18    trial       csm_top   ECO          -21.5      n/r       +6.8    0         0      n/r       n/r
r19    8e4ee8c*    csm_top   ECO          +3.9       n/r       +4.9    0         0      25,820    n/r
r19    7862ae8*    csm_top   glob. route  +38.9      0         +16.0   0         n/r    n/r       n/r
r19    7862ae8*    csm_top   ECO          +14.3      n/r       +6.2    0         0      27,040    n/r
r20    7862ae8     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r20    7862ae8     csm_top   glob. route  +38.9      0         +16.0   0         n/r    n/r       n/r
r20    7862ae8     csm_top   sign-off     +11.5      0         +5.2    0         0      27,040    3,663 / 78,114
r22    8188d70     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r22    8188d70     csm_top   glob. route  +38.9      0         +16.0   0         n/r    n/r       n/r
r22    8188d70     csm_top   sign-off     +12.9      0         +6.1    0         0      27,043    3,663 / 78,114
r23    4bba0e0     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r23    4bba0e0     csm_top   glob. route  +42.2      0         +16.0   0         n/r    n/r       n/r
r23    4bba0e0     csm_top   sign-off     +14.1      0         -13.6   0         0      27,042    3,664 / 78,114
r24    aa7a2d3     csm_part  sign-off     +23.6      0         +7.0    0         0      38,220    5,396 / 14,475
r24    aa7a2d3     csm_top   glob. route  +38.9      0         +16.0   0         n/r    n/r       n/r
r24    aa7a2d3     csm_top   sign-off     +12.4      0         +5.9    0         0      27,043    3,663 / 78,114
r25    06bfdc2     csm_part  sign-off     +30.3      0         +7.4    0         0      39,187    5,544 / 14,475
r25    06bfdc2     csm_top   placement    diverged   n/r       n/r     n/r       n/r    n/r       n/r
r25    60c0981     csm_top   placement    -17.5      -453.7    n/r     n/r       n/r    23,757    n/r
r25    60c0981     csm_top   glob. route  -0.8       -1.8      +16.0   0         n/r    n/r       n/r
r25    60c0981     csm_top   sign-off     -10.8      -29.9     +7.9    0         0      27,831    3,805 / 78,114
r26    df8a7f3     csm_part  glob. route  +2.8       0         +12.0   0         n/r    n/r       n/r
r27    e80a994     csm_part  glob. route  +18.6      0         +12.0   0         n/r    n/r       n/r
r28    1c8d50f     csm_part  sign-off     +22.0      0         +3.2    0         0      39,204    5,546 / 14,475
r28    1c8d50f     csm_top   placement    -18.3      -431.6    n/r     n/r       n/r    23,757    n/r
r28    1c8d50f     csm_top   glob. route  +39.2      0         +16.0   0         n/r    n/r       n/r
r28    1c8d50f     csm_top   sign-off     +4.8       0         +8.3    0         0      27,787    3,798 / 78,114
r30    55fb398     csm_part  placement    +22.6      0         n/r     n/r       n/r    36,058    5,253 / 14,475
r30    55fb398     csm_part  glob. route  +17.1      0         +12.0   0         n/r    n/r       n/r
r30    55fb398     csm_part  sign-off     +27.9      0         +5.1    0         0      38,269    5,449 / 14,475
=====  ==========  ========  ===========  =========  ========  ======  ========  =====  ========  ========================

n/r: not reached by the run. +: the RTL of that commit with the back-end
scripts of the commit that added record r08. trial: a database from back-end scripts that
were not committed yet (record r05). DRC counts markers outside the rules that
stock blocks break too. \* run on the working tree just before that
commit, whose RTL differed from it in small ways. † the route stage stopped
on two router markers; the ECO and final stages were run by their stage
commands (records r10, r11). ‡ built in a clean clone on commits d175de0
to a352871 (record r11); its cell count includes scan and tree cells. Hold is the worst of both modes (shift mode at SS);
functional setup and hold met sign-off at every corner. Run r12 is one
``make signoff`` from a clean checkout of 94e1852 (record r12); its hold is
the worst of both modes at FF. § the top rebuilt from r14's tree with the
shift-mode stage of that commit, on r14's partition (record r15, trial A);
its hold is the worst of both modes (shift mode at SS).
Run r16's top hold is likewise the worst of both modes (shift mode at SS).

2 Records
=========

* r01_first_placement.rst: first synthesis and placement at KEPT 16.
* r02_kept12.rst: KEPT set to 12 from the measured counts.
* r03_outline.rst: outline at 6:1 from the measured area, placed timing met.
* r04_port_buffers.rst: port buffers, and the scan-out net fixed at the top.
* r05_first_signoff_part.rst: a trial sign-off of a routed partition.
* r06_signoff_part.rst: the partition through make to GDS, full sign-off.
* r07_clock_taps.rst: the partition on tapped SLVT trees, the top to global route.
* r08_signoff_part_route_top.rst: the partition signed off, the top through detailed route.
* r09_signoff_top.rst: the top's first full sign-off, its fixes, and a full sign-off run of the rebuilt top without its ECO stage.
* r11_clean_build.rst: both levels rebuilt in a clean clone and signed off in full, with --record.
* r12_make_signoff.rst: make signoff from a clean checkout in one go, both levels to GDS and signed off in full, with --record.
* r13_make_signoff.rst: make signoff with split clock nets and the top's repair aims; every limit met at both levels, only flat setup and RC correlation open.
* r14_make_signoff.rst: the closing make signoff, SIGNOFF PASS at both levels, views built; open: flat shift hold and RC correlation.
* r14_reports.rst: excerpts of r14's RC correlation, margin and hold-buffer reports.
* r16_make_signoff.rst: the closing make signoff, SIGNOFF PASS at both levels and flat timing met; open: RC correlation on C.
* r15_trials.rst: two trials on r14's tree against the flat shift-mode hold miss: a port margin for inputs into a partition (taken), and the top's clock nets on M5 to M7 (not taken).
* r18_make_signoff.rst: make signoff with the top's clocks as planned; every clock target met (pins within 9.5 ps, skew across levels 56.4 ps at worst, port skew 20.5 ps at FF, shift-mode hold +6.0 ps), but the top fails setup by 27.9 ps; a trial without the route stage's clock estimate reads -21.5 ps.
* r17_clock_distribution.rst: first pass of the top's clock distribution as planned; the four partition pins within 13.3 ps, skew across levels 62.3 ps at worst, routed setup -6.9 ps after swaps, and the cause of the setup loss in the clocks' estimate at global route.
* r19_route_clock_estimate.rst: the top's clock nets timed with the tree stage's estimate through the global routes (clock part of the setup loss from -6.7 to +0.7 ps), and the top's global route aimed at 40 ps of setup; routed +14.3 ps with no swap, top sign-off's timing checks pass.
* r20_make_signoff.rst: release 1.1, make signoff of 7862ae8; SIGNOFF PASS at both levels, every clock target met, the top's setup +11.5 ps with no ECO swap; open: RC correlation on C, the top's functional hold 1.3 ps under release 1.0's; the top's build does not repeat from placement on.
* r21_eco_hold_spread.rst: the top's hold repaired at the ECO stage with delay cells (r21a on r20: functional hold +6.0 to +9.2 ps at FF, flat +7.0 ps), the spread of the figures over three routed tops, and a cross margin of 48 ps in shift mode (r21b, not taken: -6.8 ps on an input at SS).
* r22_make_signoff.rst: release 1.1, make signoff of 8188d70; SIGNOFF PASS at both levels, every clock target met, no sign-off figure under release 1.0's (top setup +12.9 ps, functional hold +9.2 ps, shift-mode hold +6.1 ps; flat +9.0 / +7.0 ps); open: RC correlation on C, the spread between builds of the top.
* r23_make_signoff.rst: make signoff of 4bba0e0; the partition signs off as in r22, the top fails shift-mode hold at SS by 13.6 ps on csi_data[3], whose hold buffers the route stage's setup repair (aimed 3 ps higher, taken back) had made fast; three attempts at the plan's placement margin, none taken; flat timing judges hold at SS.
* r24_make_signoff.rst: make signoff of aa7a2d3, the build of release 1.1 with later reports; SIGNOFF PASS at both levels with r22's figures within 1.5 ps (top setup +12.4 ps, shift-mode hold +5.9 ps, flat setup +10.5 ps), a fourth route of r22's shift-mode database and the spread over four routes, and a probe of multi-mode repair that OpenROAD's timer could not serve.
* r25_make_signoff.rst: make signoff of the repaired RTL (csi reset against configuration packets and drops, SETS in packet order, readback in the free beats); the top's placement diverged at density 0.60 and converged at 0.66; csm_part SIGNOFF PASS (+30.3 / +7.4 ps), csm_top SIGNOFF FAIL on setup at SS, -10.8 ps on the wgt<g>_credit inputs into the partitions.
* r26_credit_hold.rst: the top's credit miss traced to the top's shift-mode hold buffers, which the partition's view of the pin asks for; the credit's hold taken inside the partition at -45 ps went in front of the port buffer and cost the pin's setup paths 37 ps at global route (stopped); a guard that keeps the port's nets out of hold repair, tried on r25's tree database.
* r27_credit_guard.rst: the credit's port nets kept out of hold repair; the partition's view asks 28 ps less hold of the pin at FF but 17 ps more setup at SS, after the ECO stage's hold swaps slowed the port buffer and the deliver gate (stopped at the top's placement).
* r28_make_signoff.rst: make signoff with the credit's hold taken in the partition and its setup paths kept out of hold repair; csm_part SIGNOFF PASS (+22.0 / +3.2 ps), csm_top SIGNOFF FAIL on two slews at SS (171.9 and 159.4 ps against 150 ps) with every timing item met (setup +4.8 ps, hold +8.3 ps), flat timing met.
* r29_make_signoff.rst: make signoff with the slew stage after the ECO stage, in r28's build (the ECO stages' databases byte for byte as r28's); the top's two slews mended by BUFx4 and BUFx3 drivers; SIGNOFF PASS at both levels (partition +22.0 / +3.2 ps, top +5.2 / +8.3 ps), flat timing met; open: RC correlation, partition utilization, stage margins.
* r30_partition.rst: the egress's 16 positions in two banks (partition placed at 47.85%, inside its band); four clean runs of make signoff stopped in the partition's layout while the hold guard was mended for the new short paths from wgt_credit; the partition built alone from a clean checkout, SIGNOFF PASS (+27.9 / +5.1 ps, 47.85% placed); the top not built on this RTL.
* r10_top_shift_taps.rst: the top rebuilt with register arrays mapped word by word, shift-mode hold repair, repeated port taps and threshold swaps in its ECO stage.

runs/signoff.csv holds the main figures of the partition's r30 sign-off and the top's r29 sign-off. It is written by ``signoff run NAME.toml --record``
and is not edited by hand. The r09 sign-off row gives the worst hold of
either mode (shift mode at FF); its functional hold is -5.4 ps. Run r10's
sign-off was made without --record, so its record check failed on the
figures that moved (setup +5.5 ps against -17.2 ps recorded, hold -50.0 ps
against -68.1 ps).
