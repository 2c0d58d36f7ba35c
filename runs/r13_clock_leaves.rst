Run 13: clock leaves at their registers
=======================================

Run 13 is run 12 (RTL 6f44688) with the clock leaf placement of commit 44315c0. Its
synthesis and placement are again identical to run 11's.

Cause and fix
-------------

Run 12's global route missed hold by 0.461 ns on lane 0's control registers and loaded
one clock net with 49 antenna diodes, because the tree builder had placed buffers over
the SRAM pairs and legalization had moved them to the far edge of the macro, and because
the H-tree of the gated ``close_clk`` nets left leaves far from their registers
(``runs/r12_tree_margin.rst``). After the tree, every leaf buffer and every buffer over a
macro or its halo now moves to the middle of its loads, off the keep-out, with the tree's
dummy loads; a leaf whose registers still lie over 150 um from its middle is split in two
along its longer side until they do not.

::

  clock placement: 1133 leaf or covered tree buffers moved, 62 leaves split, farthest load 745 um before and 829 um after
  clock gates: 54 of 72 moved up, 76 buffers above them removed, 0 fanout buffers added
  clock gates: 72 gates and 35 branch heads balanced to 3.201 ns

The farthest load after the move is a leaf buffer driven from its parent, a buf_8 with
one to three loads. Leaf buffers with a register over 200 um away, on the tree stage's
legalized database: 57 in run 12 and 2 in run 13 (1 over 300 um).

Results
-------

=====================================  ============  ============
Slow corner unless noted               Run 12        Run 13
=====================================  ============  ============
setup after the tree (placement est.)  +0.200 ns     +0.158 ns
register latency after the tree        3.202 ns      3.287 ns
spread after the tree                  0.570 ns      0.676 ns
hold after the tree, fast              +0.030 ns     -0.006 ns
setup at global route, before repair   -0.496 ns     -0.690 ns
setup at global route, stage end       -0.374 ns     -0.270 ns
TNS at global route                    -6.25 ns      -6.45 ns
hold at global route                   -0.461 ns     +0.044 ns
antenna diodes at global route         307           173
clock fanout over 8 at global route    4 nets        none
=====================================  ============  ============

Hold at global route is met and no clock net is over its fanout, and global route ends
0.10 ns better on setup. The spread at the registers after the tree grew from 0.570 to
0.676 ns: the tree builder balanced the leaves at their old places, and the gate and
branch balancing afterwards equalizes groups, not the leaves inside a group.

The worst endpoints at global route are ``b_re[12]``, ``u_feedback.product_re[30]`` and
``mma_re[14]``, each near -0.26 ns.

Two nets lost part of their guides during the last sizing pass at global route
(``GRT-0304``, ``clknet_7_114__leaf_u_lanes.g_lane[1].u_lane.pipe_clk`` and ``net19644``,
whose driver pins are not covered), which the detailed router has to patch.

Detailed route
--------------

The detailed route at seven threads went 17,242, 4,109, 3,581, 270, 89, 83, 72, 67, 67,
42, 42, 40, 40, 37 (four times), 73, 73, 16 (five times), 38, 38, 17, 17, 1, 1, 1 and 0
violations in 32 iterations, the last tens all Metal4 and Metal5 shorts and spacing. Its
first three iterations shared the machine with run 14's route. The antenna loop then
found 20 nets (31 diodes), 1 net (1 diode) and none, each round followed by a detailed
route that ended with no violation. The stage took 140 minutes, and the guides that the
last sizing pass had left short (``GRT-0304``) drew no message from the router; sign-off's
routing and LVS checks judge their connections.

ECO stage and final database
----------------------------

::

  eco: routed worst setup slack -0.332 ns, worst hold slack -0.027 ns
  eco: 0 nets without a route:
  eco: 0 hold endpoints mended with a delay cell, 0 left
  eco: 39 cells added, 78 nets routed again
  net_growth: 78 rerouted nets, 39 new, 0 over the bound

The corner SPEFs of the routed database read -0.332 ns, 0.06 ns below global route
(run 9: 0.54 ns), so most of the offset that run 9 measured came from the clock leaves
and the lane nets that the tree stage now repairs with margin. The ECO route ended with
no violation. On the final database the flow reads -0.328 ns of setup (TNS -0.66 ns) and
+0.029 ns of hold, and every SRAM input meets hold by +0.107 ns slow and +0.091 ns fast.

Sign-off
--------

``make signoff`` ran from a clean checkout of 44315c0 with fourteen threads.

::

  PASS  drc          3 of 3 items passed, 2774 s
  PASS  lvs          10 of 10 items passed, 1021 s
  PASS  routing      6 of 6 items passed, 645 s
  FAIL  antenna      1 of 2 items passed, 98 s
          fail pending/*: nothing fails under the pending row dfe:antenna: remove the row
  FAIL  crossings    6 of 7 items passed, 243 s
          fail reset/rst_n: rst_n to u_core_reset.meta: stage 1 of 2 (u_core_reset.meta) must feed
          one flip-flop of its own clock and nothing else, and feeds u_core_reset.release_copy[0], ...
  FAIL  electrical   19 of 20 items passed, 354 s
          fail pending/*: nothing fails under the pending row dfe:electrical: remove the row
  OPEN  slack        41 of 42 items passed, 356 s
          fail setup/func/slow_1p08V_125C: -0.32837 ns (at least 0), u_lanes.g_lane[1].u_lane.bundle_exponent_re[3]$_DFF_PN0_/Q
          to u_lanes.g_lane[1].u_lane.low_part_im[10]$_DFF_PN0_/D; 3 of 10982 endpoints miss, by 0.6619 ns in all
  FAIL  clocks       16 of 17 items passed, 511 s
          fail pending/*: nothing fails under the pending row dfe:clocks: remove the row
  PASS  ir           2 of 2 items passed, 852 s
  SIGNOFF FAIL dfe (not signed off): 25 passed; failed: crossings, antenna, clocks, electrical; open: slack

Antennas, clock slew and fanout, and slew and capacitance are met: those three checks
fail only because ``signoff/pending`` at 44315c0 still listed them, and the rows are
removed now. Hold, recovery and removal pass in both modes at every corner. The static
IR drop is 0.15% on ``VDD`` and 0.11% on ``VSS``. The figures are in
``runs/signoff.csv``.

The project's own checks on the final database:

::

  chain 0..5  clk      flops   755  shift   755  PASS
  chain 6     clk      flops   750  shift   750  PASS
  chain 7     cfg_clk  flops    58  shift    58  PASS
  FOURSTATE PASS rtl (compile 1 s, simulation 3 s)
  FOURSTATE PASS 6_final (compile 14 s, simulation 24 s)
  utilization: 53.03% of the L-shaped core (target 52%, within 1 point)
  FAIL utilization
  clock tree: 1977 nets, largest fanout 8, limit 8
  clock_report: 0 failed
  stalled standard-cell power 11.163 mW against 72.128 mW at full load: 15.48% (limit 15%)
  FAIL stalled_power: stalled standard-cell power is 15.48% of full load, above 15%

=====================  ===========  ===========  ===========  ===========  ===========
Registers, extracted   Min (ns)     Mean (ns)    Max (ns)     Spread (ns)  Corner
=====================  ===========  ===========  ===========  ===========  ===========
core_clk               2.548        2.967        3.735        1.187        slow
core_clk               1.083        1.230        1.667        0.585        fast
=====================  ===========  ===========  ===========  ===========  ===========

SRAM advance against the lanes' mean register latency, routed and extracted: 0.908,
0.902 and 1.021 ns slow and 0.435, 0.412 and 0.394 ns fast for lanes 0, 1 and 2, all
inside their windows (0.85 to 1.15 and 0.35 to 0.65 ns). The spread at the registers
is wider than run 10's 0.963 ns: the leaves were balanced by the tree builder at their
old places, and the gate and branch balancing equalizes group means only.

Misses and their next steps: setup on lane 1's word-0 update term (three endpoints);
the crossings check of the core reset, whose first stage feeds the five release copies;
the utilization, 0.03 points over, from the tree stage's repair buffers and the SRAM
output buffers; and the clock spread.

A second stage in ``dfe_reset_sync`` between the first stage and the copies was tried
on the head's RTL. The bench's ``races`` run then failed, since both domains leave reset
a cycle later:

::

  fail run/test=races: BENCH FAIL, after: ERROR races: STEP read held across the
  configuration reset gave 0x0022 in cycle 7, expected 0x0022 in cycle 6

The reset timing of the specification, the interface notes and the bench has to change
with the synchronizer, so the change was not kept.

.. image:: img/run13_final.png

Hand-off views
--------------

``make handoff`` built every view from run 13's final database (commit 44315c0, RTL
6f44688), each Liberty model in a session with its one corner loaded, and all 43
read-back checks passed. They are the views of the best routed database, not of a
release, and carry its open misses.

::

  PASS lef_outline: BLOCK 2100.48 x 1508.22 um, overlap L with the notch corner at (1365.12, 903.42)
  PASS lef_pins: 150 signal pins against 150 ports, off their planned edge or layer: 0
  PASS liberty_corners: clk insertion 3.464, 2.219, 1.564 ns; outputs out of order:
  PASS model_slow_arcs: 390 arcs within 0.005 ns: largest difference 0.0000 ns
  PASS model_slow_insertion: clk min model 1.7389, netlist 1.7389, clk max model 3.4642, netlist 3.4642
  PASS model_fast_insertion: clk min model 0.751, netlist 0.751, clk max model 1.5639, netlist 1.5639
