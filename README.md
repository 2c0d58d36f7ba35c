# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run17_final.png)

**Release 1.0 is commit f60463c, and `dfe` is signed off at it: `make signoff` from a
clean checkout of f60463c gave SIGNOFF PASS (30 checks passed; frozen, levels, faults
and record not applicable).** That run is run 17 (picture above: its final database),
and its figures are in `runs/signoff.csv`. `signoff run signoff/dfe.toml --release`
on the same database also gave SIGNOFF PASS (31 checks). `doc/release.rst` says what
1.0 contains.

Two of the project's own checks, run by the same `make signoff` on the same database,
miss their targets, so that `make signoff` itself ends with an error (4 of its 6 steps
pass); both are open in `signoff/pending`:

* utilization 53.39% of the L-shaped core against 52% within one point;
* the clock report: lane 0's SRAM clock advance is 1.177 ns at the slow corner, against
  its 0.85 to 1.15 ns window, and the clock spread at the registers is 1.574 ns slow
  against run 8's 0.39 ns.

The other own checks pass there: scan shift through all eight chains, the four-state
runs on the RTL and the final netlist, and the stalled power (13.91% of full load).
`make handoff` built and read back the hand-off views from the same database.

Runs and their commits: runs 11 to 13 are RTL 6f44688 (run 13 with the flow of
44315c0); run 14 is RTL c07c94e to global route; run 15 is the RTL of 29e7e18 on the
flow of 8cf89f9 to global route; runs 16 and 17 are the release RTL with shared tie
cells, run 16 at a 600 um wire limit (3d6506a) and run 17 at 400 um (f60463c). Records
are in `runs/`, the table of runs in `runs/runs.rst`. CI (`bash .ci/run`) passed with an
empty HOME on a clean clone of f475a0c, which differs from release 1.0 only in
documents and run records (8 of 8 steps).

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | +0.368 ns in `func` (34,574 timed endpoints); +0.130 ns at global route | `make signoff`, run 17 (f60463c) | met |
| Recovery and removal of the resets | slack >= 0 | met in both modes at every corner | `make signoff`, run 17 (f60463c) | met |
| Hold, both modes, slow and fast | slack >= 0 | +0.025 ns (fast), +0.113 ns (slow), with 10 hold buffers from the ECO stage | `make signoff`, run 17 (f60463c) | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | routed and extracted: 1.177/1.109/1.085 ns slow, 0.503/0.426/0.419 ns fast (lanes 0/1/2) | `make clock-report`, run 17 (f60463c) | open (lane 0 slow) |
| Clock spread at the registers, slow, extracted | 0.39 ns (run 8) | 1.574 ns slow, 0.797 ns fast (run 13: 1.187 ns) | `make clock-report`, run 17 (f60463c) | open |
| Clock slew at register and SRAM clock pins, fanout, port skew | <= 150 ps, <= 8, sign-off's port-skew bars | 68 ps at the typical corner; largest clock fanout 8; port skew 0.200 ns in `func`, 1.121 ns in `shift` (bar 1.2 ns) | `make signoff`, run 17 (f60463c) | met |
| Stalled standard-cell power | <= 15% of full load | 13.91% (10.514 of 75.576 mW; run 13: 15.48%) | `scripts/stalled_power.sh`, run 17 (f60463c) | met |
| Static IR drop | <= 3% per rail | 0.155% VDD (1.86 mV), 0.134% VSS (1.60 mV) | `make signoff`, run 17 (f60463c) | met |
| DRC, LVS, routing | clean | clean (DRC 3 of 3, LVS 10 of 10, routing 6 of 6) | `make signoff`, run 17 (f60463c) | met |
| Antennas | none | none | `make signoff`, run 17 (f60463c) | met |
| Electrical | Liberty and SDC limits, a buffer at each port | met (19 of 19) | `make signoff`, run 17 (f60463c) | met |
| Clock-domain crossings | every crossing by a listed scheme | 62 crossings, all listed; the core reset through two synchronizer stages | `make signoff`, run 17 (f60463c) | met |
| Throughput | >= 17.1875 Msym/s | 17.1875 Msym/s | bench `workload`, `make signoff`, run 17 (f60463c) | met |
| Bit-exact against the model | identical | identical in every bench run and gate-level run | `make signoff`, run 17 (f60463c) | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `make signoff`, run 17 (f60463c) | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `make signoff`, run 17 (f60463c) | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 42,754 after synthesis, 5,646 registers | `make signoff`, run 17 (f60463c) | within the size bar |
| Utilization over the L | 52% within one point | 53.39% (run 16 at 600 um wires: 52.67%) | `make utilization`, run 17 (f60463c) | open |
| Outline | die area 3,160,000 to 3,170,000 um2 | 2,100.48 x 1,508.22 um, 3,167,986 um2 as a bounding box | floorplan, runs 9 to 17 (a9e25c1 on) | locked, met |
| Scan shift through all eight chains | every chain shifts its length | 799 x 6, 794 and 58 flops, 5,646 of 5,646 on chains | `scripts/scan_shift.py`, run 17 (f60463c) | met |
| Four-state run, control outputs known after reset | no X | none on the RTL and the final netlist | `scripts/fourstate.sh`, run 17 (f60463c) | met |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `make signoff`, run 17 (f60463c) | met |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `model/` | bit-exact Python model, channel generator and case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `rtl/` | SystemVerilog, one module per file |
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
| `make signoff` | the whole flow from a clean checkout to GDS, the `signoff` command and the project's own checks |
| `make handoff` | GDS, LEF abstract, netlist with and without supply pins, SPEF and Liberty of each corner, SDC of each mode, with read-back checks; `make handoff-fails` shows each check failing on a bad view |
| `make correlation` | the flow's setup, hold, latency, spread and SRAM advance at each stage of one run, against which sign-off's figures are set |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate` | the project's own checks; each has a `-fails` target that must fail on a bad input |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Status

Closed:

* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench, with twelve runs including the requests that meet on one
  register or setting (`races`). Coverage is 100% of lines and branches and the
  mutant check passes (100%/100%, 30 of 30 and 19 of 20 on run 17, f60463c), both in CI.
* The outline is a locked limit, and the floorplan takes the specification's fixed
  figures.
* Sign-off: SIGNOFF PASS on run 17 (release 1.0, f60463c), with setup, hold,
  recovery and removal met in both modes at every corner, DRC, LVS, antennas, IR drop,
  crossings, equivalence and the gate-level runs clean.
* Core reset: a two-stage synchronizer feeds one release copy for each region, with an
  assertion that the copies never differ (review row 14, closed by run 17, f60463c).
* Setup: the hub's adders and products in carry-save form and the squarer's operand
  register closed the paths that run 13 (44315c0) missed by 0.328 ns: +0.368 ns on run
  17 (f60463c) (`runs/r14_carry_save.rst`, `runs/r15_reset_ties.rst`).
* Stalled power: 13.91% of full load on run 17 (f60463c).
* `make handoff` builds and reads back the GDS, LEF abstract, netlists, SPEFs, SDCs and
  Liberty models from run 17's final database (f60463c): 43 of 43 checks pass.

Open (each with its figure in `signoff/pending`):

* Utilization 53.39% against 52% within one point (run 17, f60463c). Sharing the SRAMs' tie cells took
  10,000 um2 off (in the release). A 600 um wire limit for `repair_design` brought run
  16 (3d6506a) to 52.67%, but its sign-off then failed the port skew in `shift` (1.39 ns against
  1.2 ns) and the release keeps 400 um.
* Clock report (run 17, f60463c): lane 0's SRAM advance of 1.177 ns at the slow corner lies 0.027 ns
  outside its window, and the clock spread at the registers is 1.574 ns slow. In each
  lane a group of registers is clocked up to 1.1 ns after the lane's mean; the same
  group set run 16's worst setup path and its port-skew miss. Sign-off's clock,
  setup and hold checks, SRAM inputs included, pass around it.
* The ECO stage cannot repair setup: `repair_timing -setup` stops with a segmentation
  fault (GlobalRouter::addDirtyNet under swapMaster) or RSZ-0074 on the routed
  database, so setup is closed before routing.

Known weaknesses of the tests and checks:

* One control mutant survives in run 17's sign-off: lane 1's `init_busy` losing its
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
  better on run 13 and 0.24 ns worse on run 17; the repair margins come from those
  offsets, not from a better estimate.
* Sign-off's port skew in `shift` at the slow corner is 1.121 ns on run 17 against a
  bar of 1.2 ns; run 16 crossed it. A layout change that moves the late lane registers
  can fail it again.
* The carry-save lane sum and feedback products are exact while every product fits
  their 37-bit words, which legal decisions always do; the squarer keeps a ninth Booth
  row that the error's range never uses. The release RTL was simulated with three lanes
  only (four lanes linted).
