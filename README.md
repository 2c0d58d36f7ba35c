# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run13_final.png)

The block is **not signed off**, and release 1.0 has not been made. The last whole
sign-off is run 13's `make signoff` from a clean checkout of commit 44315c0 (RTL
6f44688), on the routed, extracted database of that commit's flow (picture above). It
passes DRC, LVS, routing, antennas, IR drop, power, equivalence, gate-level simulation,
hold, recovery and removal in both modes at every corner, clock slew and fanout, slew
and capacitance, and misses:

* setup by 0.328 ns at the slow corner, 3 of 10,982 endpoints (lane 1's word-0 update
  term, `bundle_exponent_re` to `low_part_im`);
* the crossings check of the core reset: the synchronizer's first stage feeds the five
  release copies directly;
* three rows of `signoff/pending` at 44315c0 that no longer fail (clocks, electrical,
  antennas), which sign-off counts against the run; they are gone from the list now.

The sign-off command ended in SIGNOFF FAIL with 25 checks passing. The project's own
checks, run on the same database beside it, pass (scan shift through all eight
chains, four-state runs, clock report with every SRAM advance in its window), except the
utilization (53.03% against 52% within one point) and the stalled power (15.48%
against 15%). The command's figures are in `runs/signoff.csv`, and the run's record is
`runs/r13_clock_leaves.rst`.

The head carries RTL that has not been through layout yet, each change with its reason
from run 13's or run 14's reports: the hub's adders and products in carry-save form
(c07c94e, judged at global route in run 14, where every path of the lane sum, the
multimodulus product and the feedback products met) and the error unit's squarer fed from
an operand register (002b2a3, written for Icarus in 29e7e18). The bench, coverage,
mutants and four-state run pass on it.

Runs and their commits: run 9 used the flows of 6291784 to 8305105 and run 9's RTL; run
10 took run 9's global placement through the flow of 591dfa2 and a04ec48; runs 11 to 13
are RTL 6f44688, run 11 with the flow of 591dfa2 and fad3ad8, run 12 with d20a3fe and
run 13 with 44315c0; run 14 is RTL c07c94e with the flow of 44315c0, to global route.
Records are in `runs/`, the table of runs in `runs/runs.rst`. CI passed with an empty
HOME on clean clones of 44315c0 and of 29e7e18, the head's RTL (8 of 8 steps each).

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | -0.328 ns, 3 of 10,982 endpoints, TNS -0.66 ns (run 10: -1.799 ns); -0.270 ns at global route | `make signoff`, run 13 (44315c0) | open |
| Recovery and removal of the resets | slack >= 0 | met in both modes at both corners | `make signoff`, run 13 (44315c0) | met |
| Hold, both modes, slow and fast | slack >= 0 | met, with 39 hold buffers from the ECO stage | `make signoff`, run 13 (44315c0) | met |
| RTL freeze: setup after the tree within 2% | -0.145 ns | +0.158 ns (run 13), -0.056 ns (run 11) | flow reports, runs 11 (591dfa2) and 13 (44315c0) | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | routed and extracted: 0.908/0.902/1.021 ns slow, 0.435/0.412/0.394 ns fast (lanes 0/1/2) | `make clock-report`, run 13 (44315c0) | met |
| Clock spread at the registers, slow, extracted | 0.39 ns (run 8) | 1.187 ns slow, 0.585 ns fast (run 10: 0.963 ns) | `make clock-report`, run 13 (44315c0) | open |
| Clock slew at register and SRAM clock pins, fanout | <= 150 ps, <= 8 | met; largest clock fanout 8 | `make signoff`, run 13 (44315c0) | met |
| Hold at the SRAM inputs, routed | >= 0 at both corners | +0.107 ns slow, +0.091 ns fast | final reports, run 13 (44315c0) | met |
| Stalled standard-cell power | <= 15% of full load | 15.48% (11.163 of 72.128 mW; run 9: 14.26%) | `scripts/stalled_power.sh`, run 13 (44315c0) | open |
| Static IR drop | <= 3% per rail | 0.15% VDD (1.81 mV), 0.11% VSS (1.33 mV) | `make signoff`, run 13 (44315c0) | met |
| DRC, LVS, routing | clean | clean (DRC 3 of 3, LVS 10 of 10, routing 6 of 6) | `make signoff`, run 13 (44315c0) | met |
| Antennas | none | none | `make signoff`, run 13 (44315c0) | met |
| Electrical | Liberty and SDC limits, a buffer at each port | met; SRAM outputs buffered beside their pins | `make signoff`, run 13 (44315c0) | met |
| Clock-domain crossings | every crossing by a listed scheme | the core reset's first stage feeds five release copies | `make signoff`, run 13 (44315c0) | open |
| Throughput | >= 17.1875 Msym/s | 17.188 Msym/s | bench `workload`, RTL 6f44688 (run 13, 44315c0) and 29e7e18 | met |
| Bit-exact against the model | identical | identical in every bench run | bench, RTL 6f44688 (44315c0) and 29e7e18 | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff run --only coverage`, 44315c0 and 29e7e18 | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff run --only mutants`, 44315c0 and 29e7e18 | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 41,678 after synthesis (RTL 6f44688), 42,797 at 002b2a3 | synthesis | within the size bar |
| Utilization over the L | 52% within one point | 53.03% | `make utilization`, run 13 (44315c0) | open |
| Outline | die area 3,160,000 to 3,170,000 um2 | 2,100.48 x 1,508.22 um, 3,167,986 um2 as a bounding box | floorplan, runs 9 to 14 (a9e25c1 on), run 13 at 44315c0 | locked, met |
| Scan shift through all eight chains | every chain shifts its length | 755 x 6, 750 and 58 flops | `scripts/scan_shift.py`, run 13 (44315c0) | met |
| Four-state run, control outputs known after reset | no X | none on the RTL and the final netlist | `scripts/fourstate.sh`, run 13 (44315c0) | met |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; setup open; crossings fails; antenna, clocks and electrical fail only on their stale pending rows | `make signoff`, run 13 (44315c0) | open |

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
  mutant check passes, both in CI.
* The outline is a locked limit, and the floorplan takes the specification's fixed
  figures.
* The core reset's release stage is replicated for each region, with an assertion that
  the copies never differ; the lane step size is registered in each lane. Recovery and
  removal are met in sign-off on run 13.
* Parasitics: the flow's corner SPEFs reproduce sign-off's slack on the same routed
  database (`runs/r10_parasitics.rst`). Run 13 read -0.270 ns at global route and
  -0.328 ns in sign-off.
* Clock tree: the leaf buffers stand at the middle of their registers (run 12 had 57
  with a register over 200 um away), so hold, clock slew, clock fanout and every SRAM
  advance are met after routing (`runs/r13_clock_leaves.rst`).
* Electrical: every port has its buffer and every long SRAM output a buffer beside its
  pin; no pin is over its slew or capacitance limit in sign-off.
* Antennas: none in sign-off on run 13.
* `make handoff` builds and reads back the GDS, LEF abstract, netlists, SPEFs, SDCs and
  Liberty models; on run 13's final database: 43 of 43 checks pass.

Open (each with its figure in `signoff/pending`):

* Setup: -0.328 ns on three endpoints of lane 1's word-0 update term, which has no
  free cycle in the slot timeline. The ECO stage cannot repair setup: `repair_timing
  -setup` stops with a segmentation fault (GlobalRouter::addDirtyNet under swapMaster)
  or RSZ-0074 on the routed database, so setup must be closed before routing.
* Crossings: the core reset's first stage feeds the release copies directly, where the
  check wants it to feed one flip-flop. A second stage ahead of the copies was tried
  and moves the release of both domains a cycle later, which the bench's `races` run
  reports ("STEP read held across the configuration reset gave 0x0022 in cycle 7,
  expected 0x0022 in cycle 6"); the reset timing of the specification, the interface
  notes and the bench must change with it, so it is not at the head.
* The RTL at the head (carry-save hub adders and products, squarer operand register)
  has been through global route only in part (run 14, c07c94e) and not through a whole
  sign-off; release 1.0 waits for that run.
* Clock spread at the registers: 1.187 ns slow after routing against run 8's 0.39 ns.
  Setup and hold are met around it except for the three endpoints above.
* Utilization 53.03% against 52% within one point, and stalled power 15.48% against
  15%: the leaf placement split 62 leaves and lengthened the wires above them, and the
  tree stage's setup repair added cells.
* Review row 14 (reset copies) stays open for the crossings miss.

Known weaknesses of the tests and checks:

* Two mutants survive: lane 1's `preread` and `init_busy` losing their reset. Both are
  nonzero only during the lanes' initialization, and a reset there repeats it with the
  same words, so no output shows the difference.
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
* The global-route estimate read setup 0.54 ns better than sign-off on run 9 and
  0.06 ns better on run 13; the repair margins come from those offsets, not from a
  better estimate.
* The carry-save lane sum and feedback products are exact while every product fits
  their 37-bit words, which legal decisions always do; the squarer keeps a ninth Booth
  row that the error's range never uses. The head's RTL was simulated with three lanes
  only (four lanes linted).
