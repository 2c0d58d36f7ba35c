# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. Firmware can force a return to blind
mode through `CTRL[3]`. It is hardened in IHP SG13G2 as one flat L-shaped block, `dfe`,
at a 137.5 MHz core clock, with six 256x32 two-port SRAMs.

![release 2.0, run 31: lanes 0, 1 and 2 in green, orange and cyan, the lane sum magenta, the feedback section red, the slicer and error pink, the input stage blue, the output stage turquoise, the register file lime, the SRAMs as outlines and the clock's top level in yellow](runs/img/run31_final_units.png)

**Release 2.0 is commit 66487a9, and it is signed off.** Its design and flow files are
those of commit 607d2c3, which it must be built from, since the main line has moved on
to release 2.1's flow, on which `make signoff` from a clean clone with an empty build folder at eight threads (run 31)
built the block from synthesis to GDS and gave SIGNOFF PASS with all seven of the
project's own steps passing; `signoff run signoff/dfe.toml --release` on that database
passed too (31 checks, `lock` and `record` among them), and `make handoff` built every
view and passed 47 of 47 read-back checks. Release 2.0 has release 1.4.1's function (its RTL with release 1.4's
`blind` setting folded in), outline, pins, SRAM placement, power grid, constraints and
locked limits, and a new implementation whose `core_clk` distribution is designed by
region of the floorplan (specification, Clocking). Its LEF abstract equals release
1.4.1's. Release 1.4.1 (d77e55d) stays buildable from its own commit.
`doc/release.rst` gives every release, what it changed and what stays open.

## Targets and results of release 2.0

Figures are from run 31 (607d2c3), on the final extracted database of its clean
`make signoff`, unless a row says otherwise; release 1.4.1's are from run 28.

| Target | Limit | Release 2.0 (run 31) | Release 1.4.1 (run 28) | Status |
|---|---|---|---|---|
| Clock spread at the registers, clock report | <= 0.40 ns slow, <= 0.25 ns fast | 0.385 ns slow, 0.163 ns fast | 1.289 / 0.559 ns | met |
| Clock power, sign-off's `clock_power_mw` | at least 15% below release 1.4.1, <= 15.88 mW | 11.54 mW (38% below) | 18.68 mW | met |
| Stalled standard-cell power | <= 15% of full load | 13.01% (8.473 of 65.139 mW) | 14.11% (10.398 of 73.689 mW) | met |
| Stalled window's standard-cell power | <= 10.398 mW, at the tree stage and on the final database | 8.766 mW (tree stage, estimates), 8.473 mW (final) | 10.398 mW | met |
| SRAM clock advance | every lane at least 30 ps inside 0.85 to 1.15 ns slow and 0.35 to 0.65 ns fast | 0.979/0.976/1.032 ns slow, 0.383/0.381/0.402 ns fast (lanes 0/1/2); lane 1 31 ps inside | lane 0 fast 0.369 ns, 19 ps inside | met, thin |
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS (29 checks), 7 of 7 own steps | SIGNOFF PASS | met |
| Utilization over the L | 52% within one point | 51.80% | 52.76% | met |
| Core clock, setup at the slow corner | slack >= 0 | +0.730 ns (34,656 timed endpoints) | +0.421 ns | met |
| Hold, both modes, every corner | slack >= 0 | +0.020 ns (fast) | +0.006 ns | met |
| Mean register latency, slow / fast | reported | 3.179 / 1.310 ns | 3.17 ns slow | reported |
| Clock-tree cells | reported | top level 7, tap roots 7, fan-out 20, gates 72 and clones 33, subtree buffers 1,539, balancing 431, SRAM clock cells 9 | 464 balancing buffers below the gates; other kinds not recorded by kind | reported |
| Hold buffers (clock report's count) | reported | 180 | not recorded | reported |
| Worst SRAM input slew, slow | under the macro's 0.595 ns | 0.564 ns (lane 1 `A_ADDR[2]`) | 0.574 ns (`B_DIN[5]`) | met |
| Clock slew, port skew | <= 150 ps, sign-off's bars | 89.7 ps; 0.200 ns `func` | 53 ps; 0.369 ns | met |
| Static IR drop | <= 3% per rail | 0.091% | 0.213% / 0.122% | met |
| DRC, LVS, routing, antennas | clean | clean | clean | met |
| Equivalence, bench, gate-level runs | as the specification | passed in sign-off (bench 16 of 16, gate-level 24 of 24) | passed | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; mutants passing in sign-off and CI | same | met |
| Cells | about 33,000 (size bar 1.5 times) | 42,581 after synthesis | 42,754 | within the size bar |
| Hand-off | every view built and read back, abstract equal to release 1.4.1's | 47 of 47 checks, abstract equal in outline, 152 pins and 12 obstructions | 47 of 47 | met |

## Release 2.1, in progress

Release 2.1 implements release 2.0's netlist again from placement with spare cells,
decoupling capacitance and the clock flow's known faults closed (specification, Spare
cells, Decoupling, Clocking). It is not made yet. Its last clean run, run 34 (3355b5f,
`runs/r34_release_2_1_candidate.rst`), gave SIGNOFF FAIL on one antenna violation and
failed the clock spread; every other check of sign-off and seven of the nine own steps
passed. Figures of run 34 against release 2.0's run 31:

| Target | Bar | Run 34 (3355b5f) | Release 2.0 (run 31, 607d2c3) | Status |
|---|---|---|---|---|
| Synthesized netlist | unchanged | 42,581 cells, SHA-256 8306097606f2..., equal to run 31's | 42,581 | met |
| Clock spread, slow / fast | <= 0.40 / 0.25 ns | 0.427 / 0.189 ns | 0.385 / 0.163 ns | missed, `signoff/pending` |
| `clock_power_mw` | <= 15.88 mW | 11.60 mW | 11.54 mW | met |
| Stalled power, final and tree stage | <= 15%, <= 10.398 mW | 12.99%, 8.514 mW; 13.55%, 8.781 mW | 13.01%, 8.473 mW | met |
| SRAM advance | 50 ps inside both windows | 58 ps (lane 2 slow) | 30 ps | met |
| Top-level wire at the default width | none | 0.0 um on Metal3 to Metal5 | all of it in the GDS (run 32) | met |
| Spare cells | about 2%, 150 um, tied, leaf room | 868 in 62 clusters (2.04%), farthest register 144.8 um, all tied, every cluster with a leaf | none | met |
| Decap | as derived, capped, locked, counted | 49,029 cells, 1.620 nF of 2.91 nF derived (capped at half the free sites), all locked | none | met, shortfall stated |
| Utilization | 52% within a point | 52.57% | 51.80% | met |
| Sign-off | SIGNOFF PASS, every own check | FAIL (antenna, 1 net); 7 of 9 own steps | PASS | missed |
| Setup / hold slack | reported | +0.668 / +0.033 ns | +0.730 / +0.020 ns | reported |
| Mean register latency, slow / fast | reported | 3.298 / 1.360 ns | 3.179 / 1.310 ns | reported |
| Hold buffers, worst SRAM input slew | reported | 210; 0.583 ns | 180; 0.564 ns | reported |
| Hand-off | every view read back, abstract equal | 50 of 50, spare list included, abstract equal | 47 of 47 | met |
| Global-route against extracted clock latency | within 0.10 ns, mean and every tap point | taps within 0.083 ns, mean +0.106 ns slow; within 0.045 ns fast | about 0.48 ns (mean, slow) | missed by 6 ps, `signoff/pending` |

The antenna violation is fixed in 83229cc, shown on run 34's routed database only. The
spread has three recorded attempts and its cause in `signoff/pending`. The derived decap
figure (2.91 nF) comes from run 31's final netlist (specification, Decoupling), and the
release 2.0 figure of the global-route estimate from run 31's databases.

![run 34 (3355b5f): the units in colour as above, the spare clusters in brown and the clock's top level in yellow](runs/img/run34_final_units.png)

## Open items

* Release 2.0's GDS draws the clock's top level at the default width. The trim and ECO
  stages release the top-level nets' non-default rule before their routes and never give
  it back, so the final DEF, from which the GDS is streamed, writes those nets without
  the rule, while the extraction from the database, and with it the signed-off timing,
  reads the rule's double width (run 32, `runs/r32_top_level_rule.rst`). Release 2.1's
  flow gives the rule back and draws the top level again in the ECO stage.
* The kit's extraction rules give a wire the same resistance per micron at every drawn
  width, so sign-off does not see the lower resistance of the top level's double-width
  wires (specification, Parasitics).
* Release 2.1: the clock spread (0.427 ns on run 34) and the antenna fix, which no clean
  run has shown yet; the fault cases of the new checks were run on trial databases only.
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
build the main line, which holds release 2.1's flow, not yet released. Release 1.4.1 is built from its own commit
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
| `runs/` | table of runs, run records, pictures and `signoff.csv` (sign-off's recorded figures of release 2.0, run 31) |
