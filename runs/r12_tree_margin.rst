Run 12: setup margin at the tree, SRAM output buffers, routing layers
=====================================================================

Run 12 takes the RTL of run 11 (6f44688) through the flow of commit d20a3fe. Synthesis,
floorplan and placement came out identical to run 11's (-0.202 ns and -3.946 ns of TNS
after placement), so the changes below are judged against run 11 stage by stage.

Causes and fixes
----------------

Run 11 read -0.056 ns after the tree on placement parasitics and -1.030 ns at global
route before its repair, on the same three families of paths, and sign-off reads about
0.54 ns below global route (specification, Parasitics). Sizing at global route, where
buffering is no longer used, took run 11 only to -0.392 ns, and the diodes and buffers
after antenna repair cost another 0.17 ns. The tree stage now repairs to a setup margin
of 1.0 ns while buffering is still allowed, and the gates are sized once more after the
antenna diodes.

The worst path at global route started at a lane's closed-sum register with 1.30 ns
from clock to output into 0.234 pF, and ended at the lane sum register:

::

  2    0.234    1.473    1.296    4.725 ^ u_lanes.closed_im[79]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  ...
  1    0.011    0.247    0.225   10.334 ^ _59291_/Y (sg13g2_a21oi_1)
                                          slack (VIOLATED) -0.775

repair_design had left the SRAM read outputs driving up to 370 um of wire to their first
long-wire buffer (lane 2, ``A_DOUT[26]``: 69 fF of wire against the 64 fF limit), which
is where run 10's six capacitance misses in sign-off came from. Every SRAM output whose
net reads over 40% of the limit now gets a buf_4 beside the macro edge that holds the
pin (139 of 180 outputs); the tree-stage estimate then shows no SRAM pin over its limit.

Run 11's detailed route had 4,449 Metal2 spacing and 5,231 Metal2 short violations after
its first pass while Metal4 and Metal5 carried 15% and 6% of their capacity. On run 11's
tree database, global-route adjustments of 0.6, 0.45 and 0.1 on Metal2 to Metal4 (from
0.5, 0.4 and 0.05) routed with no overflow and 18% less Metal2 demand (83,118 against
101,775); 0.65, 0.5 and 0.15 still overflowed after 24 extra passes.

Results
-------

======================================  ============  ============
Slow corner                             Run 11        Run 12
======================================  ============  ============
setup after the tree (placement est.)   -0.056 ns     +0.200 ns
setup at global route, before repair    -1.030 ns     -0.496 ns
setup at global route, stage end        -0.562 ns     -0.374 ns
TNS at global route                     -10.4 ns      -6.25 ns
hold at global route (core_clk)         -0.320 ns     -0.461 ns
antenna diodes at global route          75            307
detailed route, violations after
passes 1 and 2                          6,374, 5,846  3,918, 3,678
======================================  ============  ============

The tree stage's repair reached +0.369 ns with 452 buffers, fell to +0.002 ns when the
256 chained rebuffer cells among them were taken out, and was sized back to +0.302 ns.
Register latency after the tree was 3.202 ns slow and 1.421 ns fast, with a spread of
0.570 and 0.268 ns.

The worst endpoints at global route stay in the error unit's multimodulus product
(``mma_im[14]``, ``mma_re[10]``) and the feedback products (``product_re[30]``), each
near -0.37 ns.

Clock leaves
------------

Global route's hold miss (-0.461 ns on lane 0's control registers, ``init_write``,
``pick``, ``preread``) and a fanout of 56 on ``clknet_5_20_0_clk_regs`` (49 antenna
diodes and 7 registers) both came from the tree's placement. The buffer
``clkbuf_5_20_0_clk_regs`` stood at (1155, 227) um and its registers at x = 1,624 to
1,690 um and 871 um. The tree builder puts buffers over the SRAM pairs, and
legalization moves each to the nearest free edge: 104 buffers stood in one column at
x = 1,155 um, the west edge of the pair of lane 1 and lane 0, with their registers east
of it. The H-tree of the gated ``close_clk`` nets also left leaves up to 440 um from their
registers away from any macro. In all, 57 leaf buffers had a register over 200 um away.
Run 13 places the leaves after the tree (``runs/r13_clock_leaves.rst``).

Detailed route
--------------

The detailed route at eight threads went 17,242, 3,918, 3,678, 296, 106, 80, 72, 68, 67,
67, 67, 51, 51, 24, 24, 24, 24, 50 and 50 violations (run 11: 19,999, 6,374, 5,846, 786,
428, 411 and 53 after fourteen), the last of them shorts and spacing on Metal4 and
Metal5. It was stopped in its nineteenth iteration after 69 minutes, once run 13's
global route had shown the clock-leaf fix, so run 12 has no routed database.

.. image:: img/run12_global_route.png
