Releases
========

Release 1.4
-----------

Release 1.4 of ``dfe`` is commit 647fd24. It is release 1.3 with the ``blind``
setting (``CTRL[3]``, specification, Forced blind mode), made as an ECO on release 1.3's
final database (specification, ECO of release 1.4). Its ``make signoff``, run from a
clean checkout of that commit (run 27 in the run records), signed off both databases:
release 1.3's with ``signoff/dfe.toml`` and the ECO's with ``signoff/dfe_blind.toml``,
each with the project's own checks. Both halves ran side by side (``make -k -j2
signoff THREADS=6``) and passed all six of their steps: the ``signoff`` command ended
in SIGNOFF PASS on both, and the project's own checks passed on both databases. The
checkout's build folder for release 1.3's database was a copy of run 26's, whose stage
inputs are unchanged, so its stages were not run again; the ECO's folder started empty.
The figures are recorded in ``runs/signoff.csv`` under ``dfe`` and ``dfe_blind``.

Changes from 1.3
~~~~~~~~~~~~~~~~

Release 1.3's RTL, constraints, flow scripts and bench are unchanged, and ``make``
still rebuilds its database. The RTL change is ``eco/01_rtl.patch``: a held flop in the
configuration domain, a core copy beside the other settings, a per-symbol copy taken
with the threshold, the forced average and mode, and the ``CTRL`` readback. The model
and the bench take ``eco/02_model.patch`` and ``eco/03_tb.patch``, and the bench's run
``blind_dd`` also holds the cases of the forced blind mode. The ECO added 41 cells in
place of filler and moved, resized or removed none. The frozen check counted 126
rerouted nets, and the abstract equals release 1.3's in outline, pins and obstructions.
Chains 6 and 7 have 796 and 59 flops (release 1.3: 794 and 58), so a tester's patterns
for them must be regenerated.

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.3's database, ``signoff/dfe.toml`` gave the figures of release 1.3 again
(30 checks, worst setup +0.421 ns, worst hold +0.004 ns).

On the ECO's database, ``signoff/dfe_blind.toml`` (version 1.6d) passed 31 checks
against the same locked limits: frozen (ports, placement, pins, pin order and outline
against release 1.3's final database), the ECO's goals (41 cells added, none removed,
resized or moved, 126 nets rerouted), equivalence with the patched RTL's own synthesis,
the patched bench with its forced-blind cases, coverage (100% of lines and branches),
mutants (30 of 30, and 19 of 20 in control logic), the gate-level runs, crossings (63,
``u_regfile.held_blind`` among the held values), worst setup +0.421 ns, worst hold
+0.006 ns (``core_mu_ffe[3]`` to ``core_mu_ffe[2]``, fast corner, both modes), port skew
0.369 ns in ``func`` and 0.698 ns in ``shift``, clock slew 53 ps, electrical limits,
placement, routing, antennas, the power grid, static IR drop (0.213% on ``VDD``, 0.122%
on ``VSS``), DRC and LVS. The paths through the new cells have 1.261 ns of setup slack
and 0.200 ns of hold slack on the extracted database.

The project's own checks on the ECO's database: scan shift through all eight chains
(799 x 6, 796 and 59 flops), the four-state runs on the patched RTL and the final
netlist, the stalled power (14.11% of full load), the utilization (52.76%) and the
clock report (the SRAM advance and the clock spread of release 1.3).

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe_blind.toml --release``, run afterwards in the same checkout
on the ECO's database with its own output folder, also ended in SIGNOFF PASS: 32 checks
passed (``record`` among them, against the ``runs/signoff.csv`` of the release run),
and levels and faults were not applicable. ``make handoff`` built release 1.4's views
from the ECO's database, and all 47 read-back checks passed, among them the four that
compare its abstract with release 1.3's. CI passed on a clean clone of the release
commit with an empty HOME (11 of 11 steps).

After the release, the forced-blind core-reset case of the bench was strengthened
(bef97c6), because a hand mutant of the new logic (``core_blind`` not loaded on a
reload) passed the release's case. The changed bench passes on release 1.4's database,
and the database is unchanged.

Open in 1.4
~~~~~~~~~~~

* The clock spread at the registers is 1.289 ns slow against run 8's 0.39 ns
  (``signoff/pending``), as in 1.3.
* Register hold at the fast corner passes by 6 ps, and the slew at lane 2's
  ``B_DIN[5]`` by 22 ps (README, known weaknesses).

Release 1.3
-----------

Release 1.3 of ``dfe`` is commit 9aede00. Its ``make signoff``, run from a clean
checkout of that commit (run 26 in the run records), passed all six steps: the
``signoff`` command ended in SIGNOFF PASS, and the project's own checks passed, the
clock report among them. Its figures are recorded in ``runs/signoff.csv``.
The hand-off views were built by ``make handoff`` from the same final database, and all
43 read-back checks passed.

Changes from 1.2
~~~~~~~~~~~~~~~~

The RTL, the constraints, the bench and the sign-off configuration are those of 1.2.
Before the clock tree is built, a clock gate whose registers stand in more than one of
the channels between the SRAM columns is cloned: the channel with most of its registers
keeps the gate, and each other channel's registers take a copy of it on the same clock,
enable and test enable (specification, Clocking). In run 26 lane 2's and lane 1's
pipeline gates were cloned for 9 and 7 registers. The clock spread at the registers went
from 1.657 to 1.289 ns slow and from 0.867 to 0.559 ns fast, and the port skew from
0.486 to 0.369 ns in ``func`` and from 1.09 to 0.70 ns in ``shift``. The balancing chains
hold 113 more buffers, the stalled power rose from 13.73% to 14.10% and the utilization
from 52.58% to 52.74%.

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command (version 1.6d) passed every check against the locked limits:
worst setup +0.421 ns, worst hold +0.004 ns (``core_mu_ffe[3]`` to ``core_mu_ffe[2]``,
fast corner, both modes; output hold +0.103 ns), recovery and removal, clock slew
(53 ps), fanout and port skew (0.369 ns in ``func``, 0.698 ns in ``shift``), electrical
limits, crossings, equivalence with the cloned gates in the netlist, the bench,
coverage, mutants and gate-level runs, placement, routing,
antennas, the power grid, static IR drop (0.213% on VDD, 0.122% on VSS), DRC and LVS.

The same ``make signoff`` ran the project's own checks on the same database: scan
shift through all eight chains, the four-state runs on the RTL and the final netlist,
the stalled power (14.10% of full load), the utilization (52.74%) and the clock report
(SRAM advance 0.982/0.978/1.093 ns slow and 0.370/0.421/0.434 ns fast for lanes 0, 1
and 2) pass.

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe.toml --release``, run afterwards in the same checkout on the
same database with its own output folder, also ended in SIGNOFF PASS: 31 checks passed
(``record`` among them, against the ``runs/signoff.csv`` of the release run), and
frozen, levels and faults were not applicable.

Open in 1.3
~~~~~~~~~~~

* The clock spread at the registers is 1.289 ns slow against run 8's 0.39 ns
  (``signoff/pending``); no check of the specification's fails on it.
* Register hold at the fast corner passes by 4 ps (README, known weaknesses).

Release 1.2
-----------

Release 1.2 of ``dfe`` is commit a73009b. Its ``make signoff``, run from a clean
checkout of that commit (run 25 in the run records), passed all six steps: the
``signoff`` command ended in SIGNOFF PASS, and the project's own checks passed, the
clock report among them. Its figures are recorded in ``runs/signoff.csv``. The hand-off
views were built by ``make handoff`` from the same final database, and all 43 read-back
checks passed.

Changes from 1.1
~~~~~~~~~~~~~~~~

The RTL, the constraints, the bench and the sign-off configuration are those of 1.1,
and so is the flow up to the detailed route. Before the ECO stage, the SRAM clock taps
are now set again on the routed database from its extracted parasitics, in up to three
rounds that are each routed incrementally and extracted (specification, Clocking). A
lane's tap buffer can take its input from another net of the ungated tree, or take one
to three buffers in front of it. In run 25 the first round moved lane 1's tap, the
second put two buffers in front of lane 2's tap and one in front of lane 1's, and the
third found every lane inside its windows. Lane 1's fast advance went from 0.325 ns to
0.427 ns. The ECO stage reads the last round's extraction, and the net growth check
also covers the rounds.

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command (version 1.6d) passed every check against the locked limits:
worst setup +0.448 ns, worst hold +0.003 ns (output hold at ``scan_out[6]``, fast
corner; registers +0.034 ns), recovery and removal, clock slew (54 ps), fanout and port
skew (0.486 ns in ``func``, 1.09 ns in ``shift``), electrical limits, crossings,
equivalence, the bench, coverage, mutants and gate-level runs, placement, routing,
antennas, the power grid, static IR drop (0.158% on VDD, 0.112% on VSS), DRC and LVS.

The same ``make signoff`` ran the project's own checks on the same database: scan
shift through all eight chains, the four-state runs on the RTL and the final netlist,
the stalled power (13.73% of full load), the utilization (52.58%) and the clock report
(SRAM advance 1.082/1.083/1.030 ns slow and 0.454/0.427/0.473 ns fast for lanes 0, 1
and 2) pass.

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe.toml --release``, run afterwards in the same checkout on the
same database with its own output folder, also ended in SIGNOFF PASS: 31 checks passed
(``record`` among them, against the ``runs/signoff.csv`` of the release run), and
frozen, levels and faults were not applicable.

Open in 1.2
~~~~~~~~~~~

* The clock spread at the registers is 1.657 ns slow against run 8's 0.39 ns
  (``signoff/pending``); no check of the specification's fails on it.
* Several sign-off bars pass by little (README, known weaknesses).

Release 1.1
-----------

Release 1.1 of ``dfe`` is commit 4064722. Its ``make signoff``, run from a clean
checkout of that commit (run 20 in the run records), ended in SIGNOFF PASS, and its
figures are recorded in ``runs/signoff.csv``. The hand-off views were built by
``make handoff`` from the same final database, and all 43 read-back checks passed.

Changes from 1.0
~~~~~~~~~~~~~~~~

The RTL, the constraints, the bench and the sign-off configuration are those of 1.0.
The flow changed in three places:

* Every clock tree buffer moves to the mean of its loads' positions and its driver's
  after the leaves are placed and again after the clock gates move (specification,
  Clocking). In 1.0 a level of the tree could stay hundreds of microns from the
  leaves it drove, and a group of lane 0 registers was clocked 1.18 ns after the mean.
* Repair after placement and after global routing buffers wires from 600 um instead
  of 400 um, which brings the utilization from 53.39% to 52.58% of the L-shaped core.
* The ECO stage mends slew, capacitance and fanout left after routing (in run 20, one
  SRAM data input over its slew limit on the extracted routed database got a buffer
  beside it).

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command (version 1.6d) passed every check against the locked limits:
worst setup +0.448 ns, worst hold +0.002 ns (output hold at ``scan_out[6]``, fast
corner; registers +0.032 ns), recovery and removal, clock slew (54 ps), fanout and port
skew (0.489 ns in ``func``, 1.09 ns in ``shift``), electrical limits, crossings,
equivalence, the bench, coverage, mutants and gate-level runs, placement, routing,
antennas, the power grid, static IR drop (0.158% on VDD, 0.162% on VSS), DRC and LVS.

The same ``make signoff`` ran the project's own checks on the same database: scan
shift through all eight chains, the four-state runs on the RTL and the final netlist,
the stalled power (13.75% of full load) and the utilization (52.58%) pass.

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe.toml --release``, run afterwards in the same checkout on the
same database with its own output folder, also ended in SIGNOFF PASS: 31 checks passed
(``record`` among them, against the ``runs/signoff.csv`` of the release run), and
frozen, levels and faults were not applicable.

Open in 1.1
~~~~~~~~~~~

* The clock report fails: lane 1's SRAM clock advance is 0.325 ns at the fast corner,
  25 ps under its 0.35 to 0.65 ns window, and the clock spread at the registers is
  1.659 ns slow against 0.39 ns. Hold at every SRAM input passes on the same database
  (+0.043 ns fast, +0.164 ns slow).
* Several sign-off bars pass by little (README, known weaknesses).

Release 1.0
-----------

Release 1.0 of ``dfe`` is commit f60463c. Its ``make signoff``, run from a clean
checkout of that commit (run 17 in the run records), ended in SIGNOFF PASS, and its
figures are recorded in ``runs/signoff.csv``. The hand-off views were built by
``make handoff`` from the same final database.

Contents
~~~~~~~~

* The RTL with three lanes (``LANES`` = 3, six two-port 256 x 32 SRAMs), its
  self-checking testbench with twelve runs, the four-state and scan-shift benches, the
  bit-exact Python model and the generated test vectors.
* The constraints of ``func`` and ``shift`` and the flow that builds the database
  from them: synthesis, scan, floorplan on the frozen L-shaped outline, power grid,
  placement, clock tree, global and detailed routing, the ECO stage, fill and GDS.
* The sign-off configuration with the locked limits, and the project's own checks:
  scan shift, four-state runs, stalled power, utilization, clock report and the
  floorplan check.
* The specification, interface description, integration notes and the design review
  table, in which every row is closed.

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command (version 1.6d) judged the block against the locked limits of
the specification: every check passed, among them setup and hold in both modes at the
slow, typical and fast corners on extracted parasitics with OCV (worst setup +0.368 ns,
worst hold +0.025 ns), recovery and removal, clock slew, fanout and port skew,
electrical limits, crossings, equivalence, the bench, coverage, mutants and gate-level
runs, placement, routing, antennas, the power grid and static IR drop (0.155% on VDD,
0.134% on VSS), DRC with the kit's KLayout deck and LVS. The SRAMs are the kit's and
were checked at their edges only.

The same ``make signoff`` ran the project's own checks on the same database: scan
shift through all eight chains, the four-state runs on the RTL and the final netlist,
and the stalled power (13.91% of full load) pass.

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe.toml --release``, run afterwards in the same checkout on the
same database with its own output folder, also ended in SIGNOFF PASS: 31 checks passed
(``record`` among them, against the ``runs/signoff.csv`` of the release run), and
frozen, levels and faults were not applicable. The pending rows of the project's own
checks (utilization and the clock report) are not sign-off checks and did not enter
its verdict.

Open in 1.0
~~~~~~~~~~~

* Utilization is 53.39% of the L-shaped core against 52% within one point.
* The clock report fails: lane 0's SRAM clock advance is 1.177 ns at the slow corner,
  0.027 ns outside its 0.85 to 1.15 ns window, and the clock spread at the registers
  is 1.574 ns slow against 0.39 ns. Sign-off's clock, setup and hold checks pass on the
  same database.
* Sign-off's port skew in ``shift`` at the slow corner has 0.079 ns left to its 1.2 ns
  bar.

Each open item is listed in ``signoff/pending`` and in the README with its figure and
cause.
