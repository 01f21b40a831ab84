# MEKBUDA-CSM

MEKBUDA-CSM is the compressed channel-state memory of one 64T64R sector of a
massive-MIMO baseband SoC. It takes up to 32 candidate beams per subband-layer
from the channel estimator, keeps the strongest as 20-bit polar entries, and
on a scheduler request expands one subband-layer into 64 complex 12-bit
weights for the precoder, two per cycle. It serves 128 user-layers of 13
subbands. The block is built on the ASAP7 kit in two levels: a partition
(csm_part, module csm_partition) hardened once and placed four times, and the
top (csm_top), closed at core_clk 1,105.92 MHz.

![csm_top routed, run r12](runs/r12_csm_top_final.png)

## Status

The block is **not signed off**. Figures below come from run r12 (record
`runs/r12_make_signoff.rst`): one `RECORD=1 make signoff THREADS=13` from a
clean checkout of commit 94e1852, which built both levels from synthesis to
GDS, signed off each in full with `--record` and ran the project's checks,
with no stage run by hand (4 h 13 min). Later commits change the flow
(clock-net splits, the ECO stage's rerouting); they have been run only as
the clock-tree stage, not yet routed or signed off.

* csm_part: `SIGNOFF FAIL`, 23 checks pass; setup +15.5 ps, IR drop 0.35%,
  44.77 mW. The clock slew limit now passes (59.6 ps against 60 ps). It
  fails hold on one endpoint (-8.4 ps at FF, -3.4 ps at TT: a clock leaf
  routed again by the ECO stage) and the slew limit at 10 clock-gate clock
  pins (worst 167.7 ps against 150 ps).
* csm_top: `SIGNOFF FAIL`, 24 checks pass; setup +9.4 ps; DRC, LVS,
  routing, equivalence, gate-level simulation, bench, coverage, mutants,
  rtl, crossings, IR drop (1.87% / 2.11%) and power pass. It fails hold by
  0.04 ps (functional, FF) and 2.4 ps (shift, FF); open: one mask register's
  port skew at FF (50.4 ps early, limit 45.2 ps), 13 slews, and the levels
  check, which follows the partition's verdict.
* Flat timing across both levels misses functional setup by 4.2 ps, hold by
  8.4 ps (functional) and 17.9 ps (shift) at FF; core_clk skew across both
  levels is 83.4, 91.0 and 110.8 ps at SS, TT and FF, over the 100 ps limit
  at FF. RC correlation misses its goal at both levels.

Open items stand in `signoff/pending`. The RTL is frozen (see "RTL freeze"
below). The placement figures below come from commit `ceffe2a` (run r04)
unless a later run is named.

The specification's targets against the measured results are listed below.

| Target                                   | Limit                | Measured                              | Source                  |
|------------------------------------------|----------------------|---------------------------------------|-------------------------|
| core_clk 1,105.92 MHz at SS, placed WNS  | >= -45 ps (5%)       | +9.2 ps                               | r04, csm_part           |
| core_clk 1,105.92 MHz at SS, placed WNS  | >= -45 ps (5%)       | -16.0 ps (TNS -581.0 ps)              | r12, csm_top            |
| Request to first weight, no contention   | <= 23 cycles         | 20 cycles                             | bench, workload         |
| Weights per 1,000 core cycles            | >= 7,800 of 8,000    | 8,000                                 | bench, workload         |
| Partition cells, as placed               | about 26,000         | 36,139 at KEPT 12, the smallest KEPT  | r04, csm_part           |
| Top cells of its own, as placed          | about 12,000         | 20,223                                | r12, csm_top            |
| Block cells, as placed                   | about 116,000        | 164,779 (4 x 36,139 + 20,223)         | r12                     |
| Partition utilization                    | 46%                  | 47.46% placed, 52.21% final           | r12, make utilization   |
| Outline                                  | about 6:1            | 688.28 x 114.75 um (6.0:1)            | r04, csm_top            |
| Scan chains, shifted clean               | <= 600 flops         | 535 (partition), 515 (top), both on final netlists | r12, make scan-shift |
| SLVT share                               | <= 25% of cells      | 4.75% (partition), 8.65% (top), final | r12, make slvt-share |
| Mutants caught                           | 26 of 30, 14 of 20   | part 30 and 20, top 29 and 18         | signoff mutants         |
| RTL coverage, lines and branches         | >= 90%               | part 100% and 99.5%, top 99.6% and 97.8% | signoff coverage, frozen RTL |
| core_clk skew                            | <= 100 ps            | across both levels 83.4 ps SS, 91.0 ps TT, 110.8 ps FF | r12, make flat-timing |
| Static IR drop                           | 0.5% part, 2.5% top  | partition 0.35%; top 1.87% VDD, 2.11% VSS | r12 sign-off |
| RC correlation                           | 10% for 90% of nets  | partition: R 30.1%, C 65.1%; top: R 27.8%, C 40.4% | r12, make rc-correlation |
| Setup and hold at sign-off               | no violation         | partition +15.5 ps, -8.4 ps; top +9.4 ps, -2.4 ps, worst of both modes | r12 sign-off |

KEPT, the number of kept entries and lanes per subband-layer, is 12, the
smallest allowed, and the partition is still 39% above its planned size; the
outline was therefore derived from the measured area at the specification's
6:1 (doc/plan.rst, section 8.2). Open items stand in `signoff/pending`.

Known weaknesses of the verification:

* Three mutants of the top survive, and no test through the ports reaches
  them: a stall condition of the packer (csm_packer.sv, op_free), the reset of
  a partition's store-queue count, and a partition that returns extra store
  credits (csm_store.sv). Each shows only with more than four stores waiting
  in a partition's queue, which no traffic that the specification allows
  builds up, because reads hold stores for at most 5 cycles in 7.
* The rtl check at the top proves all but 78 of its 11,687 compare points;
  those, behind the constant angle and marker bits that synthesis removes,
  rest on 64 runs of 20,000 random cycles (run r10, `--only rtl`).
  Equivalence to the synthesized netlist and gate-level simulation pass at
  both levels.
* The route stage times global routes with layer values refitted to
  OpenRCX, yet the top's spine lost 65 ps of setup from global route to the
  routed database (run r10); the ECO stage's threshold swaps recovered it.
* The top's ECO stage repairs by threshold swaps only: an incremental
  detailed route of the top takes about 20 minutes an iteration over the
  whole die, and a trial that repaired the top's slews with new buffers
  left more slews (28 against 18) and worse hold (-4.2 ps) (record r12).
  Hold misses that a swap cannot mend stay open there.
* A router marker left by the route stage is handed to the ECO stage; r12
  routed with none, so that handover has been exercised only by the flow
  self-test's report cases and by r11's ECO stage, which cleared one.
* Flat timing reads the partition with the flow's OpenRCX parasitics, not
  sign-off's.
* The flow's own RC estimate differs from OpenRCX by more than 10% on a third
  of the partition's nets for capacitance (run r08); the fitted layer values
  in flow/rc_fit.tcl are read by the route stage only.
* The test-mode run has been simulated on the RTL only.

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
| `make cts`, `route`, `final`, `eco` | clock tree, routing, final views and ECO of one level (the back end is still being brought up) |
| `make signoff`                  | both levels to GDS, sign-off of each and the project's checks (4 h 13 min at THREADS=13 in run r12; outside CI) |
| `make flat-timing`, `endpoint-check`, `rc-correlation`, `slvt-share`, `utilization` | the project's own checks on final layouts |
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
