# MEKBUDA-CSM

MEKBUDA-CSM is the compressed channel-state memory of one 64T64R sector of a
massive-MIMO baseband SoC. It takes up to 32 candidate beams per subband-layer
from the channel estimator, keeps the strongest as 20-bit polar entries, and
on a scheduler request expands one subband-layer into 64 complex 12-bit
weights for the precoder, two per cycle. It serves 128 user-layers of 13
subbands. The block is built on the ASAP7 kit in two levels: a partition
(csm_part, module csm_partition) hardened once and placed four times, and the
top (csm_top), closed at core_clk 1,105.92 MHz.

![csm_top routed, run r29](runs/r29_csm_top_final.png)

## Status: run r29, signed off at both levels

The RTL is that of commit 06bfdc2. A csi reset alone stops only the
ingress's framing: a configuration packet that the core side has begun is
applied whole and its readback leaves whole, and drops found at the
ingress before the reset are counted with their order breaks and flag
clears (interface specification, section 9.2). A read of SETS counts
every set ahead of it in packet order (section 8.1). A readback's beats
leave in consecutive cycles, and a readback of up to 6 beats fits the free
beats of an interval on lane group 0 (sections 7.4 and 8.2). The top's
bench holds each of these with its own tests (tb/).

The partition takes the hold of its wgt_credit input itself, from an
earliest arrival 45 ps before its mean clock arrival (MEKBUDA-CSM plan,
section 11), and flow/hold_guard.tcl keeps the credit's setup paths out of
hold repair and out of the ECO stage's hold swaps. After the ECO stage,
the slew stage (flow/eco_slew.tcl, below) resizes the driver of any net
still over the slew or capacitance limit on extracted parasitics and
routes its nets again. How each of these came about is told in the commit
messages and the run records (runs/index.rst, records r25 to r29).

Run r29 is `RECORD=1 make signoff THREADS=12` of commit 0a14336 in run
r28's clone and build folder (record `runs/r29_make_signoff.rst`): a first
pass at commit f1df12e ran again every stage whose inputs' content had
changed (the ECO stages, whose databases came out byte for byte as r28's,
the new slew stage and the final stages) and kept the rest, which r28 had
built from an empty build folder at commit 1c8d50f with no stage run by
hand; a second pass at 0a14336, which changes signoff/pending alone, found
every layout stage up to date and ran both sign-offs and every project
check again. The figures in this README come from run r29's second pass
unless another run is named. The commits after 0a14336 change the margin
report (flow/margins.py and its self-test), the documents and the run
records; none is an input of a layout stage.

* csm_part: `SIGNOFF PASS`, 28 checks pass (its layout is r28's). Setup
  +22.0 ps at SS, hold +3.2 ps at FF from wgt_credit into
  u_egress.wgt_data[61] against the credit's earliest arrival of -45 ps
  (register to register +6.8 ps, in shift mode at FF; run r28), IR drop
  0.36%, 45.04 mW at the workload.
* csm_top: `SIGNOFF PASS`, 29 checks pass. The slew stage resized the two
  repeaters to BUFx4 and BUFx3 and routed their 4 nets again: no slew
  miss is left. Setup +5.2 ps at SS (u_config.rb_data[19] into
  u_spine_stage.out_rb_data[19]), hold +8.3 ps at FF, shift-mode hold
  +8.3 ps at FF and +21.9 ps at SS, port skew 42.8 ps at FF (limit
  45.2 ps), IR drop 2.14%, 203.07 mW at the workload; mutants 29 of 30
  and 18 of 20 caught, coverage as in r28.
* The project's checks: flat timing passes (setup +5.2 ps at SS, hold
  +6.9 ps at FF in both modes, +28.7 and +16.1 ps at SS), and skew across
  both levels is 53.6, 51.8 and 63.8 ps at SS, TT and FF. Of the 26
  steps of `flow/signoff.sh`, 23 pass and 3 fail: RC correlation at each
  level (C within 10% for 62.1% and 66.4% of nets, against 90%) and the
  partition's utilization at placement (48.75% against the plan's 44 to
  48%; its placement is r25's database).

Both levels give `SIGNOFF PASS` on this layout, the first since release
1.1 (run r22, below) and the first on the repaired RTL. The project's own
checks still fail RC correlation at both levels and the partition's
utilization band, and the plan's stage margins are missed at some stages;
each stands in signoff/pending with its cause. Against r24's figures, the
top's setup (+5.2 ps against +12.4 ps), the partition's setup (+22.0
against +23.6 ps), flat functional hold at FF (+6.9 against +7.0 ps) and
port skew (42.8 against 20.3 ps, under its 45.2 ps limit but over the
plan's 40.2 ps aim) are lower or higher than they were before the RTL
repairs.

## Release 1.1 and run r22

Release 1.1 (tag v1.1, commit 8188d70) is the layout of run r22 (record
`runs/r22_make_signoff.rst`): one `RECORD=1 make signoff THREADS=12` from a
clean checkout of 8188d70, which built both levels from synthesis to GDS,
signed off each with `--record`, ran the test-mode run on both final
netlists and the project's checks and wrote the hand-off views, with no
stage run by hand (2 h 15 min). Its RTL is the one before the repairs of
run r25. The commits after 8188d70 up to aa7a2d3 change the
documents, the run records, signoff/pending, the margins report, flat
timing (which now judges hold at SS as well, and passes r22's layout), the
shift-mode stage's report (which now gives the worst hold of each class of
path), and the order in which the clock-tree stage takes its trees' roots
(by database id), which builds r22's clock-tree database byte for byte
(record r21). None of them changes a stage's database of r22.

A clean `RECORD=1 make signoff THREADS=12` of commit 4bba0e0 (run r23,
record `runs/r23_make_signoff.rst`), whose route stage aimed the top's
setup repair 3 ps above its margin, did **not** sign off the top: the
repair swapped the five hold buffers on csi_data[3] to the fast
flavour, and sign-off read -13.6 ps of shift-mode hold at SS there (r22:
+36.9 ps). The partition and the top up to the shift-mode stage came out
byte for byte as in r22. That change was taken back.

A clean `RECORD=1 make signoff THREADS=12` of commit aa7a2d3 (run r24,
record `runs/r24_make_signoff.rst`, 2 h 15 min), whose build is r22's
with the later reports, gave `SIGNOFF PASS` at both levels and the same
24 passing and 2 failing steps as r22. The partition and the top up to
its global route came out as in r22 (the same databases byte for byte to
the shift-mode stage; the same netlist, placement and route guides at
global route), and the detailed route differed, as it does between runs
(below): top setup +12.4 ps at SS, functional hold +9.2 ps at FF,
shift-mode hold +5.9 ps at SS, port skew 20.3 ps at FF, flat setup
+10.5 ps, flat hold +7.0 ps at FF and +3.4 ps in shift mode at SS. Its
figures stand beside r22's in the table below; runs/signoff.csv holds
r24's rows. The release run r22 gave:

* csm_part: `SIGNOFF PASS`, 28 checks pass. Setup +23.6 ps at SS, hold
  +7.0 ps at FF, IR drop 0.35%, 44.72 mW at the workload. Its routed
  database is byte for byte the same in runs r18 to r24.
* csm_top: `SIGNOFF PASS`, 29 checks pass. Setup +12.9 ps at SS, hold
  +9.2 ps at FF and +6.1 ps in shift mode at SS, port skew 20.7 ps at FF
  (limit 45.2 ps), IR drop 2.12%, 201.58 mW at the workload.
* The project's checks: 24 steps of `flow/signoff.sh` pass (flat timing
  across both levels, the test-mode run on both final netlists, scan
  shift at both levels, four-state reset, endpoint checks, the clock
  report by kind of net, skew at the clock tree, margins, SLVT share,
  utilization, hand-off views) and 2 fail: RC correlation at each level.

The block is **not signed off**, because RC correlation, one of the
project's own checks, fails at both levels. It meets its goal for R (100%)
but not for C (66.2% in the partition, 67.1% at the top, against 90% of
nets), after three fits; the error follows the coupling density around a
net, which a value per layer cannot follow. It stands in `signoff/pending`
with its cause, beside the cell counts over the plan's estimate, the
stage margins of the plan that are missed (placement setup at both levels,
where three attempts lost more at the clock tree and global route than
they gained, and the top's global-route setup, +38.9 ps against 40 ps),
and the top's shift-mode hold on inputs whose functional setup is tight,
which the route stage's functional repair can take away (run r23). `make
margins` now judges each class of shift-mode path against its own margin
and holds the ECO stage's result, not the routed database before it, to
the detailed route's margins.

Release 1.1 builds the top's clock distribution as the plan gives it
(MEKBUDA-CSM plan, section 3.3): an H-tree from the clock root to the four
partition pins, the west end chain on a lane of its own, double spacing on
the lane nets, every top clock net on M5 to M7, clock values by direction
fitted to OpenRCX, port taps chosen at SS and FF, and the route stage
timing the top's clock nets with the tree stage's estimate through its
global routes. Its review is the MEKBUDA-CSM design review, section 3. The
top's ECO stage repairs the hold that its threshold swaps leave with delay
cells and routes their nets again (record r21). The clock figures against
release 1.0 (run r16) are given below.

| Figure                                    | r16                   | r22                   | r24                   | r28                   | r29                   | Target  | Met |
|-------------------------------------------|-----------------------|-----------------------|-----------------------|-----------------------|-----------------------|---------|-----|
| Partition pins' spread, SS / TT / FF      | 51.0 / n/r / 58.4 ps  | 9.6 / 9.1 / 8.8 ps    | 9.6 / 9.1 / 8.8 ps    | 10.3 / 10.0 / 9.8 ps  | 10.3 / 9.9 / 9.8 ps   | 15 ps   | yes |
| core_clk skew across levels, SS / TT / FF | 76.9 / 82.5 / 90.4 ps | 52.9 / 48.8 / 56.9 ps | 52.5 / 48.5 / 56.9 ps | 54.2 / 52.4 / 64.5 ps | 53.6 / 51.8 / 63.8 ps | 80 ps   | yes |
| Port skew at FF (limit 45.2 ps)           | 41.5 ps               | 20.7 ps               | 20.3 ps               | 42.1 ps               | 42.8 ps               | 40.2 ps | no  |
| Flat shift-mode hold (FF)                 | +2.1 ps               | +7.0 ps               | +7.0 ps               | +6.9 ps               | +6.9 ps               | +5 ps   | yes |
| Flat shift-mode hold (SS)                 | n/r                   | +3.4 ps               | +3.4 ps               | +16.0 ps              | +16.1 ps              | +5 ps   | yes |
| Top shift-mode hold, worst corner         | +2.6 ps (SS)          | +6.1 ps (SS)          | +5.9 ps (SS)          | +8.3 ps (FF)          | +8.3 ps (FF)          | +5 ps   | yes |
| Top setup (SS)                            | +5.1 ps               | +12.9 ps              | +12.4 ps              | +4.8 ps               | +5.2 ps               | +5.1 ps | yes |
| Top functional hold (FF)                  | +7.3 ps               | +9.2 ps               | +9.2 ps               | +8.3 ps               | +8.3 ps               | +7.3 ps | yes |
| Flat functional setup (SS)                | +4.2 ps               | +9.0 ps               | +10.5 ps              | +4.8 ps               | +5.2 ps               | +4.2 ps | yes |
| Flat functional hold (FF)                 | +7.0 ps               | +7.0 ps               | +7.0 ps               | +6.9 ps               | +6.9 ps               | +7.0 ps | no  |
| Partition setup / hold                    | +23.6 / +7.0 ps       | +23.6 / +7.0 ps       | +23.6 / +7.0 ps       | +22.0 / +3.2 ps       | +22.0 / +3.2 ps       | held    | no  |

The Met column judges run r29. The partition's hold of +3.2 ps is judged
against wgt_credit's earliest arrival of -45 ps; between registers it is
+6.8 ps. The partition pins' spread is the final column of
build/reports/csm_top.clock_kinds.rpt; earlier versions of this table gave
r28's global-route column (14.1 / 13.3 / 13.0 ps) in its place.

Flat shift-mode hold at SS was first measured after r23, by the flat
timing of commit f338e8a on r22's layout: the input csi_data[44] into
u_ingress.stage1_data[33] reads +3.4 ps there, 9.6 ps under the top's own
sign-off, and misses the +5 ps aimed for (signoff/pending, row
shift_hold_inputs); r24's own flat timing reads the same. The shift-mode
stage repairs such inputs until its estimate reads its port margin of
60 ps, so the figure follows that margin and the estimate's loss to flat
timing (record r24, section 5). A trial by the clocks, with the
partitions 18 ps later against the top's registers, took that path to
+9.3 ps but lost elsewhere and failed the top's sign-off on csi_data[3]
as r23 did (record r24, section 6); it was not taken.

The top's functional hold was the one figure of release 1.1's first
build (run r20, commit 7862ae8) under release 1.0's: +6.0 ps at FF on a
scan hop in u_select from register to register, with no cell that the
ECO stage's threshold swaps could slow. The top's ECO stage now repairs
such hold with delay cells: in r22 it placed 3 hold buffers and routed 6
nets again in one incremental detailed route of the whole top (20
minutes), from +6.0 to +8.3 ps in the flow's timing and +9.2 ps at
sign-off. Flat functional hold now binds inside u_part0 (+7.0 ps, as in
release 1.0).

The top's setup does not rest on the ECO stage: the routed database
reads +13.5 ps before the ECO stage, which swaps no threshold (r16:
-13.1 ps routed, 68 threshold swaps to +5.1 ps); its hold buffers cost
0.6 ps of setup. Two changes did it (record r19). The route stage times
the top's clock nets with the tree stage's estimate after every global
route, which took the clock part of the setup lost from global route to
the routed database from -6.7 ps to +0.9 ps on the worst 100 endpoints (r22);
and the top's global route aims at 40 ps of setup, since the readback
chains from the west end to the spine station still read up to 37 ps
slower routed than at global route.

The partition repeats byte for byte at 12 and 13 threads on two machines
(runs r18 to r22). The top did not, for two causes found (record r21).
The clock-tree stage ordered its trees' roots by their database handles,
whose text holds a memory address: six runs from the same inputs built
one of two trees (r19's once, r20's five times, r22's among them). It now
orders them by database id, and so built r22's clock-tree database byte
for byte from both of the placement stage's two results (one inverter
turned in two runs of five, which the tree stage's legalization takes
back); that change came after 8188d70, and run r24 built r22's clock-tree
database with it from a clean checkout. The detailed router still routes other wires from the same
database at the same 12 threads: over four routes from one shift-mode
database (r20, its route run again, r22 and r24) it moved routed setup by
2.0 ps and no other figure by more than 1.5 ps, within the detailed route
stage's margins (MEKBUDA-CSM plan, section 12.1). In r24 the global
route repeated r22's netlist, placement and route guides exactly; the
detailed route did not (record r24, section 2). r19's tree against
r20's had moved the top's shift-mode hold at SS by 7.1 ps and flat setup
by 6.8 ps, which no margin of the plan covers should the tree change. A
trial that widened the shift-mode stage's cross margin to 48 ps on r20's
tree routed otherwise and read -6.8 ps of shift-mode hold at SS on an
input; it was not taken.

## Release 1.0 and run r16

Release 1.0 (tag v1.0) came from run r14, and the closing run r16
(record `runs/r16_make_signoff.rst`, a clean `make signoff THREADS=13` of
commit 6f938e4) gave `SIGNOFF PASS` at both levels: partition +23.6 ps
setup and +7.0 ps hold, top +5.1 ps setup, +7.3 ps hold at FF and +2.6 ps
in shift mode at SS. A later clean `make signoff THREADS=13` of commit
8b9f60a on another machine did not repeat r16's figures: the top's
detailed route read -16.5 ps (r16 -13.1 ps) and 79 threshold swaps (r16
68) left +4.0 ps; both levels gave `SIGNOFF PASS`, but flat timing failed
by 0.5 ps (functional setup -0.5 ps at SS on
u_part0/u_egress.g_readback[1].u_gate.u_icg/ENA, shift-mode hold -0.5 ps
at FF on u_part0/u_egress.skid_count[1] from wgt0_credit), with skew
across levels of 78.5, 84.8 and 92.4 ps at SS, TT and FF and top port
skew 42.7 ps at FF. Runs r17 and r18 (records
`runs/r17_clock_distribution.rst` and `runs/r18_make_signoff.rst`) built
the planned clock distribution; r18's top failed setup by 27.9 ps, because
the route stage's clock estimate of that commit left the signal nets
without parasitics at global route.

The specification's targets against the measured results of run r29 are
listed below; its placement and the stages up to the route are run r28's.

| Target                                   | Limit                | Measured                              | Source                  |
|------------------------------------------|----------------------|---------------------------------------|-------------------------|
| core_clk 1,105.92 MHz at SS, sign-off    | no violation         | partition +22.0 ps, top +5.2 ps       | r29 sign-off            |
| Hold at FF, both modes, sign-off         | no violation         | partition +3.2 ps (wgt_credit against its -45 ps budget), top +8.3 ps (shift mode at SS +21.9 ps) | r29 sign-off |
| core_clk at SS, placed WNS               | >= -45 ps (5%)       | partition +7.3 ps, top -18.3 ps       | r28 placement           |
| Request to first weight, no contention   | <= 23 cycles         | 20 cycles                             | r29 bench, workload     |
| Weights per 1,000 core cycles            | >= 7,800 of 8,000    | 8,000                                 | r29 bench, workload     |
| Partition cells, as placed               | about 26,000         | 36,998 at KEPT 12, the smallest KEPT  | r28 placement           |
| Top cells of its own, as placed          | about 12,000         | 23,757                                | r28 placement           |
| Block cells, as placed                   | about 116,000        | 171,749 (4 x 36,998 + 23,757)         | r28 placement           |
| SRAM macros                              | 22                   | 22                                    | r28                     |
| Partition utilization                    | 46%                  | 48.75% at placement (band 44 to 48%, missed) | r28, make utilization |
| Outline                                  | about 6:1            | 688.28 x 114.75 um (6.0:1)            | r28, csm_top            |
| Scan chains, shifted clean               | <= 600 flops         | both levels' chains on final netlists | r29, make scan-shift    |
| SLVT share                               | <= 25% of cells      | 5.34% (partition), 15.15% (top), final | r29, make slvt-share   |
| Mutants caught                           | 26 of 30, 14 of 20   | part 30 and 19, top 29 and 18         | r29 sign-off            |
| RTL coverage, lines and branches         | >= 90%               | part 100% and 99.5%, top 99.6% and 98.0% | r29 sign-off         |
| core_clk skew                            | <= 100 ps            | across both levels 53.6 ps SS, 51.8 ps TT, 63.8 ps FF | r29, make flat-timing |
| Static IR drop                           | 0.5% part, 2.5% top  | partition 0.36%, top 2.14%            | r29 sign-off            |
| RC correlation                           | 10% for 90% of nets  | C 62.1% (partition), 66.4% (top)      | r29, make rc-correlation |
| Flat timing across both levels           | no violation         | setup +5.2 ps; hold +6.9 ps at FF, +28.7 and +16.1 ps at SS | r29, make flat-timing |

KEPT, the number of kept entries and lanes per subband-layer, is 12, the
smallest allowed, and the partition is still 39% above its estimated size;
the outline was therefore derived from the measured area at the
specification's 6:1 (MEKBUDA-CSM plan, sections 1 and 8.2).

Known weaknesses of the verification:

* Three mutants of the top survive, and no test through the ports reaches
  them: a stall condition of the packer (csm_packer.sv, op_free), the reset of
  a partition's store-queue count, and a partition that returns extra store
  credits (csm_store.sv). Each shows only with more than four stores waiting
  in a partition's queue, which no traffic that the specification allows
  builds up, because reads hold stores for at most 5 cycles in 7.
* One mutant of the partition survives (runs r25, r28 and r29): the clock gate
  of the egress's position buffer entry 14 enabled in every cycle in which
  the write pointer stands on it (csm_egress.sv, flight[4] stuck at 1). It
  is equivalent by reasoning, not by proof: the entry is then the next
  free one, and the write that fills it comes last.
* The bench's test of a csi reset across the end of a set's selection
  (reset_csi) derives the cycle of the set's last candidate read, and the
  cycle in which the stale mark reaches the reader, from the design's own
  fixed latencies, which the test states. A change that adds a cycle to the
  stale mark's path, or takes one from the ingress's path to the reader,
  makes it fail without a fault.
* Where the interface specification gives no bound, the bench chose one:
  a configuration packet reset 15 or more core_clk cycles after its last
  beat must be applied whole (before that, all or nothing), SETS may lack
  sets accepted within 300 cycles before a csi reset, and the 8-cycle
  bound on csi_ready counts from 300 cycles after a begun write packet's
  last beat or from the end of a begun read's readback.
* The readback-rate test counts at least 200 weight packets in 6,400
  cycles on lane group 0 with reads of 1 to 4 addresses. It does not bound
  the gap between two packets (35 to 38 cycles at worst with such reads) or
  test reads of more than 4 addresses.
* The rtl check at the top proves all but 78 of its 11,687 compare points;
  those, behind the constant angle and marker bits that synthesis removes,
  rest on 64 runs of 20,000 random cycles (run r10, `--only rtl`).
  Equivalence to the synthesized netlist and gate-level simulation pass at
  both levels.
* The top still loses setup from global route to the routed database:
  25.4 ps in run r22 (+38.9 to +13.5 ps), all of it in the data once the
  clock nets are timed with the tree stage's estimate (clock part +0.9 ps
  on the worst 100 endpoints). The readback chains from u_config in the
  west end to u_spine_stage, about 25 repeaters and 700 ps long, read up
  to 37 ps slower routed (record r19). The top's global route aims 40 ps
  past the period to cover it; the layer values themselves do not see it.
* The four partition pins are matched within 9.6 ps on r22's final
  database, but the west pair arrives about 9 ps after the east pair, and
  a global route of the clock-tree database with the layer values already
  reads the pins 14.6 ps apart. In r17 the detailed router put 38.3 um of
  the west branch on M4, outside the clock layers, which bind only the
  global routes of the nets above the leaves. The leaves route mostly on
  M2 to M4.
* The tree stage has one clock value a direction for every kind of clock
  net. On r17's extraction the lane nets' double spacing reads their C
  about 22% below that value and the port taps' 13% below (median by
  kind in flow/rc_fit_csm_top.tcl). The tree stage still balances at SS
  only, apart from the port taps, and the shift-mode means are aligned at
  SS over the top's groups (review findings C2, C5, C12).
* The top's detailed route does not repeat on equal inputs at one thread
  count (see above; records r21 and r24). Its spread was measured on four
  routes only. A shift-mode stage result changed by a wider margin (r21b, not
  taken) moved the shift-mode hold at SS of the input csi_data[3] 12 ps
  past r20's worst input and flat setup to +1.1 ps, so the top's
  shift-mode hold at SS (+6.1 ps) and flat setup (+9.0 ps) have little
  room for a change of the tree or the shift-mode stage.
* The route and ECO stages repair in the functional mode only, so their
  setup repair can make the shift-mode hold buffers of an input fast
  again: in run r23, with the route stage's repair aimed 3 ps higher, it
  did so on csi_data[3], and sign-off read -13.6 ps of shift-mode hold at
  SS. The project's flat timing judged hold at FF only and passed r23; it
  now judges hold at SS too, fails r23 (-20.7 ps) and reads r22's and
  r24's worst input at +3.4 ps in shift mode at SS. OpenROAD 26Q2's
  scenes, which would time both modes in one repair, crashed its timer
  on the two modes' input delays with reference pins (record r24,
  section 4).
* The top's ECO stage swaps thresholds first, then repairs hold (with
  delay cells), slew and capacitance with new cells and routes their nets
  again in one incremental detailed route of the whole top, about 20
  minutes. It does not repair setup with new cells: a trial that repaired
  the top's slews on many cells left more slews (28 against 18) and worse
  hold (-4.2 ps) (record r12), and r09's setup repair stopped on DRT-1231
  after three routes. The ECO stage's slew repair sizes its repeaters
  with only pin loads on their new nets, so the slew stage after it mends
  what the new wires leave on extracted parasitics (run r28 left two
  BUFx2 repeaters 21.9 and 9.4 ps over the limit at SS).
* A router marker left by the route stage is handed to the ECO stage; r12
  to r22 routed with none, so that handover has been exercised only by the
  flow self-test's report cases and by r11's ECO stage, which cleared one.
* The top keeps the set-up's placement wire values rather than its fitted
  ones for signal nets, because its global placement diverged (GPL-0305) with a fitted
  signal value in a trial; its layer values and clock values are fitted.
* The test-mode run on the final netlists (`make testmode-netlist`, about
  18 minutes a level at one thread) runs in `make signoff` on both levels'
  final netlists. It uses the project's own models of the kit's flip-flops,
  latches and clock gates (tests/testmode/seq_cells.sv), compared with the
  kit's on 40,000 random steps at every run, because Verilator runs the
  kit's flop tables as combinational processes. The bench holds the
  block's core_clk and csi_clk ports at 0 in test mode, so a clock
  multiplexer stuck on its functional input stops its domain and the run
  fails (self-test case top_clock_mux_functional). A multiplexer whose
  functional input stays open beside scan_clk still passes, since the held
  ports add no edges. The partition's bench has no test-mode test, since
  test_mode has no load in the partition.

## RTL freeze

The RTL in `rtl/` is frozen from the commit that says so. The last change
before it gave each lane group its own weight-port mask register, because
the single one missed wgt3_tx at the top's global route (run r07). From the
freeze on, CI also runs sign-off's coverage check at both levels, and an RTL
change needs a reason from a report, a review or a failing test. Coverage at
the freeze (sign-off's coverage check on the frozen RTL): csm_part 100% of
lines and 99.5% of branches, csm_top 99.6% of lines and 97.8% of branches.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command;
version 1.6d was used), `yosys` with `read_slang`, `openroad`, `verilator` 5,
`klayout`, `python3` (standard library), GNU make, ImageMagick `convert` (for
the layout pictures) and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the
repository; `make tech` builds the technology set-up in `build/tech`.

## Building

| Command                         | Result                                                          |
|---------------------------------|-----------------------------------------------------------------|
| `make ci`                       | the landing checks (the project's test command)                 |
| `make place LEVEL=csm_part`     | synthesis, floorplan, power grid and placement of one level     |
| `make place-all`                | both levels: partition, its abstract views, then the top        |
| `make cts`, `route`, `eco`, `slew`, `final` | clock tree, routing, the ECO stage, the slew stage after it and the final views of one level |
| `make signoff`                  | both levels to GDS, sign-off of each, the project's checks and the hand-off views (3 h 13 min from an empty build folder at THREADS=12 in run r28; outside CI) |
| `make views`                    | the hand-off views of both levels from their final databases, each opened by the tool that reads it |
| `make flat-timing`, `endpoint-check`, `rc-correlation`, `slvt-share`, `utilization` | the project's own checks on final layouts |
| `make stage-timing LEVEL=...`   | skew at SS, FF and TT of a stage's database (the clock tree by default) |
| `make margins LEVEL=...`        | worst slack after every stage against the plan's margins            |
| `make hold-breakdown LEVEL=csm_part` | the clock tree's hold buffers by mode, path class and margin, with their drift to sign-off |
| `make testmode-netlist LEVEL=...` | the top bench's test-mode run on the final netlists               |
| `make rc-fit LEVEL=...`, `make pin-table PIN_RUN=...` | regenerate flow/rc_fit_LEVEL.tcl and doc/integration_pins.rst |
| `make check-floorplan`          | holds the placed level to the floorplan and scan targets        |
| `make flow-selftest`            | shows that each of the flow's own checks fails on a bad input   |
| `make fourstate`                | four-state reset simulation of csm_top in Icarus                |
| `make scan-shift LEVEL=...`     | shifts patterns through every scan chain of a placed level      |
| `make checks-selftest`          | shows the two simulations above failing on their bad cases      |
| `make bench`, `make mutants`    | sign-off's bench and mutant checks of one level                 |
| `python3 -m unittest discover -s model` | the reference model's checks                            |
| `python3 tests/cases/gen_cases.py`      | regenerates the vectors in tests/cases                  |

`build/` is a work folder and is never committed. Every stage saves its
database and is redone only when the content of its inputs changes.

## Databases and views

Each level's routed database is build/NAME/5_2_route.odb (`make route`),
and its ECO-repaired database build/NAME/5_3_eco.odb (`make eco`). The
slew stage (`make slew`, flow/eco_slew.tcl) extracts that database, resizes
the driver of each net that still misses the slew or capacitance limit to
the smallest cell of its function that brings the net 10% under the limit
with both sides' slack kept, and routes those nets again into
build/NAME/5_4_slew.odb; without a miss it passes the ECO database on
unchanged. The final database build/NAME/6_final.odb (`make final ECO=1`,
as `make signoff` runs it) is that database with fill, and sign-off and the
hand-off views read it. `make views` writes the views into build/views/NAME/: the filled
GDS, the LEF abstract, Liberty at SS, TT and FF (one corner a session), the
netlist with and without physical cells, SPEF at each corner and the SDC of
each mode. The MEKBUDA-CSM integration notes (doc/) describe them.

## Layout of the repository

| Folder         | Contents                                                           |
|----------------|--------------------------------------------------------------------|
| `doc/`         | interface specification, plan, design review, integration notes   |
| `rtl/`         | SystemVerilog RTL, one module per file                             |
| `macros/`      | simulation models of the SRAM macros, with the LEF's pins          |
| `tb/`          | self-checking testbenches of both levels                           |
| `model/`       | bit-exact reference model and its checks                           |
| `tests/cases/` | generated vectors with their generator, and bad inputs for checks |
| `constraints/` | SDC by level and mode                                              |
| `flow/`        | technology set-up and one script per flow stage                   |
| `signoff/`     | sign-off configurations, locked limits and open items             |
| `runs/`        | run table, run records and layout pictures                         |
