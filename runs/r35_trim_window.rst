Run 35: the trim by window on run 34's routed database
=======================================================

Run 34 ended with the clock spread at 0.427 ns against 0.40 ns. Its three trim rounds had
moved every branch towards the weighted median of the branch latencies, and the branch
that set the spread was never changed. A probe of run 34's final database read every
branch's registers and chain:

==========  =========  =============  =====================================
Branch      Registers  Slow, ns       Chain
==========  =========  =============  =====================================
33          772        3.362..3.534   one ``sg13g2_dlygate4sd3_1``, near the top level
44          780        3.122..3.283   one ``sg13g2_dlygate4sd2_1``
7           11         3.108..3.152   ``dlygate4sd2_1``, ``dlygate4sd3_1``
free_lane2  4          3.107..3.138   ``dlygate4sd2_1``, ``dlygate4sd3_1``, buffer
==========  =========  =============  =====================================

Branch 33 (lane 1's pipeline) was 0.14 ns above the median, and its only cell could go
down by 0.28 ns at the least, which the median trim refused because it would leave the
branch 0.14 ns below. The registers within any one branch spread by at most 0.18 ns, so
a spread under 0.40 ns needs the branches' ranges to fit one window, not their means to
meet one target. The trim now places a window of 0.35 ns where it leaves out the fewest
branches and moves only those outside it, with one new balancing cell at the head of a
chain as a finer step (commit 322f1bf; specification, Clock trim).

The trial ran the trim from run 34's ``5_route.odb`` at four and then three threads, with
the extraction, the ECO stage and the clock report after it, by hand in a folder of its
own. Round 1 ran the working copy of ``flow/clock_trim.tcl`` just before 322f1bf, which
read a fast-corner shift from the early arrival without scaling it to the late one. Round 2,
the ECO stage and the clock report ran 322f1bf. Run 36's first round, with 322f1bf on a
routed database whose clock equals run 34's, chose the same 12 changes with fast
predictions 4 to 13 ps larger. The route database is run 34's, so its one antenna violation
(net11197) is still there; 83229cc removes it in the route stage.

Round 1 changed nine branches and two lanes (12 cells, 2 decap removed), and its
incremental route ended with no violation::

  clock trim: round 1, 123 branches, registers from 3.052 to 3.581 ns at the slow corner (spread 0.529), window 3.102 to 3.452 ns, 9 branches outside
  clock trim: 33 from 3.361 to 3.534 ns, 0.082 ns outside, a new sg13g2_dlygate4sd2_1 above clock_bal_33_0 and clock_bal_33_0 to sg13g2_dlygate4sd1_1, predicted -0.116 ns slow and -0.049 ns fast, 0.000 ns outside
  clock trim: 44 from 3.428 to 3.581 ns, 0.129 ns outside, clock_bal_44_0 to sg13g2_dlygate4sd2_1, predicted -0.315 ns slow and -0.124 ns fast, 0.000 ns outside
  clock trim: 49 from 3.439 to 3.457 ns, 0.005 ns outside, no change brings it nearer
  clock trim: lane 1 advance 0.985 ns slow and 0.376 ns fast, 0.026 ns inside the windows, registers at 3.318 and 1.343 ns
  clock trim: lane 1 sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_buf_16, predicted advance 1.075 ns slow and 0.419 ns fast, 0.069 ns inside the windows

Round 2 found one branch 2 ps outside with no change that helps, and changed nothing.
The ECO stage mended four electrical violations, drew the top level again with its rule,
and its route ended with no violation.

==================================  ========================  ======================
Figure                              Run 34 (median trim)      Run 35 (window trim)
==================================  ========================  ======================
Spread at the routed stage, slow     0.529                     0.529
Spread after the trim rounds, slow  not read                  0.352
Spread after the ECO, slow / fast   0.427 / 0.189 (final)     0.353 / 0.189
SRAM advance room, least            58 ps (final)             55 ps (lane 2)
Trim changes, rounds 1 to 3         63, 10, 4                 12, 0
Top-level wire at default width     0.0 um (final)            0.0 um
==================================  ========================  ======================

.. image:: img/run35_trial_eco_units.png

Not run on the trial: the net growth check of the trim round, the final stage, the GDS and
sign-off. The trial was read only for the clock; run 36 is the clean run of 322f1bf.
