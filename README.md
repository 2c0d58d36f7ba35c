# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/run9_route.png)

The block is **not signed off**, and release 1.0 has not been made: no `make signoff`
of the current RTL and flow has finished yet. The last whole sign-off run is run 9's
(commit 8305105, RTL before the reset and step-size changes), which ended in SIGNOFF
FAIL with 23 checks passing, among them DRC, LVS, routing, gate-level simulation,
equivalence, crossings, IR drop, power, placement, the grid and the macros. The picture
is run 9's final database.

Since then (commits a9e25c1 to the head): the outline is a locked limit; the core reset
is released by one copy for each region and the lane step size is registered in each
lane (RTL 6f44688); the flow extracts and estimates parasitics as sign-off reads them
and its corner SPEFs give sign-off's own slack; the clock-gate chains are balanced
against the register latency; no clock net is split after global routing; the ECO stage
checks that no rerouted net grows past its bound; and the hand-off views and the
interface and integration notes are complete for the top. Run 10 (run 9's RTL on the
new flow) meets hold and removal in sign-off timing after its ECO stage. Run 11 carries
the new RTL through the tree and global routing with recovery met; its detailed route
had not converged when this was written (`runs/r11_reset_copies.rst`). CI passed on a
clean clone of 14699cf with an empty HOME (8 of 8 steps).

Runs and their commits: run 9 used the flows of 6291784 to 8305105 and run 9's RTL;
run 10 took run 9's global placement through the placement, tree and global route of 591dfa2 and the ECO
stage of a04ec48; run 11 is RTL 6f44688 with the flow of 591dfa2 and, from global
route on, fad3ad8. Records are in `runs/`, the table of runs in `runs/runs.rst`.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | -1.799 ns in sign-off on run 10's final database (56 endpoints, lane update paths and run 9's step-size path); -2.515 ns on run 9's routed database; run 11 (new RTL) -0.562 ns at global route, about -1.1 ns expected in sign-off | `signoff run --only timing`, runs 9 (routed database, 591dfa2) and 10 (a04ec48); flow reports, run 11 (RTL 6f44688, flow fad3ad8) | open |
| Recovery of the core reset | slack >= 0 | +0.29 ns at global route with the reset copies (run 9: -2.127 ns in sign-off) | flow reports, run 11 (RTL 6f44688, flow fad3ad8) | met at global route, not yet in sign-off |
| Hold and removal, both modes, slow and fast | slack >= 0 | met in sign-off on run 10's final database, worst +0.025 ns (-0.237 ns before its ECO stage); run 9: -0.744 ns | `signoff run --only timing`, run 10 (a04ec48) | met in run 10, not yet on the new RTL |
| RTL freeze: setup after the tree within 2% | -0.145 ns | -0.056 ns (run 11), -0.020 ns (run 9) | flow reports, runs 9 (6291784) and 11 (RTL 6f44688, flow 591dfa2) | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | run 11 after the tree 1.03/1.12/1.05 slow, 0.45/0.48/0.39 fast; run 10 routed, extracted 1.18/1.26/0.76 slow and 0.57/0.45/0.24 fast | `scripts/correlation.tcl`, runs 10 (a04ec48) and 11 (6f44688, fad3ad8) | open (routed) |
| Clock spread at the registers, slow, extracted | 0.39 ns (run 8) | 0.963 ns (run 10); 0.558 ns after the tree (run 11, estimate) | `scripts/correlation.tcl`, runs 10 (591dfa2) and 11 (RTL 6f44688, flow 591dfa2) | open |
| Clock slew at register and SRAM clock pins | <= 150 ps | 743 ps at 51 pins in run 10, behind a balancing chain buffer that took over a leaf net (run 9: 593 ps at 19) | `signoff run --only timing`, run 10 (a04ec48) | open |
| Hold at the SRAM inputs, routed | >= 0 at both corners | +0.340 ns slow, +0.204 ns fast | final reports, run 9 (8305105) | met (run 9) |
| Stalled standard-cell power | <= 15% of full load | 14.26% on run 9's final netlist | `scripts/stalled_power.sh`, run 9 (8305105) | met (run 9) |
| Static IR drop | <= 3% per rail | 0.15% VDD, 0.23% VSS | `signoff run`, run 9 (8305105) | met (run 9) |
| DRC, LVS | clean | clean | `signoff run`, run 9 (8305105) | met (run 9) |
| Antennas | none | 3 nets after run 9's ECO route in sign-off; run 10: none after its route stage, 3 reported by its ECO stage (not measured in sign-off) | `signoff run`, run 9 (8305105); route stage, run 10 (a04ec48) | open |
| Electrical | Liberty and SDC limits, a buffer at each port | run 10's final database: every port buffered; 6 SRAM outputs of lane 2 over their 64 fF load (92.0 fF) and one SRAM input 0.4 ps over its slew limit (run 9: 56 ports, 15 and 8 pins) | `signoff run --only timing`, run 10 (a04ec48) | open |
| Throughput | >= 17.1875 Msym/s | 17.188 Msym/s | bench `workload`, RTL 6f44688 | met |
| Bit-exact against the model | identical | identical in all twelve bench runs on the RTL | bench, 1fd7612 (RTL 6f44688) | met |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff run --only coverage`, 1fd7612 | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants`, 1fd7612 | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 41,678 after synthesis with three lanes | synthesis, run 11 (RTL 6f44688, flow fad3ad8) | within the size bar |
| Utilization over the L | 52% | 52.48% on run 9's final database | `make utilization`, run 9 (8305105) | met (run 9) |
| Outline | die area 3,160,000 to 3,170,000 um2 | 2,100.48 x 1,508.22 um, 3,167,986 um2 as a bounding box | floorplan, runs 9 to 11 (a9e25c1 on) | locked, met |
| Scan shift through all eight chains | every chain shifts its length | 754 x 6, 752 and 58 flops on run 9's final netlist | `scripts/scan_shift.py`, run 9 (8305105) | met (run 9) |
| Four-state run, control outputs known after reset | no X | none on the RTL and the synthesized netlist of 6f44688 | `scripts/fourstate.sh`, RTL 6f44688 | met |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | SIGNOFF FAIL on run 9 | `signoff run --record`, run 9 (8305105) | open |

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
  mutant check passes (29 of 30 and 19 of 20), both in CI.
* The outline is a locked limit, and the floorplan takes the specification's fixed
  figures.
* The core reset's release stage is replicated for each region, fed by one first stage,
  with an assertion that the copies never differ (seen to fail on a copy a cycle late).
  The lane step size is registered in each lane, bit-exact against the model, with an
  assertion that each shift uses its slot's step size (seen to fail on a copy whose
  step register loads a cycle late).
* Parasitics: the flow's corner SPEFs reproduce sign-off's slack on the same routed
  database (-2.515 ns setup, -0.064 and -0.081 ns hold). The 1.8 ns gap of runs 8 and
  9 came from parasitics that were read in the extracting session and reached neither
  timer corner (`runs/r10_parasitics.rst`).
* `make handoff` builds the GDS, LEF abstract, netlist with and without supply pins,
  SPEF and a Liberty model per corner, and an SDC per mode, and reads each back; every
  check has a failing case. Built on run 9's final database: 45 checks pass. The views
  are a stand-in until a release database exists.
* The interface and integration notes cover what the top needs, with run 9's figures.

Open (each with its figure in `signoff/pending`):

* No whole sign-off of the current RTL and flow: run 11's detailed route had not
  converged (53 violations after fourteen iterations) when this was written.
* Setup after routing: run 11 reads -0.562 ns at global route, in the lane sum, the
  error unit's products and the feedback products, which sign-off would read about
  0.54 ns worse. The ECO stage cannot repair setup: `repair_timing -setup` stops with
  a segmentation fault (GlobalRouter::addDirtyNet under swapMaster) or RSZ-0074 on the
  routed database, so setup must be closed before routing.
* Hold is met in sign-off on run 10's final database after the ECO stage (+0.025 ns),
  not yet on the new RTL.
* The clock spread and the SRAM advance after routing: the group balance on placement
  estimates came out at 0.963 ns extracted in run 10, and lane 2's advance at 0.76 ns
  slow and 0.24 ns fast.
* The ECO route still sends some nets round detours: run 10's first ECO attempt moved
  neighbours and routed 1,372 nets again, eight over the net growth bound (worst
  16.6 fF to 85.2 fF). The stage now locks the routed cells; the second attempt routed
  315 nets again and had not finished.
* Electrical and clock slew in sign-off on run 10: lane 2's SRAM outputs over their load
  (92.0 fF against 64 fF) and 743 ps of clock slew at 51 pins behind a balancing chain
  buffer at a branch head. Every port now has its buffer.
* Review finding 9 (the `shift` mode's hold and removal) and row 14 (recovery with the
  reset copies in sign-off) stay open.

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
* The global-route estimate reads setup about 0.54 ns better than sign-off on the
  crowded lane nets; the repair margin covers it by offset, not by a better estimate.
