.. ============================================================================
.. r09_signoff_top.rst : the top's first full sign-off and its fixes
.. ============================================================================

================================================
r09 The top's first full sign-off and its fixes
================================================

1 Run
=====

A full ``signoff run signoff/csm_top.toml`` was first made on r08's routed
top (without its ECO stage). Its failures were fixed in the flow, the
constraints and the power grid (commits 4c05d77 to adb8b91), and the top was
built again by ``make final LEVEL=csm_top`` on commit adb8b91, from the
floorplan on, against the partition views of r08. Sign-off then ran in full
with ``--record``. The partition was not rebuilt: its placement, rerun with
the new scripts, was identical byte for byte, and every other change is gated
by a setting that only the top has.

2 What r08's top sign-off found
===============================

Sign-off on r08 failed rtl, structure, crossings, ir, slack, clocks and
electrical (22 checks passed, DRC and LVS among them). The causes and the
fixes are listed below.

* Two tie cells drove up to 224 pins across the die (slews to 5.2 ns), and
  test_mode and the clock multiplexers' select and scan nets, which sit
  under case analysis, were never buffered (0.8 to 1.3 ns). Placement now
  gives each tie load its own tie cell and frees test_mode for the
  electrical repair, and the clock-tree stage repairs the multiplexers' nets
  after moving them beside their ports.
* The resets' half-period input delay, counted from the registers' mean
  clock arrival, already passed their 904 ps bound (-39.8 ps). The resets
  are asynchronous, so they now carry only the bound from the pin, which
  sign-off accepts ("timed by set_max_delay alone, with no port budget").
  The tester holds them inactive in shift mode.
* In shift mode scan_clk reached the csi registers about 450 ps before the
  core registers (hold -621 ps across the domains, scan_out hold -450 ps).
  39 SLVT delay buffers in front of the csi multiplexer's scan input now
  align the two means (1,287.3 and 1,284.6 ps at the clock tree).
* Static drop read 6.1% (VDD) and 5.8% (VSS) with one feed point per bump.
  Feeding every M9 strap under a bump over its 16 um footprint gave 3.2% and
  4.3% on the same layout. M8 and M9 now carry 2 um straps at a 5 um pitch.
* The mask register of wgt2_tx was 52 and 63 ps early at TT and FF through
  an LVT tap, and that of wgt3_tx 154 ps late. Port-register taps are now
  SLVT, register 3 stands at port 2, and the partitions' reset register,
  95 ps early, is tapped too.
* The crossing toggles, the resets synchronized into the other domain and
  the partitions' scan inputs got [[crossing]] entries, and the four ingress
  bits that no beat type defines are listed as unread inputs.
* The rtl check pairs 286 registers wrongly: Yosys's opt_mem_widen folds
  four words of u_select.result_data, result_power and u_polar.tag into one
  register named after the first. A trace of the netlist shows
  result_data[1][0] fed by slot 4, which is RTL word 4. Mapping the memories
  word by word before synthesis keeps the names (tried on a copy, 3,423 flops
  for 3,427); it was not built in this run.

3 Result
========

The top's figures through the flow are given below.

================================  ============  ============
Figure (flow, SS)                 r08           r09
================================  ============  ============
Placed setup WNS                  -16.6 ps      -46.4 ps
Clock-tree setup WNS              n/k           +27.0 ps
Mean arrival, core_clk, tree      430.8 ps      436.0 ps
Mean arrival, csi_clk, tree       228.7 ps      229.2 ps
Global-route setup WNS            +16.4 ps     +18.8 ps
Global-route hold WNS, FF         +6.0 ps       +6.0 ps
Global-route overflow             0             0
Detailed-route violations         0             0
Final setup WNS (OpenRCX)         -39.8 ps      -17.2 ps
Final hold WNS (OpenRCX), FF      +1.4 ps       -10.0 ps
Mean arrival, core_clk, final     462.9 ps      474.7 ps
Wire length                       239,444 um    243,093 um
================================  ============  ============

Sign-off on r09's final views (no ECO)::

    SIGNOFF FAIL csm_top (not signed off): 25 passed; failed: rtl, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

The checks that fail, with their worst items:

==========  ==================================================================
Check       Worst items (run r09)
==========  ==================================================================
slack       setup/func/SS -17.2 ps, u_config.rb_valid to the spine station's
            spare_data registers (27 endpoints); output_hold/func/FF -5.4 ps
            at wgt2_tx; hold/func/FF -0.8 ps at scan_in[43]; shift-mode hold
            -60 ps at SS (csi_data into u_ingress.stage1_data, 76 endpoints)
            and -68 ps at FF (the crossing toggles, 22 endpoints)
clocks      port_skew/func at SS, TT, FF: mask register of wgt2_tx 55, 68 and
            78 ps before the mean (limit 45.2 ps), 2 of 21 port registers
electrical  slew: 43 pins over 150 ps at SS, worst 221 ps at the input of
            mask register 1's tap buffer
rtl         286 of 3,469 registers paired with the wrong RTL words (section 2)
==========  ==================================================================

The shift-mode hold misses at SS come from the csi ports, whose budgets now
count from the aligned mean, and at FF from the delay chain, which shrinks
more than the core tree at the fast corner. The mask register of wgt2_tx met
the mean at the clock tree (446.7 ps against 441.3 ps), but the tree's mean
rose 38 ps with routed parasitics while its short tap did not.

Static drop is 1.87% on VDD and 2.11% on VSS at 201 mW (limit 2.5%).

The project's checks on the same layout:

============================  ==============================================
Check                         Result (run r09)
============================  ==============================================
scan shift, 6_final.odb       PASS, 8 chains, 1,032 bits each
SLVT share                    8.89% of 22,866 cells, PASS (limit 25%)
RC correlation, 3,712 nets    FAIL: R 29.7%, C 37.8% within 10% (fitted:
                              R 100%, C 28.6%)
flat timing, func SS setup    -17.2 ps (27 endpoints)
flat timing, func FF hold     -30.4 ps (20 endpoints, input ports)
flat timing, shift FF hold    -68.1 ps (62 endpoints)
core_clk skew, both levels    86.9 ps SS, 96.5 ps TT, 105.7 ps FF
                              (limit 100 ps)
endpoint check                FAIL: 5 spine endpoints met 33 to 41 ps at
                              global route and miss by up to 5.9 ps; wgt2_tx
                              hold met 31.2 ps and misses by 5.4 ps
============================  ==============================================

Flat timing read the top's sign-off netlist and parasitics and the
partition's final netlist with the flow's OpenRCX parasitics, since the
partition's sign-off folder no longer holds its SPEF. Across both levels the
earliest sink is the mask register of wgt2_tx (412.1 ps at SS) and the
latest a partition register (499.0 ps); the partitions' registers spread by
34.8 ps each.

4 Open
======

* The ECO stage ran on r09's routed database and repaired setup to +8.1 ps
  and hold to +8.0 ps before its routing (627 cells changed), but its
  incremental detailed route rerouted 7,143 nets and had not converged after
  about an hour (895 violations after the second pass); it was stopped, and
  the figures above are of the final views without it.
* Shift-mode hold, the mask registers' skew after routing, the 43 slews and
  the rtl pairing (a synthesis setting) are open, as listed in
  signoff/pending.
* The partition's clock-tree, route, ECO and final stages were not rerun
  with this commit's scripts; only its placement was, with an identical
  result.
* make signoff was not run from a clean checkout.
