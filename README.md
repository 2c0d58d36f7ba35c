# Greenling-DFE

Greenling-DFE is the widely linear decision-feedback equalizer of a single-carrier
microwave backhaul modem. It equalizes complex 10-bit samples at two per symbol with
fractionally spaced taps on the samples and their conjugates and eight symbol-spaced
feedback tap pairs, slices 16- to 1024-QAM, and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. Firmware can force a return to blind
mode through `CTRL[3]`. It is hardened in IHP SG13G2 as one flat L-shaped block, `dfe`,
at a 137.5 MHz core clock, with six 256x32 two-port SRAMs.

![layout of release 1.4.1, run 28](runs/img/run28_final_small.png)

**Release 1.4.1 is commit d77e55d, and it is signed off.** At that commit, `make signoff`
from a clean checkout with an empty build folder (run 28) rebuilt release 1.3's database
and the ECO of release 1.4 on it, every stage equal to the earlier runs, and gave
SIGNOFF PASS on both (`signoff/dfe.toml`, 30 checks, and `signoff/dfe_blind.toml`, 31
checks), with all of the project's own checks passing on both databases. With release
1.4.1's tests, `make signoff` passed again on run 28's databases, and
`signoff run --release` passed on both at d77e55d. Release 1.4.1 has the RTL and layout
of release 1.4 and a stronger bench. `doc/release.rst` gives every release, what it
changed and what stays open.

## Release 2.0, in progress

The sources now carry release 1.4's change folded in. `rtl/`, the model, the bench and
its cases are the patched copy that release 1.4.1 signed off. The ECO's patches, scripts
and sign-off configuration have left the main line, so there is one sign-off
configuration (`signoff/dfe.toml`) and one build folder (`build/dfe`). Release 2.0 is
being built from these sources as a new implementation from synthesis to sign-off. Its
clock distribution is designed by region of the floorplan, to bring the clock spread
down and to recover clock power. None of its runs has started yet, so every target
below is open and the figures of the last column are release 1.4.1's.

| Target of release 2.0, final extracted database | Limit | Release 1.4.1 (run 28) |
|---|---|---|
| Clock spread at the registers, by the clock report | <= 0.40 ns slow, <= 0.25 ns fast | 1.289 ns slow, 0.559 ns fast |
| Clock power, sign-off's `clock_power_mw` | 15% below release 1.4.1, so <= 15.88 mW | 18.68 mW (ECO database) |
| Stalled standard-cell power | <= 15% of full load, and <= 10.398 mW in the stalled window | 14.11%, 10.398 mW |
| SRAM clock advance | every lane at least 30 ps inside both windows | lane 0 fast 0.369 ns, 19 ps inside |
| Sign-off | SIGNOFF PASS in both modes, every own check passing | SIGNOFF PASS |
| Utilization over the L | 52% within one point | 52.76% |

## Targets and results of release 1.4.1

Layout figures are from the ECO's database, which is the block's hand-off, unless a row
says otherwise. Run 28 built it from 5f7b8a1, whose design files are release 1.4.1's;
the function rows come from release 1.4.1's tests run on run 28's databases.

| Target (specification) | Limit | Measured | Run and commit | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | +0.421 ns in `func` (34,594 timed endpoints); paths through the ECO's cells +1.261 ns | run 28 (5f7b8a1) | met |
| Recovery and removal of the resets | slack >= 0 | met in both modes at every corner | run 28 (5f7b8a1) | met |
| Hold, both modes, slow and fast | slack >= 0 | +0.006 ns (`core_mu_ffe[3]` to `core_mu_ffe[2]`, fast); +0.151 ns slow; output hold +0.103 ns fast | run 28 (5f7b8a1) | met |
| SRAM clock advance | 1.0 ns slow (0.85 to 1.15), about 0.5 ns fast (0.35 to 0.65) | 0.982/0.978/1.093 ns slow, 0.369/0.421/0.434 ns fast (lanes 0/1/2) | run 28 (5f7b8a1), clock report | met |
| Clock spread at the registers, slow, extracted | 0.39 ns (run 8) | 1.289 ns slow, 0.559 ns fast | run 28 (5f7b8a1), clock report | open |
| Clock slew, fanout, port skew | <= 150 ps, <= 8, sign-off's port-skew bars | 53 ps; fanout 8; port skew 0.369 ns `func` (bar 0.5), 0.698 ns `shift` (bar 1.2) | run 28 (5f7b8a1) | met |
| Stalled standard-cell power | <= 15% of full load | 14.11% (10.398 of 73.689 mW) | run 28 (5f7b8a1), `scripts/stalled_power.sh` | met |
| Static IR drop | <= 3% per rail | 0.213% VDD, 0.122% VSS | run 28 (5f7b8a1) | met |
| DRC, LVS, routing, antennas | clean | clean | run 28 (5f7b8a1) | met |
| Electrical | Liberty and SDC limits, a buffer at each port | met | run 28 (5f7b8a1) | met |
| Clock-domain crossings | every crossing by a listed scheme | 63 crossings, all listed | run 28 (5f7b8a1) | met |
| ECO against release 1.3's database | frozen ports, placement, pins, pin order, outline; <= 100 cells added, none removed or moved, <= 200 nets rerouted | frozen check passed; 41 added, 0 removed, 0 resized, 0 moved, 126 nets rerouted | run 28 (5f7b8a1) | met |
| Equivalence | the patched RTL's synthesis | 6,315 registers proved | run 28 (5f7b8a1) | met |
| Throughput | >= 17.1875 Msym/s | 17.1875 Msym/s | bench `workload`, run 28 (5f7b8a1); again at d304168, d77e55d (run 28's databases) | met |
| Bit-exact against the model | identical | identical in every bench and gate-level run | d304168, d77e55d (run 28's databases) | met |
| Coverage | 90% of lines and branches | 100% and 100%, on the patched copy and on release 1.3's sources | d304168, d77e55d (run 28's databases); CI | met, in CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 in the default draw, on the patched copy and on release 1.3's sources; other draws in `runs/r28_mutant_draws.rst` | d304168, d77e55d (run 28's databases); CI | met, in CI |
| Cells | about 33,000 (size bar 1.5 times the plan) | 42,754 after synthesis (release 1.3) and 41 from the ECO | run 28 (5f7b8a1) | within the size bar |
| Utilization over the L | 52% within one point | 52.76% | run 28 (5f7b8a1), `scripts/utilization.tcl` | met |
| Outline | 3,160,000 to 3,170,000 um2 | 2,100.48 x 1,508.22 um, 3,167,986 um2 | floorplan, runs 9 to 28 (a9e25c1 on) | locked, met |
| Scan shift, all eight chains | every chain shifts its length | 799 x 6, 796 and 59 flops | run 28 (5f7b8a1), `scripts/scan_shift.py` | met |
| Four-state run | no X on control outputs after reset | none on the patched RTL and the final netlist | run 28 (5f7b8a1), `scripts/fourstate.sh` | met |
| Sign-off | SIGNOFF PASS | `dfe` 30 checks, `dfe_blind` 31 checks; `--release` 31 and 32 checks on d77e55d | run 28 (5f7b8a1); `make signoff` at d304168 and `--release` at d77e55d on its databases | met |

## Open items

* Clock spread at the registers: 1.289 ns slow and 0.559 ns fast on run 28 (5f7b8a1)
  against run 8's 0.39 ns (`signoff/pending`). Five attempts are recorded in `runs/`.
* Thin margins on run 28 (5f7b8a1): register hold +0.006 ns at the fast corner and the
  slew at lane 2's SRAM input `B_DIN[5]`, 0.574 ns against 0.595 ns.
* Mutants that no test catches, each with its argument, and the other known weaknesses
  of the tests and the flow are listed in `doc/release.rst` (Known weaknesses).

The history of the releases and their runs is in `doc/release.rst`, and every run, trial
and mutant draw in `runs/` (`runs/runs.rst` is the table).

## Tools

The machine's `signoff` command is the project's sign-off and is required, together
with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. Only a `signoff` run
that ends in SIGNOFF PASS counts as signed off.

## Use

`build/` holds every result and can be a link to a cache folder. The commands below
build the main line. Release 1.4.1 is built from its own commit with its own commands,
which `doc/release.rst` gives (Building release 1.4.1).

| Command | Does |
|---|---|
| `bash .ci/run` | the CI test: model checks, `make ci` |
| `make ci` | model self-checks, vectors up to date, bench, coverage and mutants, flow through global placement, floorplan check and four-state runs (each with its failing case), early sign-off |
| `make signoff` | the whole flow from a clean checkout to GDS in `build/dfe`, then the `signoff` command and the project's own checks on the final database |
| `make place`, `make gds` | the flow to placement, or to the final database and GDS |
| `make handoff` | the hand-off views from the final database, with read-back checks (`make handoff-fails` shows each check failing on a bad view) |
| `make picture`, `make picture-small` | layout pictures of the latest database and of the final one (`picture-small` is the README's) |
| `make correlation` | the flow's figures at each stage of one run |
| `make clock-report`, `make utilization`, `make scan-shift`, `make stalled-power`, `make fourstate` | the project's own checks; each has a `-fails` target that must fail on a bad input |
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
| `runs/` | table of runs, run records, pictures and `signoff.csv` (the last whole sign-off run's figures) |
