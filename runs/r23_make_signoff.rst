.. ============================================================================
.. r23_make_signoff.rst : make signoff of 4bba0e0, placement margin trials
.. ============================================================================

========================================================
r23 make signoff of 4bba0e0 and the placement margin
========================================================

1 Run
=====

A clone of commit 4bba0e0 with an empty build folder and the locked limits
beside it ran ``RECORD=1 make signoff THREADS=12`` once, from 09:05 to
11:34 on the machine's clock (2 h 29 min), with no stage run by hand.
Beside release 1.1 (8188d70, run r22) it carries the clock-tree stage's root order by
database id (record r21), the shift-mode stage's report by class of path,
and one change to the build: the top's setup repair at global route aimed
3 ps above the stage's 40 ps margin, since in r22 the last legalization
had taken +40.1 ps to +38.9 ps.

csm_part ends in ``SIGNOFF PASS`` with 28 checks passed, and csm_top in
``SIGNOFF FAIL`` with 28 passed and one failed::

    FAIL  slack        41 of 42 items passed, 92 s
            fail hold/shift/SS: -0.013592 ns (at least 0), csi_data[3] to
            u_ingress.stage1_data[3]$_DFF_P_/D; 2 of 7445 endpoints miss,
            by 0.01648 ns in all

flow/signoff.sh counted 23 steps passed and 3 failed: the top's sign-off
and the RC correlation of each level (C 66.2% and 67.3%; r22 66.2% and
67.1%). The ``--record`` runs wrote runs/signoff.csv, which is not taken from this
run: the file keeps r22's rows.

2 Cause
=======

The partition and the top up to the shift-mode stage came out byte for
byte as in r22 (partition final database 7b4053f3..., top placement
2bbfc2e5..., tree f71361b6..., shift-mode stage b1e0e154...). The global
route met its margin, +42.2 ps (r22 +38.9 ps), and the routed top read
+13.1 ps before the ECO stage and +14.1 ps after it.

The clock-tree stage puts one hold buffer on csi_data[3] and the
shift-mode stage four more, repairing its shift-mode hold to the port
margin of 60 ps. In r22 they stay
in the regular flavour to the end (BUFx2_ASAP7_75t_R), and sign-off reads
+36.9 ps of shift-mode hold at SS on that path. The route stage's setup
repair, aimed 3 ps higher, swapped all five to the fast flavour
(BUFx2_ASAP7_75t_SL) to gain functional setup on the csi inputs, and
sign-off read -13.6 ps. The route stage times the functional mode only,
so nothing saw the loss. u_ingress.packet_count[3] from the same input
read -2.9 ps.

The global-route allowance was taken back (commit 5d6a162), so that the
flow is again r22's. A trial that kept the shift-mode stage's new cells
from every later change (dont-touch) was run on r23's database from the
shift-mode stage on: the route stage then stopped before detailed routing
at -21.8 ps of setup at SS on u_part3/wgt_credit, an input whose
shift-mode hold buffers the functional setup repair must be free to
change. The conflict between the functional setup and the shift-mode hold
of the inputs needs a repair that times both modes at once, which the
flow does not have. signoff/pending lists it.

The project's flat timing passed in this run (setup +9.9 ps, hold +7.0 ps
in both modes), since it judged hold at FF only, where the path reads
+54.4 ps. It now judges hold at SS as well (commit f338e8a). Run again on
r23's layout it fails::

    mode   corner check    WNS (ps)     TNS (ps)   failing  result
    shift  SS     hold        -20.7        -34.6         3  failed

and on r22's layout it passes, but the shift-mode hold at SS of
u_ingress.stage1_data[33] from csi_data[44] reads +3.4 ps (the top's
sign-off: +13.0 ps), under the +5 ps that the release aimed for in flat
shift-mode hold, which was measured at FF (+7.0 ps). Functional hold at SS
reads +25.6 ps on r22's layout.

3 Figures
=========

The figures of r23 beside r22 are given in the table below, with
sign-off's extraction.

================================================  ====================  ====================
Figure                                            r22                   r23
================================================  ====================  ====================
partition pins' spread, SS / TT / FF              9.6 / 9.1 / 8.8 ps    10.0 / 9.4 / 9.1 ps
core_clk skew across levels, SS / TT / FF         52.9 / 48.8 / 56.9    55.5 / 51.4 / 58.4
port skew at FF (limit 45.2 ps)                   20.7 ps               20.9 ps
csm_part setup (SS) / hold (FF)                   +23.6 / +7.0 ps       +23.6 / +7.0 ps
csm_top setup (SS)                                +12.9 ps              +14.1 ps
csm_top functional hold (FF)                      +9.2 ps               +8.7 ps
csm_top shift-mode hold (SS)                      +6.1 ps               -13.6 ps
flat functional setup (SS)                        +9.0 ps               +9.9 ps
flat hold (FF), functional / shift                +7.0 / +7.0 ps        +7.0 / +7.0 ps
flat hold (SS), functional / shift                +25.6 / +3.4 ps       +25.8 / -20.7 ps
global route setup / hold                         +38.9 / +16.0 ps      +42.2 / +16.0 ps
routed setup / hold, before the ECO stage         +13.5 / +6.0 ps       +13.1 / +6.1 ps
csm_top IR drop / power                           2.12% / 201.58 mW     2.12% / 201.59 mW
================================================  ====================  ====================

The ECO stage made one threshold swap for hold, changed 3 cells and
routed 6 nets again (0 violations, one attempt, 1,170 s). ``make margins`` passed at both
levels; at the top 13 of 14 judged figures met the plan's margins, with
the shift-mode classes judged for the first time (base +10.0 ps, cross
+40.7 ps, no port path under 60 ps) and the routed figures before the ECO
stage no longer judged. The miss is placement setup, -34.1 ps against
45 ps.

4 Placement margin
==================

The plan asks 45 ps of setup after placement. The placement stage repairs
setup aimed at 0 ps, and r22 read +18.3 ps in the partition and -34.1 ps at
the top, on the readback chains from the west end to the spine station
(u_config.rb_data to u_spine_stage.out_rb_data, about 25 repeaters). Repair
there had reached +0.02 ps, and the final legalization and mirroring took
the rest.

Three attempts were run at the top from r22's floorplan, with r22's
partition views, and judged at the tree and at global route. Each met the
placement margin or came near it, and each lost more than it gained at the
next stages, on the enables of the twelve slot clock gates of u_select.
Their clock comes from a tap about 120 ps ahead of the registers'
(303 to 307 ps at SS on attempt B's tree, against 423 and 427 ps at two of
their launching and capturing registers), which the
ideal clocks of placement do not show, and their inputs run from
u_cdc_buffer's read data through a repeated fan-out to all twelve slots.

=========  ===========================================  =========  =========  ===================
Attempt    Change at placement                          Placement  Tree       Global route
=========  ===========================================  =========  =========  ===================
r22        repair aimed at 0 ps, one round              -34.1 ps   +27.0 ps   +38.9 ps
A          aimed at 50 ps (45 and 5 for legalization),  +47.1 ps   +25.7 ps   repair stopped at
           second round on the legalized placement;                           +5.2 ps
           later stages mirror after each legalization
B          as A, later stages as released               +47.1 ps   +20.7 ps   repair stopped at
                                                                              +1.2 ps
C          as B, with -120 ps of ideal latency on the   -10.3 ps   -41.1 ps   not run
           gates' clock pins
=========  ===========================================  =========  =========  ===================

The partition met the margin under A and B (+50.8 ps) and kept its tree
and global-route margins (+27.0 and +19.1 ps under B). In A and B the
worst path at the top's tree and global route is
u_cdc_buffer.core_read_data to u_select.g_slot[11].u_gate_slot.u_icg/ENA.
At global route it took 58 ps longer than in r22 (data arrival 1,115.7
against 1,057.8 ps with placement parasitics): the placement repair, with
other paths to mend, had left the fan-out with 11 repeaters in place of 8.
In C the gates' paths were mended at placement, but the output req_ready,
driven from the core reset synchronizer through 25 repeaters, read
-10.3 ps at placement and -41.1 ps at the tree, where repair could not
mend it. A also read the csi input path into u_ingress.stage1_data[33]
58 ps worse than B at its first global route (-192.0 against -133.9 ps
before repair), which was not traced.

Two things were learned on the way. The legalizer sets every cell it
places back to its row's orientation, which undoes the placement stage's
mirroring (wire length 214,308 to 217,730 um at the top) at every later
legalization, and the resizer's parasitics follow neither the legalizer
nor the mirroring (26.2 ps read before and after a legalization, 21.7 ps
from a fresh estimate), so a repair after them needs a fresh estimate.
The flow's stages already estimate again after each legalization.

The placement stage therefore stays as in r22, and signoff/pending lists
the margin with these attempts. None of them was committed.
