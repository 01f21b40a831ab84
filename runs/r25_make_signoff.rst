.. ============================================================================
.. r25_make_signoff.rst : make signoff of the repaired RTL
.. ============================================================================

==============================================
r25 make signoff of the repaired RTL (60c0981)
==============================================

1 Change
========

Four faults of the RTL of release 1.1, found by tests written from the
MEKBUDA-CSM interface specification, were repaired in commit 06bfdc2, and
the top's bench gained a test for each in commit 641027b.

* A csi reset reached the core side as the crossing's reset and returned
  u_select's reader to idle from every state, so a configuration packet
  that the reader had begun was cut: its writes stopped part way, and its
  readback stopped after the header, the length beat and the payload
  beats sent so far, which left lane group 0 out of frame. A csi reset now
  stops only the ingress's framing. The ownership toggles, the ingress's
  write pipeline and the reader are reset by the core reset alone. As the
  csi reset begins, every buffer that the csi side has claimed is marked
  stale until its next claim, and two csi_clk cycles later an epoch bit
  turns over. The reader discards the set or unbegun configuration packet
  of a stale buffer, abandons the set in selection when the epoch turns,
  and finishes a configuration packet that it has begun.
* Drops travel to the core side as marker descriptors in the crossing
  buffers. A csi reset cleared the ingress's pending marker and emptied
  the buffers, so a drop found just before it was lost with its flag
  clears and order break. Markers now cross as any descriptor does, and
  the reader applies a stale buffer's marker.
* SETS counted a set at the packer's directory write, after a read behind
  it had been answered. It now counts a set as the reader hands its
  result on, which every such set is stored after.
* The reader fetched each configuration item with a whole read round
  trip, so a readback left one payload beat in 5 cycles and held lane
  group 0 for 5N + 1 cycles. Items are now read ahead into a 5-entry queue
  and leave one a cycle. The egress's position buffer grew from 12 to 16
  positions, so that the lanes keep running while a readback of 6 beats
  holds the lane between two packets.

The interface specification (sections 8.2 and 9.2) and the plan (sections
4, 6 and 7.2) say what the block does now. The top's synthesized logic grew
by 4.8% (2,844 to 2,982 um2, 16,644 to 17,693 cells) and the partition's
placed cells by 2.2% (36,207 to 36,998).

The top's bench, written from the specification apart from the RTL, fails
on the RTL of 4f264f0 in reset_csi (168 errors) and config_readback (32
errors), with each fault caught (41, 127, 20 and 12 errors; with reads of
4 addresses every 128 cycles lane group 0 carried 191 weight packets in
6,400 cycles). On 06bfdc2 all twelve runs pass, and lane group 0 carries
200 weight packets in 6,400 cycles with reads of 1 to 4 addresses every 48
to 128 cycles.

2 Run
=====

A clone of commit 06bfdc2 with an empty build folder and the locked limits
beside it ran ``RECORD=1 make signoff THREADS=12`` from 04:50 on the
machine's clock. The partition was built to GDS (86 min) and signed off.
The top's global placement diverged: after its routability passes it
reached an overflow of 0.22 at iteration 760, then its wire length rose
from 2.0e5 to 2.1e6 um within 250 iterations, and at iteration 6,360
(06:37) it still oscillated between 3.6e6 and 6.4e6 um at an overflow of
0.72. The top's synthesized logic had grown by 4.8%, and at the top's
fixed placement density of 0.60 the placer found almost no filler area
left (movable area 3,183 um2 against 3,183 um2 of target). The top's
placement stage was stopped.

The same placement at 4 threads from the first start's power-grid
database diverged again at 0.63 and converged at 0.66 (-17.5 ps of setup
at placement) and 0.72 (-32.4 ps). Commit 60c0981 set 0.66, and ``RECORD=1
make signoff THREADS=12`` was started again in the same clone and build
folder at 06:49. The partition's stages were taken over unchanged (their
inputs' content had not changed), its sign-off ran again, and the top was
built again from synthesis; its placement at 12 threads came out as at 4
threads. Before the top's sign-off the clone was brought to commit e65b3d5,
which changes the top's bench only, so that sign-off's function checks and
the test-mode runs use the final bench. The second start ended at 09:08 (2 h 19 min).

``csm_part`` ends in ``SIGNOFF PASS`` with 28 checks passed, and
``csm_top`` in ``SIGNOFF FAIL``: 28 checks pass and the slack check fails
on setup at SS, -10.8 ps from wgt3_credit into u_part3/wgt_credit.
flow/signoff.sh counted 21 steps passed and 5 failed: the top's sign-off,
flat timing, RC correlation at each level (C within 10% for 62.8% and
67.6% of nets, against 90%) and the partition's utilization at placement
(48.75% against 44 to 48%). The ``--record`` runs wrote
runs/signoff.csv, which is taken from this run.

3 Figures
=========

The figures of both levels are given in the table below beside r24's (the
RTL of release 1.1), with sign-off's extraction; flat timing, the clock
report by kind of net and the margins come from the project's steps of the
same run.

================================================  ====================  ====================
Figure                                            r24                   r25
================================================  ====================  ====================
csm_part placed cells                             36,207                36,998
csm_part setup at placement / global route        +18.3 / n/r ps        +7.3 / +18.6 ps
csm_part sign-off setup (SS) / hold (FF)          +23.6 / +7.0 ps       +30.3 / +7.4 ps
csm_part IR drop / power                          0.35% / 44.72 mW      0.36% / 45.03 mW
csm_top placed cells                              22,954                23,757
csm_top setup at placement (SS)                   -34.1 ps              -17.5 ps
csm_top global route setup / hold                 +38.9 / +16.0 ps      -0.8 / +16.0 ps
csm_top routed setup / hold, before ECO           +12.7 / +6.0 ps       -11.5 / +4.7 ps
after the ECO stage                               +12.4 / +8.4 ps       -12.7 / +7.9 ps
csm_top sign-off setup (SS)                       +12.4 ps              -10.8 ps
csm_top functional hold (FF)                      +9.2 ps               +7.9 ps
csm_top shift-mode hold, worst corner             +5.9 ps (SS)          +7.9 ps (FF)
port skew at FF, core_clk (limit 45.2 ps)         20.3 ps               24.9 ps
core_clk skew across levels, SS / TT / FF         52.5 / 48.5 / 56.9    50.4 / 50.2 / 60.7
partition pins' spread, SS / TT / FF              9.6 / 9.1 / 8.8 ps    13.0 / 7.2 / 1.2 ps
flat functional setup (SS)                        +10.5 ps              -32.9 ps
flat hold (FF), functional / shift                +7.0 / +7.0 ps        +7.4 / +7.4 ps
flat hold (SS), functional / shift                +25.6 / +3.4 ps       +29.6 / +29.6 ps
csm_top IR drop / power                           2.12% / 201.58 mW     2.14% / 203.05 mW
mutants caught of 30 and 20, csm_part             30 and 20             30 and 19
mutants caught of 30 and 20, csm_top              29 and 18             29 and 18
================================================  ====================  ====================

The top's shift-mode hold is the worst of SS and FF: +37.3 ps at SS, where
r22 to r24 bound on the inputs into the csi registers, and +7.9 ps at FF on
the functional hold path from u_select.token_side[7] into u_polar.tag[0][7].
Flat timing fails setup on the same credit inputs as the top's sign-off
(-32.9 ps into u_part3/u_egress.wgt_data[12], 189 endpoints, section 4),
and flat shift-mode hold at SS, +3.4 ps in r22 and r24 against the +5 ps
aimed for, reads +29.6 ps. The partition pins' spread is met (limit 15 ps)
but wider at SS than in r24 (13.0 against 9.6 ps). The partition's
survivor of the mutant check is the clock gate of the position buffer's
entry 14 enabled while the write pointer stands on it (csm_egress.sv),
equivalent by reasoning: the entry is then the next free one, and the
write that fills it comes last.

4 The top's setup miss
======================

The four misses are the wgt<g>_credit inputs into the partitions' credit
pins, worst on lane group 3:

::

    0.4340 ^ u_polar.tag[7][25]$_DFF_P_/CLK    (the input budget's reference register)
    0.3600   0.7940 v input external delay
    0.0041   0.7981 v wgt3_credit (in)
    ...      7 hold buffers (hold23733 ... hold22974) and input14852
    0.9242 v u_part3/wgt_credit (csm_partition)
    1.0906 ^ u_part3/core_clk (csm_partition)
   -0.1472   0.9134   library setup time
             -0.0108   slack (VIOLATED)

The input's budget starts from the clock of the register nearest the
core_clk mean (434 ps at SS), 360 ps later the credit is at the port, and
the 7 hold buffers and the input buffer on it take 126 ps. The partition's
view asks 147 ps of setup and 120 ps of hold at the pin, against its clock
pin at 1,091 ps, so the buffers that hold needs at FF leave setup at SS
10.8 ps short. The route stage's repair stopped at -0.8 ps against its
margin of 40 ps, the detailed route lost 10.7 ps more, and the ECO stage's
7 threshold swaps gained nothing there. r24 met setup on the same budget
with +12.4 ps at the top's worst path; its build is not on this machine, so
the partition's view of the pin and the top's buffers on it could not be
compared with r24's. The miss stands in signoff/pending
(csm_top:slack:setup/func/SS). Three ways are open and none was tried: a
hold window on the credit pin that asks for fewer buffers (the partition's
own input budget for the credit), the credit buffers placed nearer the
partition pins, or repair at global route aimed at these endpoints.

5 What failed or went unchecked
===============================

* The top's sign-off fails setup (section 4), so this layout is not signed
  off; release 1.1 (run r22) remains the last layout with ``SIGNOFF PASS``
  at both levels.
* Flat timing fails setup at SS on the credit inputs (section 3), and RC
  correlation fails at both levels, as in every run since r12 (signoff/pending).
* The plan's stage margins are missed at the top at placement, the clock
  tree and global route (``make margins``, signoff/pending).
* The placement trials of section 2 ran at 4 threads, the run at 12; the
  top's placement at 0.66 came out the same at both (final placement area
  2,812.71 um2, -17.5 ps).
* The first start's partition and the second's are the same build (the
  stages were taken over), so this run says nothing new about the
  partition's repeatability.
