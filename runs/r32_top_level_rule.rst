Run 32: the top level's rule through the trim rounds and the ECO stage, a trial
===============================================================================

Run 32 takes run 31's routed database (``5_route.odb``, release 2.0) and runs the trim
rounds, the ECO stage and the final stage again with the changed flow files, by hand in
a folder of its own at eight threads: ``flow/clock_regions.tcl`` (the in-place check
reads every row segment at a height), ``flow/clock_trim.tcl`` (guard of 50 ps),
``flow/eco_route.tcl`` and ``flow/eco.tcl`` (the ECO stage gives the top level its rule
back and draws it again) and ``scripts/clock_report.tcl`` (the top level's width and
the 50 ps guard). The routed database has no decap, so no decap was removed. Synthesis
to routing are run 31's.

Cause
-----

The trim rounds release the non-default rule of the top-level nets before each
incremental route, because with the rule kept an incremental route after an earlier one
stopped at DRT-0206 on ``clock_top_net_1`` (runs 29 and 30). Release 2.0's ECO stage
released it in the same way and never gave it back. A net without its rule is written
to the DEF without ``+ NONDEFAULTRULE``, and the GDS is drawn from the DEF, so release
2.0's GDS holds every top-level wire at the default width. In run 31's GDS the Metal4
trunk of ``clock_top_net_1`` at x = 576.0 um is 0.20 um wide::

  M4 0.2 244.42 (575900,819220;576100,1063640)

The extraction reads the database, whose wires keep the rule's width, so the extracted
top-level nets did not change from the routed database to the final one
(``clock_top_net_1``: 1,244 ohm of summed segment resistance and 0.207 pF in
``5_route.spef``, 1,244 ohm and 0.199 pF in ``6_final.spef``),
and release 2.0's timing was signed off with double-width top-level wires that its GDS
does not have. The clock report now writes a DEF of the database it reads and counts
the top-level wire on the rule's widened layers that the DEF gives at the default
width. On run 31's final database it fails::

  clock_top_net_1       no          0.0        952.0        638.6
  top-level wire on Metal4 and Metal5 at the default width: 2676.7 um
  FAIL top_level_rule clock_top_net_1: written without rule clock_top
  FAIL top_level_width: 2676.7 um of top-level wire on Metal4 and Metal5 at the default width

Fix
---

The trim rounds still release the rule before their routes. The ECO stage always opens
an incremental route, gives every top-level net the rule back and destroys its wires
inside it, so that the route draws the whole top level again with the rule. The trial
went through three trim rounds and the ECO stage::

  clock trim: round 1, 60 moves
  clock trim: round 2, 18 moves
  clock trim: round 3, 4 moves
  eco route: 7 top-level nets drawn again with rule clock_top
  eco: 53 cells added, 106 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  net_growth: 113 rerouted nets, 53 new, 0 over the bound

Every trim round and the ECO stage's route ended with no violation, and the final DEF
writes each top-level net with ``+ NONDEFAULTRULE clock_top``. In the GDS streamed from
it, the Metal4 and Metal5 pieces of the top level are 0.40 um wide.

The first round made 60 swaps against run 31's 55: with every row segment read, wider
masters fit where release 2.0's check refused them. With the guard at 50 ps, all three
lanes chose their SRAM clock cells again in round 1 (run 31's lanes were 30 to 40 ps
inside and kept theirs), and the predictions held to within 4 ps on the next round's
extraction (lane 0: 0.074 ns predicted, 0.075 ns measured; lane 1: 0.066 and 0.062;
lane 2: 0.063 and 0.063).

Figures
-------

The clock report of the final database of each, extracted in a session of its own;
slack from the final extraction, at the slow corner for setup and the fast corner for
hold.

======================================  ====================  ====================
Figure                                  Run 31 (release 2.0)  Run 32 (trial)
======================================  ====================  ====================
Clock spread, slow / fast (ns)          0.385 / 0.163         0.385 / 0.163
Mean register latency, slow / fast      3.179 / 1.310         3.186 / 1.331
SRAM advance, slow (ns), lanes 0 to 2   0.979 / 0.976 / 1.032 1.068 / 1.089 / 1.074
SRAM advance, fast (ns), lanes 0 to 2   0.383 / 0.381 / 0.402 0.425 / 0.425 / 0.423
Least room to a window edge             30 ps (lane 1 fast)   61 ps (lane 1 slow)
Top-level nets with the rule in the DEF 0 of 7                7 of 7
Top-level wire at the default width     2,676.7 um (M4, M5)   0.0 um
Setup slack (ns)                        +0.730                +0.725
Hold slack (ns)                         +0.020                +0.021
Trim swaps by round                     55 / 13 / 1           60 / 18 / 4
======================================  ====================  ====================

In this trial the rule covered Metal4 and Metal5 only, as in release 2.0, and 2.8 mm of
the top level's 5.5 mm ran on Metal3 at the default width. Release 2.1's rule covers
Metal3 too (specification, Clocking), so that check counts Metal3 as well.

Run 32's final database, units in colour and the top level in yellow:

.. image:: img/run32_trial_final_units.png

Not checked in the trial: sign-off's DRC, LVS and timing on the trial's GDS, the
stalled power and the hand-off views. The release run repeats all of it with spare
cells and decap from the placement on.
