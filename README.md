# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run27_final.png)

**Release 1.4 is commit 647fd24, and `dfe` is signed off at it: `make signoff`
from a clean checkout of 647fd24 passed both of its halves.** Release 1.4 adds
the `blind` setting (`CTRL[3]`), which returns the equalizer to blind mode without a
core reset, as an ECO on release 1.3's final database. `make signoff` rebuilds
release 1.3's database and signs it off with `signoff/dfe.toml` as before, runs the
ECO script (`flow/eco_blind.tcl`) on it, and signs the result off with
`signoff/dfe_blind.toml`, which adds a `[frozen]` table against release 1.3's database
and the ECO's own bounds. Both gave SIGNOFF PASS, and the project's own checks pass on
both databases: scan shift through all eight chains, the four-state runs, the stalled
power, the utilization and the clock report. The release checkout's folder for
release 1.3's database was a copy of run 26's, whose stage inputs are unchanged, so
those stages did not run again there; the ECO's folder started empty. That run is
run 27 (picture above: the
ECO's final database, with its 41 new cells marked in `runs/img/run27_eco_cells.png`),
and its figures are in `runs/signoff.csv` (rows `dfe` and `dfe_blind`).

The ECO added 41 cells in place of filler cells and moved, resized or removed none;
sign-off's frozen check counted 126 rerouted nets (bounds: 100 cells, 200 nets). The
RTL, model and bench changes are the patches in `eco/`, which make applies to a copy
(`build/dfe_blind/src`); release 1.3's own files are unchanged. `make handoff` builds
release 1.4's views from the ECO's database, and checks that its abstract equals
release 1.3's in outline, pins and obstructions. Releases 1.3 (9aede00, run 26), 1.2
(a73009b, run 25), 1.1 (4064722, run 20) and 1.0 (f60463c, run 17) stay signed off;
`doc/release.rst` says what each release contains and what it changed.

One target of the closure work stays open (`signoff/pending`): the clock spread at the
registers, 1.289 ns slow on runs 26 and 27 against run 8's 0.39 ns. It is no check of
the specification's; hold, port skew and clock slew pass in sign-off.

`signoff run signoff/dfe_blind.toml --release` on the ECO's database, in the same
checkout with its own output folder, also gave SIGNOFF PASS (32 checks, `record` among
them). `make handoff` built release 1.4's views from the same database and read them
back (47 of 47 checks, the comparison of the abstract with release 1.3's among them).

Runs and their commits: runs 16 and 17 are the release 1.0 RTL with shared tie cells,
run 16 at a 600 um wire limit (3d6506a) and run 17 at 400 um (f60463c); run 18 rebuilt
run 17's files (6adff71); runs 19 to 24 try the clock tree's placement on the same RTL,
run 21 with the files of 3212e02 and run 20 with those of 4064722; run 25 is run 20's
routed database with the SRAM taps set again (a73009b), run 26 adds the clock gate
clones from run 20's placement (9aede00), and run 27 is the ECO on run 26's database
(647fd24). Records are in `runs/` (`runs/r18_clock_wires.rst` for runs 18 to 24,
`runs/r25_sram_taps.rst` for runs 25 and 26, `runs/r27_blind_eco.rst` for run 27), the
table of runs in `runs/runs.rst`. CI (`bash .ci/run`) passed with an empty HOME on
clean clones of 647fd24 and bef97c6 (11 of 11 steps in 8 minutes 50 seconds and 9
minutes 38 seconds, the patched copy's model, cases, bench, coverage and mutants among
them); earlier, on clean clones of 0f2cd38 and 78d9916 (8 of 8 steps each).

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | +0.421 ns in `func` (34,594 timed endpoints; release 1.3: 34,578); paths through the ECO's cells +1.261 ns | `make signoff`, run 27 (647fd24) | met |
| Recovery and removal of the resets | slack >= 0 | met in both modes at every corner | `make signoff`, run 27 (647fd24) | met |
| Hold, both modes, slow and fast | slack >= 0 | +0.006 ns (`core_mu_ffe[3]` to `core_mu_ffe[2]`, fast, both modes); +0.151 ns slow; output hold +0.103 ns fast; paths through the ECO's cells +0.200 ns | `make signoff`, run 27 (647fd24) | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | routed and extracted: 0.982/0.978/1.093 ns slow, 0.369/0.421/0.434 ns fast (lanes 0/1/2) | `make signoff` (clock report), run 27 (647fd24) | met |
| Clock spread at the registers, slow, extracted | 0.39 ns (run 8) | 1.289 ns slow, 0.559 ns fast (as release 1.3) | `make signoff` (clock report), run 27 (647fd24) | open |
| Clock slew at register and SRAM clock pins, fanout, port skew | <= 150 ps, <= 8, sign-off's port-skew bars | 53 ps at the typical corner; largest clock fanout 8; port skew 0.369 ns in `func` (bar 0.5 ns), 0.698 ns in `shift` (bar 1.2 ns) | `make signoff`, run 27 (647fd24) | met |
| Stalled standard-cell power | <= 15% of full load | 14.11% (10.398 of 73.689 mW) | `scripts/stalled_power.sh`, run 27 (647fd24) | met |
| Static IR drop | <= 3% per rail | 0.213% VDD (2.56 mV), 0.122% VSS (1.46 mV) | `make signoff`, run 27 (647fd24) | met |
| DRC, LVS, routing | clean | clean (DRC 3 of 3, LVS 10 of 10, routing 6 of 6) | `make signoff`, run 27 (647fd24) | met |
| Antennas | none | none | `make signoff`, run 27 (647fd24) | met |
| Electrical | Liberty and SDC limits, a buffer at each port | met (19 of 19) | `make signoff`, run 27 (647fd24) | met |
| Clock-domain crossings | every crossing by a listed scheme | 63 crossings, all listed (`u_regfile.held_blind` with the held values) | `make signoff`, run 27 (647fd24) | met |
| ECO of release 1.4 against release 1.3's database | ports, placement, pins, pin order and outline frozen; at most 100 cells added, none removed or moved, at most 200 nets rerouted | frozen check passed; 41 cells added, 0 removed, 0 resized, 0 moved, 126 nets rerouted | `make signoff` (`signoff/dfe_blind.toml`), run 27 (647fd24) | met |
| Equivalence of the ECO's database | the patched RTL's synthesis | 6,315 registers' next states, clocks and resets proved | `make signoff`, run 27 (647fd24) | met |
| Hand-off abstract | equal to release 1.3's in outline, pins and obstructions | equal (4 read-back checks), with the other views read back | `make handoff`, run 27 (647fd24) | met |
| Throughput | >= 17.1875 Msym/s | 17.1875 Msym/s | bench `workload`, run 27 (647fd24) | met |
| Bit-exact against the model | identical | identical in every bench run and gate-level run, the forced-blind cases of `blind_dd` among them | `make signoff`, run 27 (647fd24) | met |
| Coverage | 90% of lines and branches | 100% and 100% on the patched copy and on release 1.3's sources, two exclusions with reasons | `make signoff`, run 27 (647fd24) | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 on the patched copy and on release 1.3's sources | `make signoff`, run 27 (647fd24) | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 42,754 after synthesis (release 1.3), 5,649 registers; the ECO added 41 cells | `make signoff`, run 27 (647fd24) | within the size bar |
| Utilization over the L | 52% within one point | 52.76% (release 1.3: 52.74%) | `make signoff` (utilization), run 27 (647fd24) | met |
| Outline | die area 3,160,000 to 3,170,000 um2 | 2,100.48 x 1,508.22 um, 3,167,986 um2 as a bounding box | floorplan, runs 9 to 27 (a9e25c1 on) | locked, met |
| Scan shift through all eight chains | every chain shifts its length | 799 x 6, 796 and 59 flops, 5,649 of 5,649 on chains | `scripts/scan_shift.py`, run 27 (647fd24) | met |
| Four-state run, control outputs known after reset | no X | none on the patched RTL and the ECO's final netlist | `scripts/fourstate.sh`, run 27 (647fd24) | met |
| Sign-off (`signoff run signoff/dfe.toml`, `signoff/dfe_blind.toml`) | SIGNOFF PASS | SIGNOFF PASS on both, 30 and 31 checks | `make signoff`, run 27 (647fd24) | met |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `model/` | bit-exact Python model, channel generator and case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `rtl/` | SystemVerilog, one module per file (release 1.3's) |
| `eco/` | the patches of release 1.4's ECO to the RTL, the model, the bench and its vectors, which make applies to a copy |
| `tb/` | self-checking top-level testbench, the four-state and scan-shift testbenches, the power harness and a clock-gate model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, one script per stage (the ECO stage and the hand-off views included); `flow/dfe/` holds the block's settings, floorplan, placement, clock and repair files |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state run, stalled power, utilization, clock report) and the power feed points |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv`, the figures of the last whole sign-off run (written by `signoff run --record`) |

## Tools

The machine's `signoff` command is the project's sign-off and is required, together
with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. Only a `signoff` run
that ends in SIGNOFF PASS counts as signed off.

## Use

`build/` holds every result and can be a link to a cache folder.

| Command | Does |
|---|---|
| `bash .ci/run` | the CI test: model checks, `make ci` |
| `make ci` | model self-checks, vectors up to date, bench, mutants, flow through global placement, floorplan check (and its failing case), early sign-off |
| `make place` | synthesis, scan, floorplan, grid and placement |
| `make gds` | the flow to the final database and GDS |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO of release 1.4, and the `signoff` command and the project's own checks on both databases (`make -k -j2 signoff` runs the two halves side by side) |
| `make blind-eco` | the ECO of release 1.4 on release 1.3's final database, to the ECO's GDS in `build/dfe_blind`; `make blind-src` and `make blind-synth` make the patched copy and its reference netlist |
| `make handoff` | release 1.4's views from the ECO's database (`HANDOFF_SOURCE=build/dfe` for release 1.3's): GDS, LEF abstract, netlist with and without supply pins, SPEF and Liberty of each corner, SDC of each mode, with read-back checks and the comparison of the abstract with release 1.3's; `make handoff-fails` shows each check failing on a bad view |
| `make picture-eco` | the ECO's final database with its new cells highlighted |
| `make correlation` | the flow's setup, hold, latency, spread and SRAM advance at each stage of one run, against which sign-off's figures are set |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate` | the project's own checks; each has a `-fails` target that must fail on a bad input |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Status

Closed:

* Release 1.4's `blind` setting: specification and interface (with the restart
  sequence and its outcome against every other request), a review of the change with
  its findings and their covering cases (`doc/design_review.rst`, rows 15 to 23), the
  patches in `eco/`, and the ECO on release 1.3's database, signed off with
  `signoff/dfe_blind.toml` in run 27 (647fd24). The bench's run `blind_dd` holds the
  forced-blind cases, and coverage and mutants on the patched copy reach release 1.3's
  figures (100%/100%, 30 of 30 and 19 of 20), in CI too.
* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench, with twelve runs including the requests that meet on one
  register or setting (`races`). Coverage is 100% of lines and branches and the
  mutant check passes (100%/100%, 30 of 30 and 19 of 20 on run 26, 9aede00), both in CI.
* The outline is a locked limit, and the floorplan takes the specification's fixed
  figures.
* Sign-off: SIGNOFF PASS on run 27 (release 1.4, 647fd24, both databases), run 26
  (release 1.3, 9aede00), run 25 (release 1.2,
  a73009b), run 20 (release 1.1, 4064722) and run 17 (release 1.0, f60463c), with setup,
  hold, recovery and removal met in both modes at every corner,
  DRC, LVS, antennas, IR drop, crossings, equivalence and the gate-level runs clean.
  Run 18 rebuilt run 17's files and reproduced its figures; version 1.6d of `signoff`
  passed it as well (with its own `--out`; `rebuilt` failed there only because the
  power sources view that `make signoff` builds first had not been built).
* The project's own checks all pass on runs 25 (a73009b), 26 (9aede00) and 27
  (647fd24, on both databases), the clock
  report among them: the SRAM clock taps are set again on the extracted routed
  database, in rounds that are each routed and extracted, and lane 1's fast advance
  went from 0.325 ns (run 20) to 0.427 ns on run 25 (`runs/r25_sram_taps.rst`).
* Utilization: 52.76% on run 27's ECO database (647fd24) and 52.74% on run 26
  (9aede00), within its target. The 600 um wire limit
  had failed port skew in run 16, because a group of lane 0 registers sat behind a
  clock net of 0.38 pF that the tree's placement had left between levels; every tree
  buffer now moves to the mean of its loads and its driver (`runs/r18_clock_wires.rst`).
* Core reset: a two-stage synchronizer feeds one release copy for each region, with an
  assertion that the copies never differ (review row 14, closed by run 17, f60463c).
* Setup: the hub's adders and products in carry-save form and the squarer's operand
  register closed the paths that run 13 (44315c0) missed by 0.328 ns: +0.448 ns on run
  20 (4064722) (`runs/r14_carry_save.rst`, `runs/r15_reset_ties.rst`).
* Stalled power: 14.11% of full load on run 27 (647fd24), 14.10% on run 26 (9aede00).
* `make handoff` builds and reads back the GDS, LEF abstract, netlists, SPEFs, SDCs and
  Liberty models: 47 of 47 checks on run 27's ECO database (647fd24), with the abstract equal
  to release 1.3's, and 43 of 43 on runs 25 (a73009b) and 26 (9aede00).

Open (each with its figure in `signoff/pending`):

* Clock spread at the registers: 1.289 ns slow and 0.559 ns fast on run 26 (9aede00),
  against run 8's 0.39 ns. The latest registers sit behind branches of the lanes' gated
  trees that cross an SRAM pair, since each lane's two SRAMs stand in different columns,
  and the balancing chains are set on placement estimates, which read the spread at a
  third of the extracted figure (run 20). Five attempts are in the records: the smoothed
  tree (run 20), repeaters on long clock wires (run 21), the keep-out edge chosen by
  wire (run 23), taps off long wires (run 24) and clock gates cloned by SRAM channel
  (run 26, in release 1.3: from 1.657 to 1.289 ns). Hold, port skew and clock slew pass
  in sign-off on the same database.
* The ECO stage cannot repair setup: `repair_timing -setup` stops with a segmentation
  fault (GlobalRouter::addDirtyNet under swapMaster) or RSZ-0074 on the routed
  database, so setup is closed before routing.
* Global route's incremental route after repair is fragile: with repeaters on the
  clock tree and the 600 um wire limit (run 22) it ended with three overflowing Metal2
  edges, and neither a whole new route nor allowing the congestion left the parasitics
  estimator usable (EST-0104, EST-0005).

Known weaknesses of the tests and checks:

* One control mutant survives in the sign-off of runs 20, 25 and 26 (9aede00): lane 1's `init_busy` losing its
  reset (earlier draws also left `preread` in the same way). Both are nonzero only
  during the lanes' initialization, and a reset there repeats it with the same words,
  so no output shows the difference.
* Two coverage points are excluded. The error-power clamp cannot be reached, because
  the decision-directed error is at most 1.25 per part. The saturation of the lane sum
  A rests on an argument, not a bound.
* The four-state run on the RTL cannot see a missing reset on a register that is loaded
  before use, and the SRAM model ignores unknown enables.
* The stalled-power figure comes from a zero-delay simulation (no glitches) at the
  typical corner, and its windows are differences of runs assumed identical.
* The scan shift simulation runs both clocks in phase and does not exercise capture.
* In `races`, a clear and a new drop on the same edge can only occur while the lanes
  initialize and is not produced; a sample at the edge where a pair leaves a full FIFO
  and `reg_rdata` during the configuration reset are not checked by any run.
* The global-route estimate read setup 0.54 ns better than sign-off on run 9, 0.06 ns
  better on run 13, 0.24 ns worse on run 17 and 0.30 ns worse on run 20; the repair
  margins come from those offsets, not from a better estimate. The placement estimate
  of the clock tree reads the register latency 0.3 to 0.4 ns later than extraction on
  runs 17 to 21, from run 9's calibration.
* Releases 1.3 and 1.4 pass some sign-off bars by little: register hold +0.004 ns and
  +0.006 ns at the fast corner (`core_mu_ffe[3]` to `core_mu_ffe[2]`, a scan path) and
  the slew at lane 2's SRAM input `B_DIN[5]` 0.574 ns against 0.595 ns at the slow
  corner. A layout change can fail either of them.
* A lane whose SRAM advance is too small can only gain advance from a new tap. On run
  26 the rounds tried eight for lane 0 and each was predicted to give less, so lane 0's
  fast advance stays at 0.370 ns, 20 ps inside its window.
* The SRAM tap rounds predict a new tap poorly: on run 25 a new tap's reroute of the
  old tap net moved the lane beside it by 0.30 ns where 0.02 ns was predicted, and only
  the next round's extraction showed it. The stage stops after three rounds, so a move
  of the third round is measured first by the clock report on the final database.
* The carry-save lane sum and feedback products are exact while every product fits
  their 37-bit words, which legal decisions always do; the squarer keeps a ninth Booth
  row that the error's range never uses. The release RTL was simulated with three lanes
  only (four lanes linted).
* The ECO puts wires that the incremental route changed away from the new cells back
  to their signed-off form, where no kept change lies within 5 um of theirs
  (`flow/eco_restore.tcl`). The 5 um margin is a judgement, larger than every spacing
  rule of the kit; DRC, LVS and the routing check on run 27's database passed with it.
* The ECO finds `dd`'s enable by evaluating candidate nets over the 32 values of five
  registers; a netlist in which that enable is split over several nets would stop the
  stage, and no test has shown that case.
* The forced-blind cases check the coefficients only through the outputs and the
  register readbacks; the model's own tests check the coefficients directly.
* The release's forced-blind core-reset case wrote `CTRL` during the core reset, and
  that write's take hid a reload that left `blind` out: a hand mutant of the new logic
  (`core_blind` loaded on a take but not on a reload) survived it. The case was
  strengthened after the release (bef97c6): no core access comes before the third pair
  after the reset, and the write during the reset is a check of its own. All ten hand
  mutants of the new logic are caught by it, and it passes on run 27's database
  (bench, coverage 100%/100%, mutants 30 of 30 and 19 of 20, and the 24 gate-level runs, with its own `--out`).
* With another draw (`--seed 7`), four control mutants of release 1.3's logic survive
  the patched bench (28 of 30 and 18 of 20, above the bars): an SRAM clock pin
  inverted, `core_settings_loaded` stuck at 1 in the input stage's ready, the
  synchronized `reload_grant` stuck at 1, and `snapshot_dd` loaded every cycle. No
  test for them has been written yet.
