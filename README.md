# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. Firmware can force a return to blind
mode through `CTRL[3]`. It is hardened in IHP SG13G2 as one flat L-shaped block, `dfe`,
at a 137.5 MHz core clock, with six 256x32 two-port SRAMs.

![release 2.1, run 38: lanes 0, 1 and 2 in green, orange and cyan, the lane sum magenta, the feedback section red, the slicer and error pink, the input stage blue, the output stage turquoise, the register file lime, the spare clusters brown, the SRAMs as outlines and the clock's top level in yellow](runs/img/run38_final_units.png)

**Release 2.1 is commit 0229dad, and it is signed off.** It implements release
2.0's netlist again from placement with spare cells, decoupling capacitance and the
clock flow's known faults closed (specification, Spare cells, Decoupling, Clocking). Its
flow and design files are those of 0df7fd6. `make signoff` in a clean clone of 0df7fd6
with an empty build folder at eight threads (run 38) built the block from synthesis to
GDS. Its sign-off command was stopped when the antenna check failed on a stale row of
`signoff/pending` alone, which 2650905 removes, and `make signoff` of 2650905 on run 38's folder ran no stage and gave SIGNOFF PASS with
all nine of the project's own steps passing. `signoff run signoff/dfe.toml --release` on
that database passed too (31 checks, `lock` and `record` among them, at b09ee9e and again
at 0229dad), and
`make handoff` built every view, the spare list included, and passed 50 of 50
read-back checks. The LEF abstract equals release 1.4.1's, as release 2.0's does. Release
2.0 (66487a9) and release 1.4.1 (d77e55d) stay buildable from their own commits. CI
(`bash .ci/run`) passed 8 of 8 steps with an empty HOME on a clean clone of 0229dad.
`doc/release.rst` gives every release, what it changed and what stays open.

## Targets and results of release 2.1

Figures are from run 38 (0df7fd6, `runs/r38_release_2_1.rst`), on the final extracted
database of its clean `make signoff`, unless a row says otherwise. Release 2.0's are
from run 31 (607d2c3).

| Target | Bar | Release 2.1 (run 38) | Release 2.0 (run 31) | Status |
|---|---|---|---|---|
| Synthesized netlist | unchanged | 42,581 cells, SHA-256 8306097606f2..., equal to run 31's | 42,581 cells | met |
| Clock spread at the registers, clock report | <= 0.40 ns slow, <= 0.25 ns fast | 0.335 ns slow, 0.163 ns fast | 0.385 / 0.163 ns | met |
| Clock power, sign-off's `clock_power_mw` | <= 15.88 mW | 11.60 mW | 11.54 mW | met |
| Stalled standard-cell power | <= 15% of full load | 13.00% (8.509 mW) | 13.01% (8.473 mW) | met |
| Stalled window's standard-cell power | <= 10.398 mW, at the tree stage and on the final database | 8.781 mW (tree stage), 8.509 mW (final) | 8.766 / 8.473 mW | met |
| SRAM clock advance | every lane at least 50 ps inside 0.85 to 1.15 ns slow and 0.35 to 0.65 ns fast | 1.075/1.071/1.097 ns slow, 0.417/0.417/0.432 ns fast (lanes 0/1/2); lane 2 52 ps inside | lane 1 31 ps inside | met, thin |
| Top-level clock wire at the default width | none on the final database | 0.0 um on Metal3 to Metal5 | all of it in the GDS (run 32) | met |
| Spare cells | about 2%, every register within 150 um, inputs tied, a leaf with room for each cluster | 868 in 62 clusters (2.04%), farthest register 144.8 um, all tied, 48 leaves with room and 17 leaf buffers | none | met |
| Decap | as derived, capped, locked, counted on the final database, DRC clean | 49,005 cells, 1.619 nF of 2.91 nF derived (capped at half the free sites), all locked, 4 removed after routing | none | met, shortfall stated in `signoff/pending` |
| Global-route against extracted clock latency, `make correlation` | within 0.10 ns, mean and every tap point, both corners | within 0.018 ns at every tap point, mean +0.012 ns slow and -0.007 ns fast | about 0.48 ns (mean, slow) | met |
| Utilization over the L, spares in, decap and filler out | 52% within one point | 52.56% | 51.80% | met |
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS (29 checks), 9 of 9 own steps; `--release` 31 checks | SIGNOFF PASS (29 checks), 7 of 7 | met |
| Core clock, setup at the slow corner | slack >= 0 | +0.695 ns (34,656 timed endpoints) | +0.730 ns | met |
| Hold, both modes, every corner | slack >= 0 | +0.030 ns (fast) | +0.020 ns | met |
| Mean register latency, slow / fast | reported | 3.306 / 1.363 ns | 3.179 / 1.310 ns | reported |
| Clock-tree cells | reported | top level 7, tap roots 7, fan-out 20, gates 72 and clones 33, subtree buffers 1,556, balancing 443, SRAM clock cells 9 | 7, 7, 20, 72 and 33, 1,539, 431, 9 | reported |
| Hold buffers (clock report's count) | reported | 171 | 180 | reported |
| Worst SRAM input slew, slow | under the macro's 0.595 ns | 0.581 ns (lane 1 `A_MEN`) | 0.564 ns | met |
| Clock slew, port skew | <= 150 ps, sign-off's bars | 88.6 ps; 0.160 ns `func` | 89.7 ps; 0.200 ns | met |
| Static IR drop | <= 3% per rail | 0.134% | 0.091% | met |
| DRC, LVS, routing, antennas | clean | clean | clean | met |
| Equivalence, bench, gate-level runs | as the specification | passed in sign-off (bench 16 of 16, gate-level 24 of 24) | passed | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; mutants passing in sign-off | same | met |
| Cells | about 33,000 (size bar 1.5 times) | 42,581 after synthesis | 42,581 | within the size bar |
| Hand-off | every view built and read back, abstract equal to release 2.0's | 50 of 50 checks, spare list included, abstract equal in outline, 152 pins and 12 obstructions | 47 of 47 | met |

The derived decap figure (2.91 nF) comes from run 31's final netlist (specification,
Decoupling). Runs 33 to 37 led to this release: run 34 missed the spread (0.427 ns), and
runs 36 and 37 met it but kept an antenna violation at a new trim cell
(`runs/r36_trim_new_cell_antenna.rst`).

## Open items

* Release 2.0's GDS draws the clock's top level at the default width, while its
  extraction, and with it the signed-off timing, read the rule's double width (run 32,
  `runs/r32_top_level_rule.rst`). Release 2.1 draws every top-level wire with the rule.
* The kit's extraction rules give a wire the same resistance per micron at every drawn
  width, so sign-off does not see the lower resistance of the top level's double-width
  wires (specification, Parasitics).
* The SRAM advance keeps 52 ps of room on lane 2 at the slow corner's upper edge, 2 ps
  over its bar.
* The decap is 1.619 nF against the 2.91 nF derived, since it is capped at half the free
  sites, so the burst's droop is about 8% of VDD against 5% (specification, Decoupling;
  `signoff/pending`).
* No metal-only change has been made on release 2.1's base yet, so the frozen check of
  one has not run (design review, row 28).
* Mutants that no test catches, each with its argument, and the other known weaknesses
  of the tests and the flow are listed in `doc/release.rst` (Known weaknesses).

The history of the releases and their runs is in `doc/release.rst`, and every run,
trial and mutant draw in `runs/` (`runs/runs.rst` is the table).

## Tools

The machine's `signoff` command is the project's sign-off and is required, together
with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. Only a `signoff` run
that ends in SIGNOFF PASS counts as signed off.

## Use

`build/` holds every result and can be a link to a cache folder. The commands below
build the main line, which holds release 2.1's flow. Release 1.4.1 is built from its own commit
with its own commands, which `doc/release.rst` gives (Building release 1.4.1).

| Command | Does |
|---|---|
| `bash .ci/run` | the CI test: model checks, `make ci` |
| `make ci` | model self-checks, vectors up to date, bench, coverage and mutants, flow through global placement, floorplan check and four-state runs (each with its failing case), early sign-off |
| `make signoff` | the whole flow from a clean checkout to GDS in `build/dfe`, then the `signoff` command and the project's own checks on the final database |
| `make place`, `make gds` | the flow to placement, or to the final database and GDS |
| `make handoff` | the hand-off views from the final database, with read-back checks (`make handoff-fails` shows each check failing on a bad view) |
| `make picture`, `make picture-small`, `make picture-units` | layout pictures of the latest database, of the final one, and of the final one with the units in colour and the clock's top level (`picture-units` is the README's) |
| `make correlation` | the flow's clock and timing figures at the tree, global-route and routed stages, and the check that the global-route clock latency lies within 0.10 ns of the extraction (`correlation-fails` shows it failing) |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate`, `make spare-report`, `make decap-report` | the project's own checks; each has a `-fails` target that must fail on a bad input (`clock-report-width-fails` for the top level's width) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, releases |
| `model/` | bit-exact Python model, channel generator and case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `rtl/` | SystemVerilog, one module per file, with release 1.4's `blind` setting |
| `tb/` | testbenches, the power harness, and the models of the clock gate and the SRAM macro |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, one script per stage; `flow/dfe/` holds the block's settings |
| `scripts/` | the project's own checks and the power feed points |
| `signoff/` | the sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs, run records, pictures and `signoff.csv` (sign-off's recorded figures of release 2.1, run 38) |
