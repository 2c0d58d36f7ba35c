# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run9_route.png)

The block is **not signed off**. Run 9 is the first full pass: it reached a routed
database, a GDS and a whole `signoff run` in both modes (`make signoff`, flow of
commit 3d77637), which ended in SIGNOFF FAIL with 22 checks passed. DRC, gate-level
simulation, equivalence, IR drop, power, placement, the grid and the macros pass. Setup
and recovery at the slow corner, hold, antennas, slew and capacitance, three open clock
nets and the run record miss. The table gives the specification's targets against the
latest measured figures, with the run that produced each one (`runs/runs.rst`). Runs 8
and 9 used the flows of commits 3bb143b and 6291784 to 3d77637.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner, extracted | slack >= 0 | -20.245 ns in sign-off, from three open clock nets; -1.974 ns on the project's extraction before the ECO (run 8: -0.695 ns) | `signoff run`, run 9 | open |
| Recovery of the core reset | slack >= 0 | -2.505 ns, 151 endpoints (33 buffers in series on the reset net) | `signoff run`, run 9 | open |
| Hold, both modes, slow and fast | slack >= 0 | -0.377 ns slow, -0.157 ns fast (15 endpoints); removal -0.026 ns at the reset synchronizer in `shift` | `signoff run`, run 9 | open |
| RTL freeze: setup after the tree within 2% | -0.145 ns | -0.020 ns (run 9), -0.014 ns (run 8), -0.035 ns (run 5) | flow reports | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | 0.91 to 1.08 ns slow, 0.37 to 0.47 ns fast after the tree | `make clock-report`, run 9 | met after the tree |
| Hold at the SRAM inputs, routed | >= 0 at both corners | +0.229 ns slow, +0.077 ns fast | final reports, run 9 | met |
| Stalled standard-cell power | <= 15% of full load | 14.34% after the tree (9.72 of 67.81 mW); 15.64% in run 8 | `scripts/stalled_power.sh`, run 9 | met after the tree |
| Static IR drop | <= 3% per rail | 0.15% VDD, 0.23% VSS | `signoff run`, run 9 | met |
| DRC, LVS | clean | DRC clean; LVS fails only on the three open clock nets | `signoff run`, run 9 | open (LVS) |
| Antennas | none | 4 nets, worst ratio 1,104 against 200 | `signoff run`, run 9 | open |
| Clock tree | fanout <= 8, skew and insertion measured | largest fanout 8; registers 2.55 to 3.10 ns slow (0.55 ns spread) after the tree | `make clock-report`, run 9 | measured |
| Throughput | >= 17.1875 Msym/s | 17.188 Msym/s | bench `workload` | met |
| Bit-exact against the model, 4,000 symbols with random gaps | identical | identical in all bench runs, on RTL and on the synthesized and final netlists | bench, `signoff run` gatesim | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff run --only coverage` | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 41,126 after synthesis with three lanes | `signoff run` size | within the size bar |
| Utilization over the L | 52% | 52.3% after global routing (run 8); final figure below | `make utilization` | see below |
| Outline | L, 1.4:1, notch 35% x 40% | die 2,100.48 x 1,508.22 um (3.168 mm2), derived from run 5 | specification, floorplan | derived, not yet a locked limit |
| Scan shift through all eight chains | every chain shifts its length | 754 x 6, 752 and 58 flops shift exactly on the globally routed netlists of runs 5 and 6 | `scripts/scan_shift.py` | see below |
| Four-state run, control outputs known after reset | no X | none on the RTL and the synthesized, post-tree and globally routed netlists | `scripts/fourstate.sh` | see below |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 22 passed; failed crossings (since listed), routing, antenna, lvs, parasitics, clocks, electrical, record; open slack | `make signoff`, run 9 | open |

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
| `runs/` | table of runs and a record of each run that decided something |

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
| `make handoff` | GDS, LEF abstract, netlist, SPEF, SDC of each mode and Liberty of each corner, with read-back checks |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate` | the project's own checks; each has a `-fails` target that must fail on a bad input |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Status

Closed:

* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench. All eleven bench runs pass bit-exact, the throughput figure
  is 17.1875 Msym/s, coverage is 100% of lines and branches and the mutant check
  passes (29 of 30 and 19 of 20). Coverage and mutants run in CI.
* The RTL meets the freeze condition of the design review. After the tree with the SRAM
  advance in, the slow corner is within 2% of the period: -0.035 ns in run 5 and
  -0.014 ns in run 8 on the derived outline.
* The outline is derived from run 5's measured cell area at 52% and recorded in the
  specification's floorplan section (die 2,100.48 x 1,508.22 um, 3.168 mm2).
* The project's own checks exist and are each seen to fail once on a bad input:
  scan shift through every chain, the four-state run after reset, the stalled-power
  figure, the utilization over the L, the clock report (skew, insertion delay, fanout
  and SRAM advance), the floorplan check and the hand-off view checks.

Open (each with its figure in `signoff/pending`):

* No routed database of the full design yet, so no GDS and no whole `signoff` run in
  either mode. Run 5 (estimated outline) was stopped in detailed routing at 459
  router violations when the outline was replaced. Run 6 (derived outline) reached
  global routing with no overflow, but its lane channels are 68 to 83% full against a
  plan of 50%, and detailed routing was stopped in its first iteration after 31 minutes, one
  thread busy on a single tile (`runs/r06_derived_outline.rst`). Run 8 widened the
  channels to 373 um, which brought them to 55 to 69% and reached global routing with
  no overflow; its detailed routing did not finish within the session.
* Utilization is 52.3% of the L after global routing of run 8, within a point of 52%,
  but the final figure needs the routed database.
* No extracted timing exists yet. After the tree run 8 is within 2% of the period
  (-0.014 ns); global-route parasitics read -0.542 ns of setup and +0.008 ns of hold.
* Stalled power is 15.64% after the lighter tree of run 8. The rest of the stalled
  power follows the feedback unit's tap read pipeline, which runs every cycle by the
  specification (`runs/r07_clock_power.rst`).
* Each clock gate is a sink of the root tree, not near its root, so the ungated trunk
  above the gates carries 87 to 111 delay buffers.
* Review findings 6, 8, 9 and 11 wait for the routed database (see the design review).
* IR drop, power, DRC, LVS, antennas, gate-level simulation and the hand-off views
  built from a routed database have not been run. The stages after detailed routing
  (antenna rounds, the ECO stage, the final stage, streaming and the hand-off views)
  have not yet run on a routed database of the full design.

Known weaknesses of the tests and checks:

* Two mutants survive: lane 1's `preread` and `init_busy` losing their reset. Both are
  nonzero only during the lanes' initialization, and a reset there repeats it with the
  same words, so no output shows the difference.
* Two coverage points are excluded. The error-power clamp cannot be reached, because
  the decision-directed error is at most 1.25 per part. The saturation of the lane sum
  A rests on an argument, not a bound: it needs about fifteen coefficient parts at
  their rail at once, which no bench run builds.
* The four-state run on the RTL cannot see a missing reset on a register that is loaded
  before use, and the SRAM model ignores unknown enables.
* The stalled-power figure comes from a zero-delay simulation (no glitches) at the
  typical corner, and its windows are differences of runs assumed identical.
* The scan shift simulation runs both clocks in phase and does not exercise capture.
