# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. It is hardened in IHP SG13G2 as one
flat L-shaped block, `dfe`, at a 137.5 MHz core clock.

![layout](runs/img/layout.png)

The block is **not signed off**. The table below gives the specification's targets
against the latest measured figures, with the run that produced each one.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, slow corner | 7.2727 ns | worst slack -0.130 ns after placement, ideal clocks | run 4, commit 28bf2d6 | open until routed |
| Trial netlist gate, placed | -0.36 ns (5%) | -0.130 ns, TNS -5.19 ns | run 4 | met |
| Configuration clock | 20 ns | met at placement | run 4 | estimate |
| Throughput | >= 17.1875 Msym/s | 17.1875 Msym/s | bench `workload`, commit cff45eb | met |
| Bit-exact against the model, 4,000 symbols with random gaps | identical | identical in all 11 runs | bench, commit cff45eb | met |
| Cells | about 33,000 (limit 66,000 x 1.5) | 41,132 with three lanes | run 4 | within the size bar |
| Utilization over the L | 52% | 47% after placement, outline from an estimate | run 4 | open, outline not fixed |
| Outline | L, 1.4:1, notch 35% x 40% | as derived by the floorplan script | flow | met in the floorplan |
| SRAM clock advance | about 1.0 ns slow corner | 1.01 to 1.03 ns slow, 0.47 ns fast | clock report after the tree, run 3 | measured, hold not signed off |
| Hold, slow and fast | >= 0 | +0.031 ns after global routing with the older hub | run 3 | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| Stalled standard-cell power | <= 15% of full load | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Sign-off (`signoff run signoff/dfe.toml`) | SIGNOFF PASS | not run whole; lock, design, bench, mutants and the early checks run in CI | CI | open |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `model/` | bit-exact Python model, channel generator and case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its open items |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, one script per stage; `flow/dfe/` holds the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan and scan targets, clock report, power feed points) |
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
| `make signoff` | the whole flow from a clean checkout and every sign-off check |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Status

Figures in the table come from commit 28bf2d6 and the runs in `runs/runs.rst`. The
picture shows the placed trial netlist of run 4, with the six SRAMs standing in lane
pairs along the south edge, the hub in the band above them and the notch in the
northeast.

Closed:

* The trial netlist: placed worst slack -0.130 ns against the gate of -0.36 ns at the
  slow corner (run 4).
* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench. All eleven bench runs pass bit-exact, the throughput figure
  is 17.1875 Msym/s, and the mutant check passes.
* The constraints of both modes pass the early sign-off checks (`sdc`, `constrained`,
  `exceptions`) on the globally placed database.
* The floorplan check holds the placed design to the floorplan and scan targets and is
  seen to fail on a copy with a turned SRAM and a misplaced sample pin.

Open (each with its figure in `signoff/pending`):

* The first full pass: the clock tree, global routing and detailed routing ran on
  the trial netlist with an older hub (run 3, no overflow, no router violation), but
  the stage stopped at antenna repair when the diodes could not be placed, so there is
  no routed database or GDS yet and no whole `signoff` run. DRC, LVS, IR drop and
  power are not measured.
* Utilization is 48% on an outline derived from a cell-area estimate; the outline is
  fixed at RTL freeze.
* Coverage is not yet in CI, and the coefficient clamps are not reached by any run.
* Review findings 6 and 7 wait for the first full pass (see the design review).

Known weaknesses of the tests: four mutants survive the bench (a slot started before
the lanes' initialization ends, two lane registers whose missing reset does not show
from a zero start, and the timing of the overflow snapshot). The error-power clamp
can't be reached, because the slicer error is at most 1.25 per axis.
