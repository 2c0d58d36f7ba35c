# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run8_global_route.png)

The block is **not signed off**. No whole `signoff` run has been made yet, because
no routed database of the full design exists yet: detailed routing of run 6 was
stopped in its first iteration, and run 8 with wider lane channels reached global
routing with no overflow but not the end of detailed routing. The table gives the
specification's targets against the latest measured figures, with the run that
produced each one. Runs 5 and 6 used the flow of commit ef49e31, run 7 that of
9c3a169 and run 8 that of 3bb143b.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, slow corner, after the tree | 7.2727 ns, RTL freeze within 2% (-0.145 ns) | -0.014 ns (TNS -0.023 ns) on the derived outline with wider lane channels; -0.035 ns on the estimated outline | runs 8 and 5 | met |
| Core clock, after global routing | slack >= 0 | -0.542 ns (TNS -18.2 ns) with global-route parasitics | run 8 | open, not extracted |
| Hold, slow and fast | >= 0 | +0.031 ns after the tree, +0.008 ns with global-route parasitics | run 8 | open until routed |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | 0.82 to 0.99 ns slow, 0.31 to 0.42 ns fast after the tree; lane 2 is 0.035 ns short at both corners | `make clock-report`, run 8 | open |
| Hold at the SRAM inputs | >= 0 at both corners | +0.169 ns slow, +0.051 ns fast after the tree, placement parasitics | run 8 | not routed |
| Clock tree | fanout <= 8, skew and insertion measured | 1,671 nets, largest fanout 8; core_clk at the registers 2.65 to 3.04 ns slow (0.39 ns spread), 1.29 to 1.51 ns fast (0.22 ns) | `make clock-report`, run 8 | measured |
| Throughput | >= 17.1875 Msym/s | 17.1875 Msym/s | bench `workload` | met |
| Bit-exact against the model, 4,000 symbols with random gaps | identical | identical in all 11 runs | bench | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff run --only coverage` | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` | met, in CI |
| Cells | about 33,000 (limit 66,000 x 1.5) | 41,132 after synthesis with three lanes | run 6 | within the size bar |
| Utilization over the L | 52% | 52.3% after global routing (51.3% after the tree) on the derived outline; 58.5% on the estimated outline | runs 8 and 5 | within a point before detailed routing |
| Outline | L, 1.4:1, notch 35% x 40% | die 2,100.48 x 1,508.22 um (3.168 mm2), derived from run 5 | specification, floorplan | derived, not yet a locked limit |
| Stalled standard-cell power | <= 15% of full load | 15.64% after the tree of run 8 (10.73 of 68.62 mW); 16.83% with the buf_16 tree of run 6 (placement parasitics) | `scripts/stalled_power.sh` | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Scan shift through all eight chains | every chain shifts its length | 754 x 6, 752 and 58 flops shift exactly | `scripts/scan_shift.py` on the globally routed netlists of runs 5 and 6 | met before detailed routing |
| Four-state run, control outputs known after reset | no X | none on the RTL, the synthesized netlist and the netlists after the tree and global routing | `scripts/fourstate.sh` | met before detailed routing |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | not run whole; lock, design, bench, coverage, mutants and the early checks run in CI | CI | open |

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
