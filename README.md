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
database, a GDS and a whole `signoff run` in both modes from `make signoff` (flow of
commit 3d77637), and a second whole run after a second ECO round (commit 8305105).
Both ended in SIGNOFF FAIL. In the second, 23 checks pass, among them DRC, LVS,
routing, gate-level simulation, equivalence, crossings, IR drop, power, placement, the
grid and the macros, while setup, recovery, hold, clock slew, slew and capacitance and
antennas miss. The table
gives the specification's targets against the latest measured figures, with the run
that produced each one (`runs/runs.rst`, `runs/r09_clock_gates.rst`). Run 8 used the
flow of commit 3bb143b, and run 9 the flows of commits 6291784 to 8305105.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner, extracted | slack >= 0 | -26.927 ns in sign-off after the ECO stage, from nets that its route sent round detours (up to 0.82 pF); -1.974 ns on the project's extraction before the ECO (run 8: -0.695 ns) | `signoff run`, run 9 | open |
| Recovery of the core reset | slack >= 0 | -2.127 ns, 126 endpoints (33 buffers in series on the reset net) | `signoff run`, run 9 | open |
| Hold, both modes, slow and fast | slack >= 0 | -0.744 ns slow, -0.277 ns fast (26 and 27 lane-register endpoints); removal -0.037 ns at the reset synchronizer in `shift` | `signoff run`, run 9 | open |
| RTL freeze: setup after the tree within 2% | -0.145 ns | -0.020 ns (run 9), -0.014 ns (run 8), -0.035 ns (run 5) | flow reports | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | 0.91 to 1.08 ns slow, 0.37 to 0.47 ns fast after the tree; on the final database with extracted parasitics lane 0 is 0.845 ns slow and lane 1 0.666 ns slow and 0.286 ns fast | `make clock-report`, run 9 | open |
| Hold at the SRAM inputs, routed | >= 0 at both corners | +0.340 ns slow, +0.204 ns fast | final reports, run 9 | met |
| Stalled standard-cell power | <= 15% of full load | 14.26% on the final netlist with extracted parasitics (10.25 of 71.88 mW); 14.34% after the tree; 15.64% in run 8 | `scripts/stalled_power.sh`, run 9 | met |
| Static IR drop | <= 3% per rail | 0.15% VDD, 0.23% VSS | `signoff run`, run 9 | met |
| DRC, LVS | clean | clean (DRC 2,311 s) | `signoff run`, run 9 second round | met |
| Antennas | none | 3 nets after the ECO route, worst ratio 489 against 200 | `signoff run`, run 9 | open |
| Clock tree | fanout <= 8, skew and insertion measured | largest fanout 8 on 1,753 nets; registers 1.57 to 2.24 ns slow (0.68 ns spread) and 0.68 to 0.97 ns fast on the final database; clock slew over 150 ps at 19 registers in sign-off | `make clock-report`, `signoff run`, run 9 | open (slew) |
| Throughput | >= 17.1875 Msym/s | 17.188 Msym/s | bench `workload` | met |
| Bit-exact against the model, 4,000 symbols with random gaps | identical | identical in all bench runs, on RTL and on the synthesized and final netlists | bench, `signoff run` gatesim | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff run --only coverage` | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 41,126 after synthesis with three lanes | `signoff run` size | within the size bar |
| Utilization over the L | 52% | 52.48% on the final database (810,792 um2 of cells, 577,600 um2 of SRAM) | `make utilization`, run 9 | met |
| Outline | L, 1.4:1, notch 35% x 40% | die 2,100.48 x 1,508.22 um (3.168 mm2), derived from run 5 | specification, floorplan | derived, not yet a locked limit |
| Scan shift through all eight chains | every chain shifts its length | 754 x 6, 752 and 58 flops shift exactly on run 9's final netlist | `scripts/scan_shift.py` | met |
| Four-state run, control outputs known after reset | no X | none on the RTL and on run 9's final netlist | `scripts/fourstate.sh` | met |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 23 passed; open slack, clocks, electrical, antenna; routing, LVS, parasitics and record failed only on pending rows that the run found stale, since removed | `signoff run --record`, run 9 second round | open |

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
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate` | the project's own checks; each has a `-fails` target that must fail on a bad input |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Status

Closed:

* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench. All bench runs pass bit-exact on the RTL, and in sign-off's
  gate-level simulation on the synthesized and the final netlist. Coverage is 100% of
  lines and branches and the mutant check passes (29 of 30 and 19 of 20), both in CI.
* The RTL freeze condition of the design review: after the tree with the SRAM advance
  in, the slow corner is within 2% of the period (-0.020 ns in run 9).
* The outline, derived from run 5's measured cell area at 52% and recorded in the
  specification's floorplan section (die 2,100.48 x 1,508.22 um, 3.168 mm2). The final
  database of run 9 fills the L to 52.48%.
* A first full pass of the whole design: run 9 routed with no router violation, went
  through the ECO and final stages to a GDS, and `make signoff` ran the whole sign-off
  in `func` and `shift` at every corner. DRC and LVS are clean, and routing, IR drop
  (0.15% and 0.23%), power, equivalence, crossings, gate-level simulation, placement,
  grid, macros and the SDC checks pass.
* Stalled power: 14.26% of full load on the final netlist. Clock gates sit at the top
  of their branches: 53 of 68 gates hang on the trunk, and the delay that balanced them
  runs below them.
* Scan shift through all eight chains and the four-state run pass on the final netlist.
* `make handoff` builds the GDS, LEF abstract, netlist with and without supply pins,
  SPEF and a Liberty model per corner, and an SDC per mode, from run 9's final
  database, and its read-back checks pass. The models' clock-to-output, setup and hold
  at the budgeted ports and their clock insertion agree with the netlist's own timing
  on the same corner's SPEF within 5 ps (`clk` insertion 1.335 to 3.746 ns slow,
  0.852 to 2.273 ns typical and 0.585 to 1.456 ns fast). The views are a stand-in
  until the design is signed off.
* The project's own checks exist and are each seen to fail once on a bad input:
  scan shift through every chain, the four-state run after reset, the stalled-power
  figure, the utilization over the L, the clock report (skew, insertion delay, fanout
  and SRAM advance), the floorplan check and the hand-off view checks.

Open (each with its figure in `signoff/pending`):

* Setup misses after routing: -26.927 ns at the slow corner in sign-off. Its cause is
  the ECO stage's route, which sent 15 nets round detours (0.15 to 0.82 pF, from 0.01
  to 0.08 pF before), since its incremental global route on the routed database runs
  with congestion allowed. Before the ECO, the project's extraction reads -1.974 ns
  in run 9 and -0.695 ns in run 8, for three known causes: the core reset's release
  net reaches about 5,000 reset pins through 33 buffers in series (recovery
  -2.127 ns in sign-off); the hub's `upd_mu` register reaches the lanes' update logic
  combinationally in cycle 3 (`step_mu` takes the port before the bundle register
  loads), across the lane row through 20 repeaters; and lane paths of 24 logic levels
  lose 0.3 to 0.4 ns to the clock spread, which the clock-gate step widened from 0.39
  to 0.55 ns. The first two need RTL changes (a replicated reset release, and the step
  size registered in each lane before use). The clock-gate step needs balancing
  against the register latency, and the ECO stage a route without detours.
* Hold misses by 0.744 ns at the slow corner and 0.277 ns at the fast corner on lane
  registers, after the ECO stage's hold repair on the project's extraction
  (-0.113 ns before it).
* Clock slew over 150 ps at 19 registers, slew and capacitance at 29 and 28 pins, and
  3 nets over the antenna ratio, all on or behind nets that the ECO stage routed. The
  ECO stage cannot repair antennas (`repair_antennas` leaves congested guides,
  DRT-0352).
* The SRAM clock advance: inside both windows after the tree, but with extracted
  parasitics the register latency is 1.85 ns instead of 2.79 ns, and lanes 0 and 1
  fall short (0.845 and 0.666 ns slow). Every SRAM input meets hold on the final
  database (+0.340 ns slow, +0.204 ns fast).
* The stages after detailed routing differ from the plan: the ECO stage repairs hold
  only (setup repair crashed on the routed database), and antennas are repaired only
  in the routing stage. Three clock nets that global routing splits after antenna
  repair get no route until the ECO stage makes them again.
* Review finding 9 (the `shift` mode's hold) is open (see the design review).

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
* The project's extraction, read in the session that ran it, gave run 8 1.8 ns more
  setup slack than its written SPEF read in another session. The stages read the SPEF,
  whose figures lie nearer to global routing's, but the cause of the difference has not
  been found.
* The clock-gate step balances each moved gate at its first load with placement
  parasitics. Extracted, the tree is a third faster, so the SRAM advance and the
  balance both shift after routing.
