Run 33: release 2.1's first run from an empty build folder
===========================================================

``make -k -j2 signoff THREADS=8`` in a clean clone of ec5fd3a with an empty build
folder: spare cells, decap, the calibrated global-route clock estimate, the trim's
in-place check over every row segment, the 50 ps SRAM guard and the top level drawn
again with its rule in the ECO stage, all for the first time together.

Synthesis to the trim rounds
----------------------------

Synthesis gave release 2.0's netlist: ``1_synth.v`` is byte for byte run 31's (SHA-256
8306097606f2...), 42,581 cells. The placement stage put 62 clusters of 14 spare cells
(868 spares, 2.04% of the synthesized cells, and 372 tie cells, 18,674 um2) on the
lattice, none of them for a register out of reach. After the tree, 47 of the 62
clusters had a ``core_clk`` leaf with room within 50 um, and 15 took a leaf buffer of
their own; on ``cfg_clk``, 1 of 3 had room and 2 took one.

==========================  ==========  ==========  ==========
Stage (slow setup, fast     Setup (ns)  Hold (ns)   Overflow
hold where estimated)
==========================  ==========  ==========  ==========
tree, placement estimates   +0.821      +0.031      --
global route                +0.484      +0.040      0
detailed route              --          --          0 violations
==========================  ==========  ==========  ==========

Global route took Metal2 to 45.6% and Metal3 to 37.8% of capacity with no overflow. The
route stage inserted 42,197 ``sg13g2_decap_8`` and 6,835 ``sg13g2_decap_4`` (1.620 nF,
49.3% of the free sites) before detailed routing, which ended with no violation in
29 minutes, two antenna rounds included.

Run 33's global-route database, units in colour, spare cells in brown and the top level
in yellow (drawn from driver to loads, since it is not routed yet):

.. image:: img/run33_global_route_units.png

The trim rounds made 59, 8 and 2 swaps and removed no decap. Lane 0 came out of routing
below its windows (0.826 ns slow, 0.311 ns fast). Round 1 chose its cells again for a
predicted 1.021 and 0.401 ns, and round 2 measured 0.966 and 0.382 ns, 55 ps short of
the prediction, and chose again for 1.071 and 0.424 ns. Round 3 measured 1.075 and
0.425 ns, 75 ps inside, with lanes 1 and 2 67 and 65 ps inside.

The ECO stage stopped
---------------------

::

  [INFO RSZ-0046] Found 58 endpoints with hold violations.
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0034] Detailed placement failed on the following 37 instances:
  [ERROR DPL-0036] Detailed placement failed.

Cause. The route stage spread each gap's decap evenly along the gap, so the free half
of every gap was cut into holes between decap cells, of one to seven sites. The hold
repair's delay cells take eight and nine sites, the ECO stage legalizes them with every
other cell and all the decap locked, and 37 of them found no hole wide enough within 500
sites and 100 rows.

Fix (d474840 and 93067bf). Each gap takes its decap in one run from a site clear of its
west end, so that the rest of the gap stays free in one piece. On run 33's global-route
database the same 1.620 nF then leaves 4,851 free runs of nine sites or more, where the
spread decap of run 33's trim database left 68 (and 247 of eight sites). The ECO stage
also catches a failed legalization: each new cell then goes to the nearest run of sites
that holds only decap or nothing, the decap there is removed and counted in its decap
report, and legalization runs again. Removing only the decap under the spot where the
repair had put each cell was tried first on run 33's trim database, and removed 7 decap
cells and failed again in the same way.

Run 33's databases up to the trim rounds were continued by hand with 93067bf's ECO
stage, as a preview of what follows the trim; run 34 is the clean run of 93067bf.

Preview on run 33's databases
-----------------------------

The trim databases of run 33 went on by hand through 93067bf's ECO stage, the final
stage and the project's checks, and ``signoff run`` read the result with an output
folder of its own, while run 34 started. Nothing of it is a release figure.

* The ECO stage's first legalization failed as in run 33, and the new cells went over
  decap: ``eco: legalization failed (DPL-0036), 61 new cells go over decap``, ``eco: 39
  decap cells removed``. The cells then stood further from their endpoints than the
  repair had put them, and 9 of the rerouted nets grew past the net growth bound
  (``written_sample[0]``: 6.4 fF before, 33.9 fF after, bound 32.7 fF). Sign-off's
  antenna check failed on 5 of those nets (ratio up to 480 against 200 at ``hold14811/A``).
* The decap report passed (48,993 cells, 1.619 nF, 49.3% of the free sites, 49,032
  inserted less 39 removed), and so did the utilization check (52.57%).
* The clock report found no top-level wire at the default width on Metal3 to Metal5,
  and failed the spread: 0.422 ns at the slow corner against 0.40 ns (0.201 ns fast).
* Sign-off's grid check failed::

    fail pins: 2266 supply pins are on no net of their kind (global_connect ties cells that
    were added late): spare_0_inverter/VDD, spare_0_inverter/VSS, ...

  odb refuses a connection on a dont_touch cell, and the spare gates, tie cells and leaf
  buffers were set dont_touch before any ``global_connect`` reached them. 3355b5f joins
  their supply pins first; on the placement stage of the same netlist no spare supply
  pin is then left on no net. LVS, equivalence, slack, electrical, power, clocks and the
  bench passed on the preview.

The spread at global route
--------------------------

After routing, 14 branches stayed 0.09 to 0.17 ns off the target with no swap that
brought them nearer, because the balancing chains' steps are coarse: a branch 0.13 ns
late behind two ``sg13g2_dlygate4sd3_1`` can only lose 0.28 ns or more by one swap, and
a branch early behind a chain at its longest can gain nothing. The global-route stage
balances by swaps alone and left its worst branch 0.16 ns off. Three changes of that
stage were tried on run 33's tree database, each judged by the stage's own worst branch
on the calibrated global-route estimate, with the clock nets routed again before each
round:

==========================================================  ===============================
Global-route balance                                        Worst branch by round (ns)
==========================================================  ===============================
swaps only (release 2.0, run 33)                            0.160 after four rounds
one swap, addition or removal a round, rounds 2 to 5        0.329, 0.194, 0.160, 0.135, 0.135
each chain chosen again as a whole by the table delays      0.329, 0.194, 0.138, 0.121, 0.181
up to two changes a round by the table delays               0.329, 0.194, 0.160, 0.131, 0.139
==========================================================  ===============================

The trim rounds after routing were also run once more on run 33's routed database
without the 25 um clearance from the top level (a trial, stopped after round 1): 65 swaps
against 59, and the branch with the latest registers, ``33`` (lane 1's pipeline gate,
772 registers, 0.132 ns late behind one ``sg13g2_dlygate4sd3_1``), still had no swap
that brought it nearer, so the clearance is not what holds it.

None came below 0.12 ns, and choosing whole chains swung branches round the target,
since the table's delays are those of a light load and a chain's real delay depends on
its loads and wires. None was kept; the release run balances as release 2.0 did.
