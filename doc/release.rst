Releases
========

Release 2.3
-----------

Release 2.3 of ``dfe`` is commit cfe8bfa. It is release 2.2.1's design, bench and
constraints laid out again from global routing with an antenna diode beside every SRAM
input that a cell drives and every cell input that an SRAM drives. Its design, constraint
and flow files are those of 96c2392, and its checks' scripts those of 32ea9e0.
Sign-off's command passes on it, but the release is not signed off, because the clock
report still fails on lane 1's SRAM advance, now at the slow corner
(``signoff/pending``, ``sram_advance``).

What changed against release 2.2.1:

* The GDS of release 2.2.1 breaks the kit's antenna rule at two SRAM address inputs,
  with cumulative metal ratios of 229.1 (lane 0's ``im`` SRAM) and 225.8 (lane 1's
  ``re`` SRAM) against 200, and three more nets stand at 204.0 to 217.2 (run 41, a
  clean rebuild of that layout). Sign-off's antenna check reads the SRAM abstract, which
  leaves out the macro's own metal and gates, and passes them (specification,
  Antennas).
* The global-route stage places an ``sg13g2_antennanp`` within 40 um of every SRAM input
  that a logic or clock cell drives and of every cell input that an SRAM output drives,
  LOCKED on the nearest free sites in its row's orientation, and the ECO stage gives one
  to any such pin that a new cell leaves without one (``flow/sram_diodes.tcl``).
* ``make antenna-strict`` runs the kit's antenna deck on the GDS, copied at run time so
  that a driver or diode counts only from the metal that joins it; a net above 220
  fails, one from 200 to 220 is listed as standing. ``make sram-diodes`` checks on the
  database that every such pin has its diode. Both are steps of ``make signoff``; their
  failing cases are ``antenna-strict-fails`` (in ``make ci``) and ``sram-diodes-fails``.

Run 43 (96c2392, ``runs/r41_sram_antennas.rst``) laid the block out from global routing
on run 41's placement and tree (90e0367, whose stage inputs up to the tree equal
96c2392's). Run 44, ``make -k -j2 signoff THREADS=8`` in a clean clone of 0e72ef4 on a
copy of run 43's build folder (``runs/r44_release_2_3.rst``), ran no stage and gave:

* SIGNOFF PASS, 29 checks (bench 16 of 16, gate-level 24 of 24, coverage and mutants
  passing); ``signoff: 10 passed, 1 failed``, the clock report failing on lane 1's SRAM
  advance at the slow corner (1.107 to 1.110 ns, 40 to 43 ps inside 0.85 to 1.15 ns,
  against the guard of 50 ps; fast 0.411 to 0.413 ns).
* The strict antenna check: no net over 200. Every one of the 252 SRAM inputs that cells
  drive and the 180 cell inputs that SRAMs drive has its diode.
* ``signoff run signoff/dfe.toml --release`` on that database from a checkout beside the
  main one, with its own ``--out``, at b4d7ac3 and again at cfe8bfa, the release commit:
  SIGNOFF PASS, 31 checks, ``lock`` and ``record`` among them, both times. The command
  does not run the project's own steps.
* ``make handoff``: 50 of 50 read-back checks; the abstract equals release 1.4.1's in
  outline, 152 pins and 12 obstructions, so the top's abstract does not change.
* ``make correlation``: PASS at both corners, every tap point within 0.019 ns and the
  mean within 0.018 ns of the extraction (-0.014 ns slow, -0.018 ns fast).
* ``handoff-fails``, ``handoff-lef-fails``, ``correlation-fails``, ``spare-report-fails``,
  ``decap-report-fails``, ``clock-report-fails``, ``clock-report-width-fails``,
  ``scan-shift-fails``, ``utilization-fails``, ``stalled-power-fails``,
  ``sram-diodes-fails`` and ``net-growth-fails`` each failed on its bad input as
  required, on run 43's database.
* CI (``bash .ci/run``) with an empty HOME on clean clones of b4d7ac3 and of cfe8bfa:
  10 of 10 steps in about 17 and 19 minutes, the strict check's failing case among
  them.
* Run 45, ``make -k -j2 signoff THREADS=8`` in a clean clone of 0e72ef4 with an empty
  build folder, built every stage in 2 hours 24 minutes. Its synthesized netlist, final
  database, netlist and DEF are byte-equal to run 43's, and so are its GDS and
  parasitics once their date stamps are cleared. Its sign-off gave SIGNOFF PASS, 29
  checks, and ``signoff: 10 passed, 1 failed`` (the clock report), with run 44's
  figures and record.

Figures of run 43 against run 39 (release 2.2.1's layout): clock spread 0.343 / 0.209 ns
against 0.387 / 0.227 ns, least SRAM advance room 40 ps (lane 1 slow) against 40 ps
(lane 1 fast), ``clock_power_mw`` 11.60 mW against 11.59 mW, stalled power 13.03%
(8.612 mW) against 13.03% (8.604 mW), utilization 52.73% against 52.65%, setup +0.600
ns against +0.452 ns, hold +0.032 ns against +0.022 ns, 203 hold buffers against 207,
IR drop 0.145% on both, 854 spares in 61 clusters on both, decap 48,788 cells, 1.614
nF, against 48,894 cells, 1.618 nF. The synthesized netlist is
release 2.2.1's (42,748 cells, SHA-256 e68ca6b95ca6...). The netlist, parasitics and
timing models are new, since the diodes and the routes changed.

Release 2.2.1
-------------

Release 2.2.1 of ``dfe`` is commit 72253dc. It is release 2.2's design and layout (run 39) with the SRAM
model wrapper's clock-edge check mended. Its design, constraint and flow files are those
of 791cbcd, and its bench and wrapper those of 5a0b3c9. Sign-off's command passes on it,
but the release is not signed off, because the clock report still fails on lane 1's SRAM
advance (``signoff/pending``, ``sram_advance``).

What changed against release 2.2:

* The wrapper judges a falling clock edge whose time step also changes a port's inputs
  one picosecond later, once the step has settled, and fails only if the port's ``MEN``
  is then high. The core reset clears the enables, so a reset at any phase passes under
  any testbench, and the bench no longer reports the fall of ``rst_n`` to the wrapper.
  Release 2.2's wrapper passed such a reset only when the testbench reported its time,
  which only the project's bench did (integration notes, Simulation).
* ``make macro-edge`` runs the check alone on eight cases, and ``make macro-edge-fails``
  shows them failing on two broken copies of the wrapper; both are in ``make ci``.

Run 40, ``make -k -j2 signoff THREADS=8`` in a clean clone of 5a0b3c9 on a copy of run
39's build folder (``runs/r40_model_wrapper.rst``), ran no stage and gave:

* SIGNOFF PASS, 29 checks (bench 16 of 16, gate-level 24 of 24, coverage and mutants
  passing); ``signoff: 8 passed, 1 failed``, the clock report failing as in run 39.
  Every figure equals run 39's, and so does ``runs/signoff.csv``.
* ``signoff run signoff/dfe.toml --release`` on that database from the main checkout with
  its own ``--out``, at 5a0b3c9: SIGNOFF PASS, 31 checks, ``lock`` and ``record``
  among them.
* CI (``bash .ci/run``) with an empty HOME on a clean clone of 5a0b3c9: 9 of 9 steps in
  about 9 minutes.

The hand-off views, the correlation and the layout checks' failing cases were not run
again, since the database is run 39's.

Release 2.2
-----------

Release 2.2 of ``dfe`` is commit 676de9a. It mends the reset sequence of the
register file and the SRAM model's clock-edge check, and it is laid out again from
synthesis. Sign-off's command passes on it, but the release is not signed off, because
the clock report fails on lane 1's SRAM advance (``signoff/pending``, ``sram_advance``).
Its design and flow files are those of 791cbcd, and its bench is that of c9a7391.

What changed against release 2.1:

* The core runs on the register reset values while the configuration side is in reset
  (791cbcd). ``core_settings_loaded`` rises at the first slot boundary that reloads the
  held values or finds ``cfg_run_sync`` low, and the reload that follows stands for the
  load after the configuration reset (specification, Core reset). Release 2.1 waited
  for the reload before the first slot, so with ``cfg_rst_n`` released 100 to 240 ns
  after ``rst_n`` and a 17 Msym/s source it dropped 2 to 5 samples, and with
  ``cfg_rst_n`` held longer every sample after the eighth.
* The wrapper of the SRAM macro's model passes the input changes in the time step in
  which ``rst_n`` falls, which the bench reports to it, so a core reset that falls with
  a falling ``clk`` edge no longer stops the project's bench.
* The bench has a ``power_up`` run (after ``cfg_reset`` in one simulation): power-up with
  ``cfg_rst_n`` released from 200 ns before ``rst_n`` to 5 us after it, with a line-rate
  source from the fourth edge, core resets inside a held configuration reset, and the
  acknowledge after overlapping resets swept over 528 releases in each order. The
  ``core_reset`` run's case of a core reset released inside a held configuration reset
  now expects the stream to run. A ``core_reset`` case asserts ``rst_n`` at falling
  ``clk`` edges while the lanes write.
* The interface description, the specification and the integration notes give the
  repaired sequence, symbol 0 at the 43rd edge, the FIFO's burst figure, and the reset
  and clock cases that they had left open.

Run 39, ``make -k -j2 signoff THREADS=8`` in a clean clone of 791cbcd with an empty build
folder (``runs/r39_power_up_reset.rst``), built every stage; its sign-off failed only on
the bench's two checks of the old behaviour. ``make signoff`` of c9a7391 on run 39's
folder ran no stage and gave:

* SIGNOFF PASS, 29 checks; ``signoff: 8 passed, 1 failed``, the clock report failing on
  lane 1's SRAM advance at the fast corner (0.390 ns, 40 ps inside 0.35 to 0.65 ns,
  against the guard of 50 ps).
* ``signoff run signoff/dfe.toml --release`` on that database from the main checkout with
  its own ``--out``, at b567b64: SIGNOFF PASS, 31 checks, ``lock`` and ``record`` among
  them. The command does not run the project's own steps.
* CI (``bash .ci/run``) with an empty HOME on a clean clone of 676de9a: 8 of 8 steps in
  about 8 minutes.
* ``make handoff``: 50 of 50 read-back checks, the spare list among the views; the
  abstract equals release 1.4.1's, and so release 2.1's, in outline, 152 pins and 12
  obstructions.
* ``make correlation``: PASS at both corners, every tap point within 0.026 ns and the
  mean within 0.021 ns of the extraction.
* ``spare-report-fails``, ``decap-report-fails``, ``clock-report-fails``,
  ``clock-report-width-fails``, ``scan-shift-fails``, ``handoff-fails`` and
  ``correlation-fails`` each failed on its bad input as required, on run 39's database.

Figures of run 39 against run 38: clock spread 0.387 / 0.227 ns against 0.335 / 0.163
ns, least SRAM advance room 40 ps (lane 1 fast) against 52 ps, ``clock_power_mw`` 11.59
mW against 11.60 mW, stalled power 13.03% (8.604 mW) and 13.66% (8.864 mW) at the tree
stage against 13.00% and 13.55%, utilization 52.65% against 52.56%, setup +0.452 ns
against +0.695 ns, hold +0.022 ns against +0.030 ns, 207 hold buffers against 171, IR
drop 0.145% against 0.134%, 854 spares in 61 clusters against 868 in 62, decap 1.618 nF
against 1.619 nF. The synthesized netlist has 42,748 cells (SHA-256 e68ca6b95ca6...),
167 more than release 2.1's.

Release 2.1
-----------

Release 2.1 of ``dfe`` is commit 0229dad. It is release 2.0's netlist implemented
again from placement with spare cells, decap and the clock flow's five known faults
closed. Its flow and design files are those of 0df7fd6; the commits after that change
``signoff/pending``, ``runs/signoff.csv`` and documents only.

What changed against release 2.0:

* Spare cells: 62 clusters of 14 cells on a staggered lattice over every standard-cell
  region, placed after scan stitching, every input on a tie cell of its own cluster, and
  a clock leaf with room or an own leaf buffer for each cluster on ``core_clk`` and, in
  the register file's arm, on ``cfg_clk`` (specification, Spare cells). The spare list
  is a hand-off view, and the scan-shift and unclocked-register checks leave out exactly
  the listed spare flops.
* Decap: inserted before detailed routing and LOCKED, capped at half the free sites, and
  removed later only where a new or wider cell or a diode needs the sites
  (specification, Decoupling).
* The clock flow: the trim's fit check reads every row segment of a height; the SRAM
  guard is 50 ps; the ECO stage gives the top level its rule back and draws it again;
  the clock report counts top-level wire at the default width; the global-route clock
  estimate is calibrated, with the top-level rule's nets estimated alone
  (specification, Parasitics); ``make correlation`` runs on stage hashes.
* The trim places a window of 0.35 ns over the registers' arrivals and moves only the
  branches outside it, by swaps or by one new balancing cell (322f1bf,
  ``runs/r35_trim_window.rst``), where the median trim had left run 34 at 0.427 ns.
* The trim and ECO stages give a pin that breaks an antenna rule after their route a
  diode and route its net again (0df7fd6, ``runs/r36_trim_new_cell_antenna.rst``).

Run 38, ``make -k -j2 signoff THREADS=8`` in a clean clone of 0df7fd6 with an empty build
folder (``runs/r38_release_2_1.rst``), stopped after 1 hour 43 minutes in its sign-off
command, whose antenna check failed on the stale row of ``signoff/pending`` alone. ``make signoff``
of 2650905, which removes the row, on run 38's folder ran no stage and gave:

* SIGNOFF PASS, 29 checks (``lock`` not applicable in a clone outside the workplace's
  locked copy); ``signoff: 9 passed, 0 failed`` for the command, scan shift, four-state,
  stalled power on the final database and at the tree stage, utilization, the clock
  report, the decap report and the spare report.
* ``signoff run signoff/dfe.toml --release`` on that database from the main checkout with
  its own ``--out``, at b09ee9e and again at 0229dad: SIGNOFF PASS, 31 checks, ``lock`` and
  ``record`` among them.
* CI (``bash .ci/run``) with an empty HOME on a clean clone of 0229dad: 8 of 8 steps in
  about 7 minutes.
* ``make handoff``: 50 of 50 read-back checks, the spare list among the views; the
  abstract equals release 1.4.1's, and so release 2.0's, in outline, 152 pins and 12
  obstructions.
* ``make correlation``: PASS at both corners, every tap point within 0.018 ns and the
  mean within 0.012 ns of the extraction.

Figures of run 38 against run 31: clock spread 0.335 / 0.163 ns against 0.385 / 0.163
ns, SRAM advance room 52 ps (lane 2 slow) against 31 ps, ``clock_power_mw`` 11.60 mW
against 11.54 mW, stalled power 13.00% (8.509 mW) and 13.55% (8.781 mW) at the tree stage
against 13.01% and 13.55%, utilization 52.56% against 51.80%, setup +0.695 ns against
+0.730 ns, hold +0.030 ns against +0.020 ns, mean register latency 3.306 / 1.363 ns
against 3.179 / 1.310 ns, 171 hold buffers against 180, worst SRAM input slew 0.581 ns
against 0.564 ns, 443 balancing cells against 431, IR drop 0.134% against 0.091%. No
top-level wire is drawn at the default width. The synthesized netlist is release 2.0's
(42,581 cells, SHA-256 8306097606f2...).

Runs 33, 34, 36 and 37 were earlier clean runs of release 2.1's flow, and run 35 a trial
(``runs/runs.rst``). On run 38's database each check failed on its bad input as
required: ``spare-report-fails``, ``decap-report-fails``, ``clock-report-fails``,
``clock-report-width-fails``, ``scan-shift-fails`` (the spare flop left off the list
among its cases), ``handoff-fails`` (the unclocked-register case among them) and
``correlation-fails``.

Rows 28 to 36 of ``doc/design_review.rst`` (the review of release 2.1's plan) are closed
by runs 34 to 38, each with the figure that shows it, except row 28, which stays open in
part until a metal-only change on release 2.1's base runs its frozen check.

Release 2.0
-----------

Release 2.0 of ``dfe`` is commit 66487a9. It is release 1.4.1's function built again
from synthesis with a ``core_clk`` distribution designed by region of the floorplan
(specification, Clocking). Its flow files are those of 607d2c3; the commits after it change documents
and ``runs/signoff.csv`` only.

What changed against release 1.4.1:

* The sources fold release 1.4's ECO in (60ed13b): ``rtl/``, the model, the bench and
  its cases are the patched copy that runs 27 and 28 signed off, and
  ``model/gen_cases.py --check`` finds all 69 case files equal. The ECO's patches and
  scripts, ``signoff/dfe_blind.toml`` and their make and CI steps have left the main
  line, and ``u_regfile.held_blind`` joins the held values among the crossings of
  ``signoff/dfe.toml``. There is one sign-off configuration and one build folder.
* The clock distribution: regions that no SRAM column splits, gates cloned by region
  and placed at their registers, tap points with one fan-out level, a top level of
  ``sg13g2_buf_16`` at computed points on Metal4 and Metal5 at double width and
  spacing, balancing chains below every gate and below each group of ungated
  registers (groups of at most 200 um), each lane's SRAM clock through two trim cells
  and a buffer, balancing on placement estimates and again on global-route parasitics,
  and trim rounds on the extracted routed database (3aa5df4, 9ef7b2d, 982bf80,
  607d2c3; ``runs/r29_region_tree.rst``).
* Flow changes found by runs 29 and 30: a change of master drops its nets' parasitics
  until they are estimated again (the SRAM clock choice had read the advance 0.10 to
  0.32 ns too high); the top level's nets release their non-default rule before every
  incremental route (an incremental detailed route after an earlier one tore a
  top-level net open at its driver, DRT-0206); the trim aims at the register-weighted
  median branch, with each candidate swap timed on estimated changes added to the
  extracted figure.
* The hand-off compares the LEF abstract with a committed digest of release 1.4.1's
  (``flow/reference/dfe_release_1.4.1_abstract.txt``); sign-off has a goal on
  ``clock_power_mw`` of 15.88 mW, 15% below release 1.4.1's 18.68 mW.

Run 31, ``make -k -j2 signoff THREADS=8`` in a clean clone of 607d2c3 with an empty
build folder (``runs/r31_release_2_0.rst``), 1 hour 39 minutes:

* SIGNOFF PASS, 29 checks (``lock`` not applicable in a clone outside the workplace's
  locked copy); ``signoff: 7 passed, 0 failed`` for the command, scan shift, four-state,
  stalled power on the final database and at the tree stage, utilization and the clock
  report.
* Setup +0.730 ns, hold +0.020 ns, clock power 11.54 mW, total power 104.65 mW, port
  skew 0.200 ns, clock slew 89.7 ps, IR drop 0.091%, 0 DRC violations.
* Clock spread 0.385 ns slow and 0.163 ns fast; SRAM advance 0.979/0.976/1.032 ns slow
  and 0.383/0.381/0.402 ns fast; stalled power 13.01% (8.473 mW), 13.55% (8.766 mW) at
  the tree stage; utilization 51.80%.
* ``make handoff``: 47 of 47 read-back checks, the abstract equal to release 1.4.1's in
  outline, 152 pins and 12 obstructions.
* CI (``bash .ci/run``) passed with an empty HOME on clean clones of 607d2c3 (8 of 8
  steps in about six minutes) and of aef479d (8 of 8, about nine minutes).

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe.toml --release`` from the main checkout on run 31's database,
with its own output folder, at 6d58a53, the commit that records run 31's figures: SIGNOFF PASS,
31 checks passed (``lock`` and ``record`` among them, ``record`` against run 31's
``runs/signoff.csv``); frozen, levels and faults were not applicable.

Open in 2.0
~~~~~~~~~~~

Found after run 31 and not changed in release 2.0, so that the release's flow files
stay those that run 31 ran. Release 2.1 closes each of them:

* The trim stage's in-place check (``fit_shift`` in ``flow/clock_regions.tcl``) keeps
  one row span for each height, the last one read, while the L-shaped core and the
  SRAMs split most heights into several rows. So a master wider than the cell it
  replaces was refused on most rows: in run 31, lane 1's SRAM clock could not take a
  wider trim or buffer and kept 30 ps of predicted room (31 ps on the final
  database), and branches that needed a wider delay cell kept their error. A probe on
  run 31's routed database showed it (the buffer's row at y = 362.88 um read as the
  span 1,970.88 to 2,090.40 um).
* The global-route estimate reads the mean clock latency about 0.48 ns above the
  extraction and the tap points about 0.33 ns above it, since it does not know the top
  level's double-width wires. The balancing at global route is therefore coarse, and
  the trim rounds on the extraction set the branches. The estimate's clock factors
  were not calibrated again for this tree.
* ``make correlation``'s row for the placed database times the unbuffered clock net and
  says nothing about the tree, and run 31's correlation figures were taken by hand on
  run 30's databases.
* The SRAM advance is met with 31 ps (lane 1) and 33 ps (lane 0) of room at the fast
  corner's lower edge.
* A piece of a top-level net that the trim or ECO stage's router redraws takes the
  default width and spacing, since the rule is released before those routes.
* Worse, a net without its rule is written to the DEF without it, and the GDS is
  streamed from the DEF, so release 2.0's GDS draws every top-level wire at the default
  width (0.20 um for the Metal4 trunk of ``clock_top_net_1``), while the extraction
  from the database read the rule's 0.40 um, and the signed-off timing with it. Found
  by run 32 (``runs/r32_top_level_rule.rst``), after the release.

Design review
~~~~~~~~~~~~~

Rows 24 to 27 of ``doc/design_review.rst`` (the clock distribution of release 2.0) are
closed by run 31, each with the figure that shows it.

Release 1.4.1
-------------

Release 1.4.1 of ``dfe`` is commit d77e55d. Its RTL, constraints, flow scripts and ECO
script are those of release 1.4 (647fd24), so its databases are release 1.4's. It adds
tests and three outcomes that the interface now states, and it is the first release
whose ``make signoff`` ran from an empty build folder for both databases.

Changes from 1.4
~~~~~~~~~~~~~~~~

* The SRAM macros simulate under the bench's wrapper of the kit's functional model
  (``tb/models``), named as the macro's model in both sign-off configurations and used
  by the stalled-power harness. The wrapper fails on an input change in the time step
  of a falling macro clock, and it logs every access for the bench, which checks the
  log against the specification's lane initialization after every core reset.
* New bench cases: a STATUS read in decision-directed mode raced against a core reset,
  a core reset released while the configuration reset is held, a core reset falling in
  each cycle of the initialization, a configuration reset under ``test_mode``, a
  threshold written between two symbols whose powers straddle the new bound (case
  ``threshold_drop``), a sample at the edge at which a pair leaves a full FIFO (case
  ``full_fifo``), and ``reg_rdata`` through every configuration reset.
* The interface now states the outcome of the last two, and that ``test_mode`` takes
  two cycles off the acknowledge figures counted from the rise of ``cfg_rst_n``.
* The ECO's model and bench patches carry the same tests.

Signed off and measured against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j2 signoff THREADS=6`` in a clean clone of 5f7b8a1 with an empty build
folder (run 28, ``runs/r28_clean_rebuild.rst``) rebuilt every stage of release 1.3's
database and the ECO on it. Every stage's output equals run 26's and run 27's, and the
run gave SIGNOFF PASS on ``dfe`` (30 checks) and on ``dfe_blind`` (31 checks), with all
six steps passing on both databases. ``runs/signoff.csv`` came out unchanged, so every
recorded figure is release 1.4's.

The bench changed after run 28 had started. ``make -k -j2 signoff THREADS=6`` then ran
again in a clean clone of d304168, whose tests, models and sign-off configurations are
release 1.4.1's, on run 28's build folder. No stage ran again. Both ``signoff`` runs gave
SIGNOFF PASS (30 and 31 checks, the bench, coverage, mutants, gate-level runs and power
with the new tests among them), all six steps passed on both databases with run 28's
figures, and ``runs/signoff.csv`` came out unchanged. Those runs wrote their reports
into the folders of run 28's, so run 28's own reports survive only in its log. The
default mutant draw gives 30 of 30 and 20 of 20 on both sources, and coverage stays at
100% of lines and branches. CI passed with an empty HOME on a clean clone of d304168
(11 of 11 steps in 10 minutes 19 seconds).

Release bars
~~~~~~~~~~~~

``signoff run signoff/dfe_blind.toml --release`` in a clean clone of d77e55d, on run 28's
databases with its own output folder, ended in SIGNOFF PASS with 32 checks (``record``
among them, against ``runs/signoff.csv``), and ``signoff run signoff/dfe.toml --release``
beside it in SIGNOFF PASS with 31. Levels and faults were not applicable to either, and
frozen not to release 1.3's. The hand-off views were not built again, because the
databases are release 1.4's.

Building release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~

The main line no longer holds the ECO, so release 1.4.1 is built from its own commit.
Its Makefile writes release 1.3's database to ``build/dfe``, as the main line does, and
the ECO's to ``build/dfe_blind``. To avoid overwriting the main line's results, it is
built in a clone of its own with an empty build folder, as run 28 was::

   git clone . ../dfe-1.4.1
   cd ../dfe-1.4.1
   git checkout d77e55d
   make -k -j2 signoff THREADS=6
   make handoff

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command at d77e55d
     - Does
   * - ``bash .ci/run``
     - the CI test of the release, with the bench, coverage and mutants on release
       1.3's sources and on the ECO's patched copy
   * - ``make -k -j2 signoff THREADS=6``
     - release 1.3's database, the ECO of release 1.4 on it, and the ``signoff``
       command and the project's own checks on both databases, the two halves side by
       side
   * - ``make blind-eco``
     - the ECO alone, on release 1.3's final database
   * - ``make handoff``
     - the hand-off views from the ECO's database, with read-back checks that compare
       its abstract with release 1.3's
   * - ``make picture-small``
     - the README's picture of the ECO's database
   * - ``signoff run signoff/dfe_blind.toml --release``, and the same with
       ``signoff/dfe.toml``
     - the release bars on each database, each with an output folder of its own
       (``--out``)

Open in 1.4.1
~~~~~~~~~~~~~

* The clock spread at the registers is 1.289 ns slow against run 8's 0.39 ns
  (``signoff/pending``), as in 1.3 and 1.4.
* Register hold at the fast corner passes by 6 ps, and the slew at lane 2's ``B_DIN[5]``
  is 0.574 ns against 0.595 ns.
* Six mutants of the draws with seeds 1 to 7 survive, each with a written argument, and
  the other known weaknesses are listed at the end of this document.

These weaknesses of release 1.4.1's flow and ECO do not apply to the current flow, whose
clock trim stage (``flow/clock_trim.tcl``) replaced the SRAM tap rounds:

* A lane whose SRAM advance is too small can only gain advance from a new tap. On run
  26 the rounds tried eight for lane 0 and each was predicted to give less, so lane 0's
  fast advance stays at 0.370 ns, 20 ps inside its window.
* The SRAM tap rounds predict a new tap poorly: on run 25 a new tap's reroute of the
  old tap net moved the lane beside it by 0.30 ns where 0.02 ns was predicted, and only
  the next round's extraction showed it. The stage stops after three rounds, so a move
  of the third round is measured first by the clock report on the final database.
* The ECO of release 1.4 put wires that the incremental route changed away from the new
  cells back to their signed-off form, where no kept change lies within 5 um of theirs
  (``flow/eco_restore.tcl`` at d77e55d). The 5 um margin is a judgement, larger than
  every spacing rule of the kit; DRC, LVS and the routing check passed with it on runs
  27 and 28.
* The ECO found ``dd``'s enable by evaluating candidate nets over the 32 values of five
  registers; a netlist in which that enable is split over several nets would stop the
  stage, and no test has shown that case.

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
The figures were recorded in ``runs/signoff.csv`` under ``dfe`` and ``dfe_blind``; the file now holds the current release's rows only.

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
  ``B_DIN[5]`` by 22 ps (Known weaknesses, at the end of this document).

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
* Register hold at the fast corner passes by 4 ps (Known weaknesses, at the end of this document).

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
* Several sign-off bars pass by little (Known weaknesses, at the end of this document).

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
* Several sign-off bars pass by little (Known weaknesses, at the end of this document).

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

Closed items
------------

The closure work up to release 1.4 closed these items, each in the run and commit named.

* Release 1.4's ``blind`` setting: specification and interface (with the restart
  sequence and its outcome against every other request), a review of the change with
  its findings and their covering cases (``doc/design_review.rst``, rows 15 to 23), the
  patches in ``eco/``, and the ECO on release 1.3's database, signed off with
  ``signoff/dfe_blind.toml`` in run 27 (647fd24). The bench's run ``blind_dd`` holds the
  forced-blind cases, and coverage and mutants on the patched copy reach release 1.3's
  figures (100%/100%, 30 of 30 and 19 of 20), in CI too.
* The specification, the bit-exact model, the full RTL with three lanes and the
  self-checking testbench, with twelve runs including the requests that meet on one
  register or setting (``races``). Coverage is 100% of lines and branches and the
  mutant check passes (100%/100%, 30 of 30 and 19 of 20 on run 26, 9aede00), both in CI.
* The outline is a locked limit, and the floorplan takes the specification's fixed
  figures.
* Sign-off: SIGNOFF PASS on run 27 (release 1.4, 647fd24, both databases), run 26
  (release 1.3, 9aede00), run 25 (release 1.2,
  a73009b), run 20 (release 1.1, 4064722) and run 17 (release 1.0, f60463c), with setup,
  hold, recovery and removal met in both modes at every corner,
  DRC, LVS, antennas, IR drop, crossings, equivalence and the gate-level runs clean.
  Run 18 rebuilt run 17's files and reproduced its figures; version 1.6d of ``signoff``
  passed it as well (with its own ``--out``; ``rebuilt`` failed there only because the
  power sources view that ``make signoff`` builds first had not been built).
* The project's own checks all pass on runs 25 (a73009b), 26 (9aede00) and 27
  (647fd24, on both databases), the clock
  report among them: the SRAM clock taps are set again on the extracted routed
  database, in rounds that are each routed and extracted, and lane 1's fast advance
  went from 0.325 ns (run 20) to 0.427 ns on run 25 (``runs/r25_sram_taps.rst``).
* Utilization: 52.76% on run 27's ECO database (647fd24) and 52.74% on run 26
  (9aede00), within its target. The 600 um wire limit
  had failed port skew in run 16, because a group of lane 0 registers sat behind a
  clock net of 0.38 pF that the tree's placement had left between levels; every tree
  buffer now moves to the mean of its loads and its driver (``runs/r18_clock_wires.rst``).
* Core reset: a two-stage synchronizer feeds one release copy for each region, with an
  assertion that the copies never differ (review row 14, closed by run 17, f60463c).
* Setup: the hub's adders and products in carry-save form and the squarer's operand
  register closed the paths that run 13 (44315c0) missed by 0.328 ns: +0.448 ns on run
  20 (4064722) (``runs/r14_carry_save.rst``, ``runs/r15_reset_ties.rst``).
* Stalled power: 14.11% of full load on run 27 (647fd24), 14.10% on run 26 (9aede00).
* ``make handoff`` builds and reads back the GDS, LEF abstract, netlists, SPEFs, SDCs and
  Liberty models: 47 of 47 checks on run 27's ECO database (647fd24), with the abstract equal
  to release 1.3's, and 43 of 43 on runs 25 (a73009b) and 26 (9aede00).

Known weaknesses
----------------

This list holds what the tests, the checks and the flow leave open for the current
release. Each item stays here until a test or a run closes it.

Layout and flow of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Lane 1's SRAM advance is 1.110 ns at the slow corner, 40 ps inside its window against
  the clock report's guard of 50 ps, so the clock report fails (``signoff/pending``,
  ``sram_advance``). In releases 2.2 and 2.2.1 the same lane missed at the fast corner,
  0.390 ns, by as much. The trim, delay and buffer masters move the slow advance 2.1 to 2.3
  times as far as the fast one, in steps of 83 ps or more, while the lane's two
  advances lie a ratio of 2.7 apart. One more cell in the path was tried on run 39's
  trim database and predicted no more than 54 ps.
* The decap is 1.614 nF against the 2.91 nF derived, capped at half the free sites, so
  the burst's droop is about 8% of VDD against the 5% that the block allows; the chip's
  supply and decap must carry the rest (specification, Decoupling).
* The frozen check of a metal-only change on release 2.1's, 2.2's or 2.3's base, which shows
  that no decap or fill is removed, has not run, since no such change has been made.
* The ECO stage's antenna mend, with the top level's rule lifted for its route, has not
  run in any run: no ECO route has left a violation since it was written. The trim
  stage's mend ran in run 38 and in a trial on run 37's database.
* The nets that a mend routes again are not on the round's list for the net growth
  check.
* The trim times each candidate's fast-corner shift from the early arrival, scaled by the
  branch's own ratio of late to early arrival, not from a fast-corner report of each pin.
* The trim's prediction of a lane's SRAM advance missed the extraction by 11 ps at the
  fast corner in run 39's first round.
* SRAM inputs on a tie cell's net get no diode of their own: the shared tie cells stand
  within a span of 30 um of their pins, and their diffusion protects the net. The
  strict antenna check flagged no such net on run 41's layout, which has no diodes at
  the SRAMs, but no check requires the tie cell to stand near its pins.
* A diode counts as beside its pin within 40 um (``make sram-diodes``); the strict
  antenna check on the GDS, not the distance, shows that the diode protects the gate.
* The strict antenna check lets a net with a cumulative metal ratio from 200 to 220
  stand, following the kit's guidance, and lists it.
* The strict antenna check has run on the layouts of runs 41, 42 and 43 only (run 43's
  is release 2.3's). The GDS of releases 2.1, 2.0 and 1.4.1 have not been checked with
  it; their SRAM edges had no diodes either.

Mutants that no test catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check's default draw and the draws with seeds 1 to 7 were run on release
1.3's sources and on the ECO's patched copy (``runs/r28_mutant_draws.rst``). Each
survivor of those draws either has a test that catches it or is listed here with the
reason why no run can show it. Each is named as the check prints it.

* Seed 7, ``u_regfile.core_settings_loaded`` stuck at 1 in ``init_done &&
  core_settings_loaded``, the input stage's ``ready`` (``rtl/dfe.sv``). On release 1.3's
  sources ``core_reset`` caught it. On release 2.2.1's sources (RTL of 791cbcd) the
  seed-7 draw, run on the release's bench (``signoff run signoff/dfe.toml --only mutants
  --seed 7``), leaves it a survivor. Since 791cbcd the flag rises at the first slot
  boundary that reloads or finds ``cfg_run_sync`` low, which in every run of the bench
  comes before the lanes' initialization ends, so ``ready`` equals ``init_done``. The
  flag stays low after ``init_done`` only when a core reset meets a stopped ``cfg_clk``
  with the configuration side out of reset: the first slot is then held until
  ``cfg_clk`` runs again (integration notes, Resets), and the mutant would run it on the
  reset values. No run has that case (Tests and checks, below), so this survivor stays
  until one is written.
* Seed 7, ``u_regfile.u_reload_grant_sync.q`` stuck at 1 (``rtl/dfe_sync.sv``). Without
  the synchronized grant the core reloads at the first slot boundary at which
  ``cfg_run`` has been synchronized and no take request is pending, without waiting for
  the register file to see ``reload_req``. The reload still comes before the first run
  slot, because the lanes' initialization ends later, and it brings the same held
  values into the core, because a write that changes them meanwhile is also taken by
  the take that follows. What moves is the slot of the reload within the initialization
  and, after a core reset shorter than about three ``cfg_clk`` cycles, the acknowledge
  of a core access raised around it, which can come earlier. The interface bounds that
  acknowledge only from above. The grant keeps the held values still while the core
  samples them, which matters only for a crossing that goes metastable, and no
  zero-delay run has one. A test would have to fix an acknowledge latency that the
  interface leaves open.
* Seed 1, ``u_regfile.take_ack`` never reset (``rtl/dfe_regfile.sv``). ``take_ack`` is
  high only from a take until the synchronized take request falls. A core reset clears
  that synchronizer, so without its own reset ``take_ack`` falls at the first ``clk``
  edge in the reset, at most one cycle later than with it. The register file can then
  see the acknowledge of an access that the core took before the reset. The interface
  allows that acknowledge up to the third ``cfg_clk`` edge after ``rst_n`` falls, the
  read returns the snapshot from before the reset and a write stands in the held value,
  as happens without the mutant when the acknowledge has already crossed. Only a test
  that requires such an acknowledge to be lost could catch it, and the interface leaves
  that open.
* Seed 1, ``start_access`` stuck at 1 as the condition of the ``held_overflow_clear``
  update (``rtl/dfe_regfile.sv``). The flag then follows ``reg_we``, ``reg_addr`` and
  ``reg_wdata[1]`` in every ``cfg_clk`` cycle. The core reads it only at a take. A take
  for the port comes while the same request is held, and the interface requires the
  request's inputs to be held until ``reg_ack``, so it sees the value of the start. The
  other take, the load of the reset values after a configuration reset, can meet a held
  STATUS write that clears the overflow flag. The mutant then clears the flag at the
  load too, and the write's own take clears it again at a later boundary, with no read
  possible in between because the port serves one request at a time. Only a request
  whose inputs change before ``reg_ack``, which the interface forbids, would show it.
* Seed 2, ``u_feedback.history`` never reset (``rtl/dfe_feedback.sv``). In the netlist
  that the check mutates, this lifts the reset of one register only, the two-bit QAM
  order of ``history[5]``; both decision parts of every entry keep their reset. After a
  core reset that entry holds an old order beside two zero decision parts, and the three
  move together through ``history[6]`` to ``history[9]`` and out within five run slots.
  Every reader uses an entry's order only with that entry's own decision parts. The
  presum shift ``3 - qam`` scales the tap pair that the Booth digits of the same entry
  multiply (``shift_check`` asserts the pairing), zero decisions give all-zero digits,
  and the product is then zero whatever the presum. The update regressor
  ``odd <<< (7 - qam)`` is zero too. No coefficient, error, power or mode changes. A
  full loss of the history's reset would show: in a model experiment ``race_blind`` and
  ``race_step`` differ from symbol 4 on.
* Seed 3, bit 2 of ``-value`` stuck at 1 in ``u_quantizer.u_axis_im.magnitude``
  (``rtl/dfe_quantizer_axis.sv``). The negated value is used only for a negative
  imaginary error part, and the magnitude feeds only the leading-one search. The forced
  bit moves the leading one only for magnitudes 1 to 3, whose exponent becomes 12 in
  place of 14 or 13, with sign and zero flag unchanged. The exponent reaches only the
  lanes' bundle registers and the feedback error copy, which use it as a further shift
  of a 10-bit regressor already shifted by mu. The lanes' step term keeps only sign
  bits for any shift of 9 or more, and the feedback update clamps mu plus the exponent
  to 9, so exponents 12, 13 and 14 give the same update and every coefficient is written
  with the same value.
* Seed 4, ``u_lanes.g_lane[2].u_lane.partial_carry_im[31]`` stuck at 1
  (``rtl/dfe_lane.sv``). Bit 31 of ``product_pair``'s carry word is zero for every
  coefficient and digit; a SAT proof on ``product_pair`` alone with free inputs (Yosys
  ``sat -prove``, run for this analysis and not kept in the repository) showed it, while
  bits 29 and 30 toggle. The stuck bit adds 2**31 to each of the eight carry words that a
  run slot sums from zero, so each closed sum gains 2**34, which the 17-bit upper half,
  kept modulo 2**17, drops. The accumulator has no other reader, and the lane sum of the
  first run slot after a reset is forced to zero, so no lane sum changes.

Tests and checks
~~~~~~~~~~~~~~~~

* Two coverage points are excluded. The error-power clamp cannot be reached, because
  the decision-directed error is at most 1.25 per part. The saturation of the lane sum
  A rests on an argument, not a bound.
* The four-state run on the RTL cannot see a missing reset on a register that is loaded
  before use, and the SRAM model ignores unknown enables.
* The stalled-power figure comes from a zero-delay simulation (no glitches) at the
  typical corner, and its windows are differences of runs assumed identical.
* The scan shift simulation runs both clocks in phase and does not exercise capture.
* In ``races``, a clear and a new drop on the same edge can only occur while the lanes
  initialize and is not produced.
* The SRAM macros simulate under the bench's wrapper of the kit's functional model. Its
  clock-edge check assumes that every functional input of a macro comes from registers
  on the rising edge of ``clk`` or from their asynchronous clear by the core reset,
  which clears the enables with the rest. It judges a falling clock edge whose time step
  also changes the port's inputs one picosecond later, and passes it when the port's
  ``MEN`` is then low. So a register on the falling edge of ``clk``, or a clock pin on
  the inverted clock, is caught at the first access that it starts or moves, and one
  whose changes all fall while the port is disabled is not caught. ``make macro-edge``
  runs the check alone on eight cases, and ``make macro-edge-fails`` shows those cases
  failing on a copy of the wrapper whose check never stops a run and on one that does
  not ask for the enable. The access log is checked against the initialization schedule
  only after a core reset released with ``test_mode`` low. Outside the initialization
  the log is not checked against a schedule.
* The forced-blind cases check the coefficients only through the outputs and the
  register readbacks; the model's own tests check the coefficients directly.
* The case of a core reset released inside a held configuration reset counts the
  symbols and checks the status and settings, but its symbols come from arbitrary
  samples and are not compared with the model. The ``power_up`` trials compare theirs.
* ``power_up`` infers the first run slot from the edge of symbol 0, not from the
  SRAM pins. No run checks the acknowledge of an access raised after the first
  ``cfg_clk`` cycle but before the reload (by cycle 16 or 12 cycles after the
  request), nor a core reset while ``cfg_clk`` is stopped, which leaves a mutant of the
  seed-7 draw alive (Mutants that no test catches).
* Release 1.4's forced-blind core-reset case wrote ``CTRL`` during the core reset, and
  that write's take hid a reload that left ``blind`` out: a hand mutant of the new logic
  (``core_blind`` loaded on a take but not on a reload) survived it. The case was
  strengthened after the release (bef97c6), and all ten hand mutants of the new logic
  are caught by it.
* The carry-save lane sum and feedback products are exact while every product fits
  their 37-bit words, which legal decisions always do; the squarer keeps a ninth Booth
  row that the error's range never uses. The release RTL was simulated with three lanes
  only (four lanes linted).

Layout and flow
~~~~~~~~~~~~~~~

* The global-route estimate read setup 0.54 ns better than sign-off on run 9, 0.06 ns
  better on run 13, 0.24 ns worse on run 17 and 0.30 ns worse on run 20; the repair
  margins come from those offsets, not from a better estimate. The placement estimate
  of the clock tree reads the register latency 0.3 to 0.4 ns later than extraction on
  runs 17 to 21, from run 9's calibration, and the clock spread at a third of the
  extracted figure (run 20).
* The ECO stage cannot repair setup: ``repair_timing -setup`` stops with a segmentation
  fault (``GlobalRouter::addDirtyNet`` under ``swapMaster``) or RSZ-0074 on the routed
  database, so setup is closed before routing.
* Global route's incremental route after repair is fragile: with repeaters on the
  clock tree and the 600 um wire limit (run 22) it ended with three overflowing Metal2
  edges, and neither a whole new route nor allowing the congestion left the parasitics
  estimator usable (EST-0104, EST-0005).
