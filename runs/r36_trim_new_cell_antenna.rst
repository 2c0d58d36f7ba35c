Runs 36 and 37: the trim by window from an empty build folder
===============================================================

Run 36 is ``make -k -j2 signoff THREADS=8`` in a clean clone of 322f1bf (the trim by
window) with an empty build folder, from 04:13 to 06:16. Run 37 is the same at seven
threads in a clean clone of 21185c9, which adds the global-route estimate of the
top-level rule's nets (specification, Parasitics), from 04:34 to 06:44. The two ran side
by side, with trials beside them for part of the time.

Both gave SIGNOFF OPEN: 28 checks passed and only ``antenna`` failed, on a net that the
trim had routed again for a new balancing cell. The row of ``signoff/pending`` for the
antenna, written for run 34's violation, turned the failure into OPEN. Every own step
passed, the clock report among them.

The antenna violation
---------------------

The first trim round put a new ``sg13g2_buf_2`` at the head of branch ``free_west_1``'s
chain in both runs, made its input net ``clock_fan_net_west_1`` again inside the
incremental route, and the router drew it to the new cell's small input pin with a long
piece of Metal3::

  fail nets: 1 nets break an antenna rule: clock_fan_net_west_1 on Metal3 at clock_bal_free_west_1_2/A (ratio 207.65, at most 200.00)

The trim stage and the ECO stage only reported antenna violations, since on run 8
``repair_antennas`` after an incremental route left congested guides and the detailed
route stopped at DRT-0352. 0df7fd6 gives each violating pin an ``sg13g2_antennanp``
beside it, placed over free or decap sites, and routes its net again in a second
incremental route. In the ECO stage the top level's rule is lifted for that route and set
again after it without routing the top level again. A trial on run 37's routed
database ran the first trim round with 0df7fd6::

  eco route: diode antenna_trim_1_0 on clock_fan_net_west_1 beside clock_bal_free_west_1_2/A
  [INFO ANT-0001] Found 0 pin violations.

and the second route ended with no violation. Run 38 is the clean run of that commit.

Figures
-------

================================  =================  =================  ====================
Figure                            Run 34 (3355b5f)   Run 36 (322f1bf)   Run 37 (21185c9)
================================  =================  =================  ====================
Sign-off                          FAIL (antenna)     OPEN (antenna)     OPEN (antenna)
Own steps                         7 of 9             9 of 9             9 of 9
Clock spread, slow / fast         0.427 / 0.189 ns   0.353 / 0.187 ns   0.361 / 0.165 ns
Least SRAM advance room           58 ps              55 ps (lane 2)     52 ps (lane 2)
``clock_power_mw``                11.60 mW           11.60 mW           11.60 mW
Stalled power, final              12.99%, 8.514 mW   12.99%, 8.514 mW   13.00%, 8.509 mW
Stalled power, tree stage         13.55%, 8.781 mW   13.55%, 8.781 mW   13.55%, 8.781 mW
Setup / hold slack                +0.668 / +0.033    +0.474 / +0.030    +0.693 / +0.031
Utilization                       52.57%             52.58%             52.56%
Trim changes, rounds 1 to 3       63, 10, 4          12, 0              12, 0
Balancing cells, hold buffers     436, 210           441, 224           442, 171
Decap removed for route diodes    --                 86                 19
Global-route clock error, slow    +0.106 ns (mean)   not run            within 0.018 ns
================================  =================  =================  ====================

``make correlation`` in run 37's folder passed at both corners, the mean and every tap
point, with the largest error 0.018 ns (lane 0 and lane 1 taps, slow)::

  PASS correlation slow   mean   global route 3.341 ns, extracted 3.329 ns, error +0.012 ns
  PASS correlation fast   mean   global route 1.367 ns, extracted 1.374 ns, error -0.007 ns
  PASS correlation: global-route clock latency within 0.10 ns of the extraction, mean and every tap point, slow and fast

Run 36's routed database has the clock of run 34's, since the route stage changed only
in its antenna rounds, and its first trim round made the same changes as run 35's trial.
Run 37's tree differs from run 36's from the global-route balance on, which the new
estimate of the top level changes. Its SRAM advance room is the thinnest yet passing,
with lane 2 at 1.098 ns slow against the 1.15 ns edge.

Not run: ``signoff run --release``, ``make handoff`` and the fault cases, since neither
run passed sign-off. The pictures below were drawn after the runs from their final
databases with ``flow/picture_units.tcl``.

A clean start of ec88f19 (the flow of run 34 with the antenna fix of 83229cc) ran beside
the trim work from 03:36 and was stopped in detailed routing after 37 minutes, once
322f1bf made its result moot; it left no figure.

Run 36's final database (322f1bf):

.. image:: img/run36_final_units.png

Run 37's final database (21185c9):

.. image:: img/run37_final_units.png
