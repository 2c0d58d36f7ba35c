# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. Firmware can force a return to blind
mode through `CTRL[3]`. It is hardened in IHP SG13G2 as one flat L-shaped block, `dfe`,
at a 137.5 MHz core clock, with six 256x32 two-port SRAMs.

![release 2.3, run 43: lanes 0, 1 and 2 in green, orange and cyan, the lane sum magenta, the feedback section red, the slicer and error pink, the input stage blue, the output stage turquoise, the register file lime, the spare clusters brown, the SRAMs as outlines and the clock's top level in yellow](runs/img/run43_final_units.png)

**Release 2.3 is commit cfe8bfa. Sign-off's command passes on it, but it is
not signed off, because one of the project's own checks misses its bar.** Release 2.3 is
release 2.2.1's design laid out again from global routing with an antenna diode beside
every SRAM input that a cell drives and every cell input that an SRAM drives, since the
GDS of releases 2.2 and 2.2.1 breaks the kit's antenna rule at two SRAM address inputs
that sign-off's antenna check does not see (specification, Antennas). Its layout is run
43's (96c2392, `runs/r41_sram_antennas.rst`). `make signoff` of 0e72ef4 on a copy of
run 43's build folder (run 44, `runs/r44_release_2_3.rst`) ran no stage and gave
SIGNOFF PASS (29 checks), and ten of the eleven own steps pass. The strict antenna check, which
counts the SRAMs' own metal and gates in the GDS, finds no net over 200, and every one
of the 432 pins at the SRAMs' edges has its diode. The clock report fails on lane 1's
SRAM advance, now at the slow corner, 40 ps inside its window against the guard of 50
ps, which `signoff/pending` lists (`sram_advance`) with its cause. `signoff run
signoff/dfe.toml --release` on that database passed too (31 checks, `lock` and `record`
among them, at b4d7ac3 and at cfe8bfa). `make handoff` on it built every view and passed 50 of 50
read-back checks, with the abstract unchanged. `make signoff` of 0e72ef4 from an empty
build folder at eight threads (run 45) built the same final database, netlist and DEF,
byte for byte, and the same GDS and parasitics but for their date stamps, in 2 hours 24
minutes, and its sign-off gave the same verdicts and figures. CI (`bash
.ci/run`) passed 10 of 10 steps with an empty HOME on clean clones of b4d7ac3 and of
cfe8bfa.

Release 2.2.1 (72253dc) and release 2.2 (676de9a) share run 39's layout, whose GDS
breaks the antenna rule at two SRAM address inputs: 229.1 and 225.8 against 200, on
run 41, a clean rebuild of that layout (`signoff/pending`, `sram_antennas_2_2_1`).
Release 2.2 mended the reset sequence: the core runs on the register reset values while
the configuration side is in reset, so no sample is lost at power-up in either release
order (specification, Core reset; interface description, Resets); release 2.2.1 mended
the SRAM model wrapper's clock-edge check (integration notes, Simulation).
Release 2.1 (0229dad), which is signed off but loses samples at power-up when
`cfg_rst_n` is released after `rst_n`, release 2.0 (66487a9) and release 1.4.1 (d77e55d)
stay buildable from their own commits. `doc/release.rst` gives every release, what it
changed and what stays open.

## Targets and results of release 2.3

Figures are from run 44 (0e72ef4, `runs/r44_release_2_3.rst`), the sign-off of run 43's
final extracted database (96c2392), unless a row says otherwise. Release 2.2.1's are
from run 39 (791cbcd), which run 40 (5a0b3c9) signed off again with the same figures.

| Target | Bar | Release 2.3 (run 43's layout, run 44's sign-off) | Release 2.2.1 (run 39) | Status |
|---|---|---|---|---|
| Antennas at the SRAMs' edges, strict antenna check on the GDS | no net's cumulative metal ratio above 220 (limit 200; up to 220 may stand) | 0 nets over 200 | 229.1 and 225.8 (2 nets), 3 nets from 204.0 to 217.2 (run 41, the same layout rebuilt from 90e0367) | met |
| Diodes at the SRAMs' edges, `make sram-diodes` | a diode within 40 um of every SRAM input that a cell drives and every cell input that an SRAM drives | 252 SRAM inputs and 180 cell inputs, none without | none placed | met |
| Samples at power-up, either release order, 17 Msym/s source from the fourth edge | none dropped, first run slot at edge 27 | none dropped in any `power_up` trial; symbol 0 at edge 43 (bench 16 of 16 in run 44's sign-off) | the same (run 39) | met |
| Acknowledge after overlapping resets | by cycle 16 after rst_n rises; by cycle 22 after cfg_rst_n rises | cycles 11 to 15; cycles 14 to 17 (528 releases each, measured on release 2.2's RTL and bench, c9a7391, which release 2.3 keeps; run 44's bench passed its bars) | the same (c9a7391) | met |
| SRAM model's clock-edge check | a core reset at any phase passes under any testbench; inputs or clock pins on the wrong edge fail | `make macro-edge` 8 of 8 cases and `macro-edge-fails` failing as required (CI on b4d7ac3, cfe8bfa and 6f71685); bench 16 of 16 and gate-level 24 of 24 with nothing reported to the wrapper (run 44) | the same (run 40, 5a0b3c9) | met |
| Clock spread at the registers, clock report | <= 0.40 ns slow, <= 0.25 ns fast | 0.343 ns slow, 0.209 ns fast | 0.387 / 0.227 ns | met |
| Clock power, sign-off's `clock_power_mw` | <= 15.88 mW | 11.60 mW | 11.59 mW | met |
| Stalled standard-cell power | <= 15% of full load | 13.03% (8.612 mW) | 13.03% (8.604 mW) | met |
| Stalled window's standard-cell power | <= 10.398 mW, at the tree stage and on the final database | 8.864 mW, 13.66% (tree stage, which run 43 shares with run 41), 8.612 mW (final) | 8.864 mW (tree stage), 8.604 mW (final) | met |
| SRAM clock advance | every lane at least 50 ps inside 0.85 to 1.15 ns slow and 0.35 to 0.65 ns fast | 1.056 to 1.060/1.107 to 1.110/1.083 ns slow, 0.418 to 0.421/0.411 to 0.413/0.423 ns fast (lanes 0/1/2); lane 1 40 ps inside at the slow corner | lane 1 40 ps inside at the fast corner | missed by 10 ps, in `signoff/pending` |
| Top-level clock wire at the default width | none on the final database | 0.0 um | 0.0 um | met |
| Spare cells | about 2%, every register within 150 um, inputs tied, a leaf with room for each cluster | 854 in 61 clusters, farthest register 144.4 um, all tied, 51 leaves with room and 13 leaf buffers | the same (run 39) | met |
| Decap | as derived, capped, locked, counted on the final database, DRC clean | 48,788 cells, 1.614 nF of 2.91 nF derived (capped at half the free sites), all locked, 3 removed after routing | 48,894 cells, 1.618 nF | met, shortfall stated in `signoff/pending` |
| Global-route against extracted clock latency, `make correlation` | within 0.10 ns, mean and every tap point, both corners | within 0.019 ns at every tap point, mean -0.014 ns slow and -0.018 ns fast | within 0.026 ns | met |
| Utilization over the L, spares in, decap and filler out | 52% within one point | 52.73% | 52.65% | met |
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS (29 checks), 10 of 11 own steps (the clock report fails); `--release` 31 checks | SIGNOFF PASS (29 checks), 8 of 9 own steps; `--release` 31 checks | missed (clock report) |
| Core clock, setup at the slow corner | slack >= 0 | +0.600 ns (34,667 timed endpoints) | +0.452 ns | met |
| Hold, both modes, every corner | slack >= 0 | +0.032 ns (fast) | +0.022 ns | met |
| Mean register latency, slow / fast | reported | 3.307 / 1.362 ns | 3.311 / 1.365 ns | reported |
| Clock-tree cells | reported | top level 7, tap roots 7, fan-out 21, gates 72 and clones 35, subtree buffers 1,493, balancing 461, SRAM clock cells 9 | the same counts (run 39) | reported |
| Hold buffers (clock report's count) | reported | 203 | 207 | reported |
| Worst SRAM input slew, slow | under the macro's 0.595 ns | 0.587 ns (lane 1 `re` `B_DIN[21]`) | 0.550 ns | met |
| Clock slew, port skew | <= 150 ps, sign-off's bars | 100.0 ps; 0.121 ns `func` | 101.1 ps; 0.203 ns | met |
| Static IR drop | <= 3% per rail | 0.145% | 0.145% | met |
| DRC, LVS, routing, antennas | clean | clean in sign-off | clean | met |
| Equivalence, bench, gate-level runs | as the specification | passed in sign-off (bench 16 of 16, gate-level 24 of 24) | passed | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; mutants passing in sign-off | same | met |
| Cells | about 33,000 (size bar 1.5 times) | 42,748 after synthesis (release 2.2.1's netlist) | 42,748 | within the size bar |
| Hand-off | every view built and read back, abstract equal to release 2.2.1's | 50 of 50 checks, spare list included, abstract equal in outline, 152 pins and 12 obstructions | 50 of 50 | met |

The derived decap figure (2.91 nF) comes from run 31's final netlist (specification,
Decoupling).

## Open items

* Lane 1's SRAM advance at the slow corner is 1.110 ns, 40 ps inside its window against
  the clock report's guard of 50 ps, so the clock report fails and release 2.3 is not
  signed off (`signoff/pending`, `sram_advance`; `runs/r44_release_2_3.rst`). Releases
  2.2 and 2.2.1 miss it by as much at the fast corner. The trim, delay and buffer
  masters step the advance too coarsely for the lane's ratio of slow to fast advance,
  and a trial of one more cell in the path predicted no more than 54 ps.
* The GDS of releases 2.2 and 2.2.1 breaks the antenna rule at two SRAM address inputs
  (strict antenna check, run 41; `signoff/pending`, `sram_antennas_2_2_1`); release 2.3
  mends it. Releases 2.1, 2.0 and 1.4.1 have not been checked with the strict check,
  and their SRAM edges have no diodes either.
* Release 2.1's register file drops samples at power-up when `cfg_rst_n` is released
  after `rst_n`; release 2.2 mends it. Release 2.0's GDS draws the clock's top level at
  the default width, while its extraction read the rule's double width (run 32,
  `runs/r32_top_level_rule.rst`).
* The kit's extraction rules give a wire the same resistance per micron at every drawn
  width, so sign-off does not see the lower resistance of the top level's double-width
  wires (specification, Parasitics).
* The decap is 1.618 nF against the 2.91 nF derived, since it is capped at half the free
  sites, so the burst's droop is about 8% of VDD against 5% (specification, Decoupling;
  `signoff/pending`).
* No metal-only change has been made on release 2.1's, 2.2's or 2.3's base yet, so the frozen
  check of one has not run (design review, row 28).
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
build the main line, which holds release 2.3's design and flow. Release 1.4.1 is built from its own commit
with its own commands, which `doc/release.rst` gives (Building release 1.4.1).

| Command | Does |
|---|---|
| `bash .ci/run` | the CI test: model checks, `make ci` |
| `make ci` | model self-checks, vectors up to date, bench, coverage and mutants, the SRAM model's clock-edge check alone, the strict antenna check's failing case, flow through global placement, floorplan check and four-state runs (each with its failing case), early sign-off |
| `make signoff` | the whole flow from a clean checkout to GDS in `build/dfe`, then the `signoff` command and the project's own checks on the final database |
| `make place`, `make gds` | the flow to placement, or to the final database and GDS |
| `make handoff` | the hand-off views from the final database, with read-back checks (`make handoff-fails` shows each check failing on a bad view) |
| `make picture`, `make picture-small`, `make picture-units` | layout pictures of the latest database, of the final one, and of the final one with the units in colour and the clock's top level (`picture-units` is the README's) |
| `make correlation` | the flow's clock and timing figures at the tree, global-route and routed stages, and the check that the global-route clock latency lies within 0.10 ns of the extraction (`correlation-fails` shows it failing) |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate`, `make spare-report`, `make decap-report`, `make macro-edge`, `make antenna-strict`, `make sram-diodes` | the project's own checks; each has a `-fails` target that must fail on a bad input (`clock-report-width-fails` for the top level's width) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, releases |
| `model/` | bit-exact Python model, channel generator and case generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `rtl/` | SystemVerilog, one module per file, with release 1.4's `blind` setting |
| `tb/` | testbenches, the power harness, the models of the clock gate and the SRAM macro, and the bench of the SRAM model's clock-edge check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, one script per stage; `flow/dfe/` holds the block's settings |
| `scripts/` | the project's own checks and the power feed points |
| `signoff/` | the sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs, run records, pictures and `signoff.csv` (sign-off's recorded figures of run 44, on run 43's layout) |
