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

## Status: not signed off

The block is **not signed off**. The design is signed off only when one
`make signoff` gives `SIGNOFF PASS` at both levels and every project check
of `flow/signoff.sh` passes, and no run of the present RTL has done so.

The RTL is that of commit d5b6a88, which holds the egress's 16-position
buffer in two banks of 8 so that the head and the entry after it are each
read through an 8:1 multiplexer. That brought the partition's utilization
at placement back into its band. No full `make signoff` of this RTL has
completed yet. Run r30 built the partition alone from a clean checkout of
commit 55fb398 (record `runs/r30_partition.rst`), with placement at 47.85%
and setup +22.6 ps at SS, global route setup +17.1 ps and hold +12.0 ps, a
clean detailed route, and `SIGNOFF PASS` at the partition's sign-off with
28 checks (setup +27.9 ps at SS, hold +5.1 ps at FF, IR drop 0.35%,
44.6 mW). Its RC correlation fails (C within 10% for 65.4% of nets).
Four clean runs of `make signoff` before it were stopped in the
partition's layout while the hold guard was mended for the new short
paths from wgt_credit into wgt_data (same record). The top has not been laid out on this RTL, so the figures of
both levels below are run r29's, on the RTL with the 16 positions in one
bank.

The last full run, r29, is `RECORD=1 make signoff THREADS=12` of commit
0a14336 (RTL of commit 06bfdc2, with the 16 positions in one bank) in run
r28's clone and build folder (record `runs/r29_make_signoff.rst`); its
stages up to the route are r28's, which r28 built from an empty folder at
commit 1c8d50f. Both of its sign-off runs end in `SIGNOFF PASS`, and 3 of
the 26 steps of `flow/signoff.sh` fail. They are given in the table below
with the partition's utilization and RC correlation in run r30.

| Check                       | Run, commit      | Result                                       | Limit            |
|-----------------------------|------------------|----------------------------------------------|------------------|
| RC correlation, csm_part    | r29, 0a14336     | C within 10% of OpenRCX for 62.1% of nets    | 90% of nets      |
| RC correlation, csm_top     | r29, 0a14336     | C within 10% of OpenRCX for 66.4% of nets    | 90% of nets      |
| Partition utilization       | r29, 0a14336     | 48.75% at placement                          | 44 to 48%        |
| Partition utilization       | r30, 55fb398     | 47.85% at placement (passes)                 | 44 to 48%        |
| RC correlation, csm_part    | r30, 55fb398     | C within 10% of OpenRCX for 65.4% of nets    | 90% of nets      |

R passes at 100% at both levels. The C error follows the coupling density
around a net, which one value per layer cannot follow (three fits, record
r14). signoff/pending lists each open item with its cause, among them the
plan's stage margins that are missed and the cell counts over the plan's
estimate.

The design holds these behaviours, each with its own tests in tb/. A csi
reset alone stops only the ingress's framing: a configuration packet that
the core side has begun is applied whole and its readback leaves whole,
and drops found at the ingress before the reset are counted with their
order breaks and flag clears (interface specification, section 9.2). A
read of SETS counts every set ahead of it in packet order (section 8.1).
A readback's beats leave in consecutive cycles, and reads of 1 to 4
addresses every 32 to 200 cycles, at any phase against the weight packets,
cost lane group 0 no weight packet (sections 7.4 and 7.5).

The partition takes the hold of its wgt_credit input itself, from an
earliest arrival 45 ps before its mean clock arrival (MEKBUDA-CSM plan,
section 11). flow/hold_guard.tcl keeps the credit's setup paths out of
hold repair and out of the ECO stage's hold swaps, and pads an endpoint
that only those paths reach with buffers on its own input pin, to 3 ps.
After the ECO stage, the slew stage (flow/eco_slew.tcl) resizes the
driver of any net still over the slew or capacitance limit on extracted
parasitics and routes its nets again. The flow holds no patch for one
layout: the ECO and slew stages repair what the timer reports on the
database that they read.

Figures in this README name their run. Run r29's figures at its commit
are given below.

* csm_part: `SIGNOFF PASS`, 28 checks. Setup +22.0 ps at SS, hold +3.2 ps
  at FF from wgt_credit against its earliest arrival of -45 ps (register
  to register +6.8 ps), IR drop 0.36%, 45.04 mW at the workload.
* csm_top: `SIGNOFF PASS`, 29 checks. Setup +5.2 ps at SS
  (u_config.rb_data[19] into u_spine_stage.out_rb_data[19]), hold +8.3 ps
  at FF, shift-mode hold +8.3 ps at FF and +21.9 ps at SS, port skew
  42.8 ps at FF (limit 45.2 ps), IR drop 2.14%, 203.07 mW at the workload;
  mutants 29 of 30 and 18 of 20 caught, coverage 99.6% of lines and 98.0%
  of branches.
* Project checks: flat timing passes (setup +5.2 ps at SS, hold +6.9 ps at
  FF in both modes, +28.7 and +16.1 ps at SS), and core_clk skew across
  both levels is 53.6, 51.8 and 63.8 ps at SS, TT and FF.

## Targets

The specification's targets against the measured results are listed
below. Run r29's placement and the stages up to its route are run r28's.
Run r30 is the build of the partition alone at the present RTL, from a
clean checkout (record `runs/r30_partition.rst`).

| Target                                   | Limit                | Measured                              | Source                  |
|------------------------------------------|----------------------|---------------------------------------|-------------------------|
| core_clk 1,105.92 MHz at SS, sign-off    | no violation         | partition +22.0 ps, top +5.2 ps       | r29 sign-off            |
| Hold at FF, both modes, sign-off         | no violation         | partition +3.2 ps (wgt_credit against its -45 ps budget), top +8.3 ps (shift mode at SS +21.9 ps) | r29 sign-off |
| core_clk at SS, placed WNS               | >= -45 ps (5%)       | partition +22.6 ps (r30), top -18.3 ps (r28) | placement        |
| Request to first weight, no contention   | <= 23 cycles         | 20 cycles                             | r29 bench, workload     |
| Weights per 1,000 core cycles            | >= 7,800 of 8,000    | 8,000                                 | r29 bench, workload     |
| Partition cells, as placed               | about 26,000         | 36,058 at KEPT 12, the smallest KEPT  | r30 placement           |
| Top cells of its own, as placed          | about 12,000         | 23,757                                | r28 placement           |
| SRAM macros                              | 22                   | 22                                    | r28                     |
| Partition utilization                    | 46%                  | 47.85% at placement (band 44 to 48%)  | r30, make utilization   |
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
smallest allowed, and the partition is still about 39% above its estimated
size; the outline was therefore derived from the measured area at the
specification's 6:1 (MEKBUDA-CSM plan, sections 1 and 8.2).

The clock figures of run r29 against their targets are given below. The
partition pins' spread is the final column of
build/reports/csm_top.clock_kinds.rpt.

| Figure                                    | r29                   | Target  | Met |
|-------------------------------------------|-----------------------|---------|-----|
| Partition pins' spread, SS / TT / FF      | 10.3 / 9.9 / 9.8 ps   | 15 ps   | yes |
| core_clk skew across levels, SS / TT / FF | 53.6 / 51.8 / 63.8 ps | 80 ps   | yes |
| Port skew at FF (limit 45.2 ps)           | 42.8 ps               | 40.2 ps | no  |
| Flat shift-mode hold, FF / SS             | +6.9 / +16.1 ps       | +5 ps   | yes |
| Top shift-mode hold, worst corner         | +8.3 ps (FF)          | +5 ps   | yes |
| Top setup (SS)                            | +5.2 ps               | +5.1 ps | yes |
| Top functional hold (FF)                  | +8.3 ps               | +7.3 ps | yes |
| Flat functional setup (SS)                | +5.2 ps               | +4.2 ps | yes |
| Flat functional hold (FF)                 | +6.9 ps               | +7.0 ps | no  |

Against run r24, before the RTL repairs of commit 06bfdc2, the top's setup
(+5.2 against +12.4 ps), the partition's setup (+22.0 against +23.6 ps),
flat functional hold at FF (+6.9 against +7.0 ps) and port skew (42.8
against 20.3 ps) are worse in run r29 (records r24 and r29).

## Known weaknesses

* Three mutants of the top survive, and no test through the ports reaches
  them: a stall condition of the packer (csm_packer.sv, op_free), the reset of
  a partition's store-queue count, and a partition that returns extra store
  credits (csm_store.sv). Each shows only with more than four stores waiting
  in a partition's queue, which no traffic that the specification allows
  builds up, because reads hold stores for at most 5 cycles in 7.
* One mutant of the partition survives: the clock gate of the egress's
  position buffer entry 14 enabled in every cycle in which the write pointer
  stands on it (csm_egress.sv, flight[4] stuck at 1). It is equivalent by
  reasoning, not by proof: the entry is then the next free one, and the
  write that fills it comes last.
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
* The readback-rate tests count at least 200 weight packets in 6,400
  cycles on lane group 0 with reads of 1 to 4 addresses every 32 to 200
  cycles (120 spacings and phases). They do not bound the gap between two
  packets (35 to 38 cycles at worst with such reads) or test reads of more
  than 4 addresses. A readback leaves between two weight packets, so the
  phases tried at the ports reach the egress at the same place in the
  packet period.
* The rtl check at the top proves all but 78 of its 11,687 compare points;
  those, behind the constant angle and marker bits that synthesis removes,
  rest on 64 runs of 20,000 random cycles (run r10, `--only rtl`).
  Equivalence to the synthesized netlist and gate-level simulation pass at
  both levels.
* The top loses setup from global route to the routed database, all of it
  in the data once the clock nets are timed with the tree stage's estimate.
  The readback chains from u_config in the west end to u_spine_stage, about
  25 repeaters and 700 ps long, read up to 37 ps slower routed (record
  r19). The top's global route aims 40 ps past the period to cover it; the
  layer values themselves do not see it.
* The four partition pins are matched within about 10 ps, but the west pair
  arrives after the east pair, and a global route of the clock-tree
  database with the layer values already reads the pins about 14 ps apart.
  The clock layers bind only the global routes of the nets above the
  leaves, and the detailed router can put a branch on M4 (38.3 um of the
  west branch in run r17). The leaves route mostly on M2 to M4.
* The tree stage has one clock value a direction for every kind of clock
  net. On r17's extraction the lane nets' double spacing reads their C
  about 22% below that value and the port taps' 13% below (median by
  kind in flow/rc_fit_csm_top.tcl). The tree stage balances at SS only,
  apart from the port taps, and the shift-mode means are aligned at SS
  over the top's groups (MEKBUDA-CSM design review, findings C2, C5 and
  C12).
* The top's detailed route does not repeat on equal inputs at one thread
  count (records r21 and r24). Over four routes of one shift-mode database
  it moved routed setup by 2.0 ps and no other figure by more than 1.5 ps,
  within the detailed route stage's margins (MEKBUDA-CSM plan, section
  12.1); the spread was measured on those four routes only.
* The route and ECO stages repair in the functional mode only, so their
  setup repair can make the shift-mode hold buffers of an input fast again
  (record r23: -13.6 ps of shift-mode hold at SS on csi_data[3]). Flat
  timing judges hold at SS as well as FF, and so fails such a layout.
  OpenROAD 26Q2's scenes, which would time both modes in one repair,
  crashed its timer on the two modes' input delays with reference pins
  (record r24, section 4).
* The top's ECO stage swaps thresholds first, then repairs hold (with
  delay cells), slew and capacitance with new cells and routes their nets
  again in one incremental detailed route of the whole top, about 20
  minutes. It does not repair setup with new cells (records r09 and r12).
  Its slew repair sizes its repeaters with only pin loads on their new
  nets, which the slew stage after it mends on extracted parasitics. The
  slew stage logs the cell it takes, but not why it passed over the
  smaller ones.
* A router marker left by the route stage is handed to the ECO stage; that
  handover has been exercised only by the flow self-test's report cases
  and by r11's ECO stage, which cleared one.
* The top keeps the set-up's placement wire values rather than its fitted
  ones for signal nets, because its global placement diverged (GPL-0305)
  with a fitted signal value in a trial; its layer values and clock values
  are fitted.
* The test-mode run on the final netlists (`make testmode-netlist`, about
  18 minutes a level at one thread) uses the project's own models of the
  kit's flip-flops, latches and clock gates (tests/testmode/seq_cells.sv),
  compared with the kit's on 40,000 random steps at every run, because
  Verilator runs the kit's flop tables as combinational processes. The
  bench holds the block's core_clk and csi_clk ports at 0 in test mode, so
  a clock multiplexer stuck on its functional input stops its domain and
  the run fails (self-test case top_clock_mux_functional). A multiplexer
  whose functional input stays open beside scan_clk still passes, since
  the held ports add no edges. The partition's bench has no test-mode
  test, since test_mode has no load in the partition.
* Each stage script keeps its own copy of the library and design loading.

## Releases

The releases and the runs that built them are listed below. Each record
under runs/ tells how its run went.

| Release | Commit  | Runs     | Record                      | Verdicts                                  |
|---------|---------|----------|-----------------------------|-------------------------------------------|
| 1.0     | be526c2 | r14      | `runs/r14_make_signoff.rst` | SIGNOFF PASS at both levels; flat timing and RC correlation failed, and run r16 (6f938e4) then met flat timing |
| 1.1     | 8188d70 | r22      | `runs/r22_make_signoff.rst` | SIGNOFF PASS at both levels; RC correlation failed |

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
