Run 9: clock gates at the top of their branches
===============================================

Run 9 starts from run 8's placement (same synthesis, floorplan and placement
databases) and changes only the clock tree stage and what follows it.

Cause
-----

The stalled window of run 8 still drew 15.64% of the busy window. Per instance, with
the stalled window's activity on run 8's netlist after the tree, the ungated part of
the tree drew about 4 mW of the 10.7 mW: the two H-trees of the root (1.7 and 0.9 mW)
and the 87 delay buffers (1.3 mW). The delay buffers sat above the clock gates. The
tree builder takes every gate as a sink of the root tree and balances the shallow
gated branches against the deep ones (a lane's pipeline gate drives about 800
registers through 225 buffers) by delay above the gates, so they run through a
stall. 24 delay-buffer cones fed clock gates only, and one fed the 209 ungated
registers.

Fix
---

After the tree, each clock gate moves up to the first tree net above it that also
clocks something other than gates. The buffers that clocked only gates are removed,
and the removed delay is put back as a chain of buf_4 below the gate, one buffer a
round until the gate's first load is back near its arrival before the move. A second
pass after legalization takes out a chain buffer where the load comes more than
0.08 ns late. A gate stays where its enable would keep less than 0.5 ns of setup
slack, which holds back the input stage's eight entry gates (their enables have
0.69 to 0.93 ns and would lose 0.61 ns).

Each lane's SRAM pair now takes its tap from eight candidate nets by the advance
measured at both corners, and a net already at eight loads is no candidate. After
global routing, a clock net that antenna repair loads past eight pins passes its
loads on through one more buffer.

::

  clock gates: 53 of 68 moved up, 76 buffers above them removed, 3 fanout buffers added
  clock gates: 167 delay buffers added and 0 removed, 167 below the moved gates, largest arrival change 0.073 ns
  clock gates: 3 delay buffers added and 18 removed, 152 below the moved gates, largest arrival change 0.163 ns
  lane 0 SRAM advance 1.082 ns slow, 0.472 ns fast
  lane 1 SRAM advance 0.981 ns slow, 0.461 ns fast
  lane 2 SRAM advance 0.909 ns slow, 0.369 ns fast

After the tree
--------------

=========================================  ==========  ==========
Figure after the tree                      Run 8       Run 9
=========================================  ==========  ==========
standard cells, busy window                68.619 mW   67.813 mW
standard cells, stalled window             10.734 mW   9.722 mW
stalled against busy                       15.64%      14.34%
worst setup slack, slow corner             -0.014 ns   -0.020 ns
total negative slack                       -0.023 ns   -0.054 ns
worst hold slack                           +0.031 ns   +0.029 ns
core_clk spread at the registers, slow     0.386 ns    0.554 ns
core_clk spread at the registers, fast     0.219 ns    0.240 ns
SRAM advance, slow                         0.82-0.99   0.91-1.08
SRAM advance, fast                         0.31-0.42   0.37-0.47
clock report                               8 failed    passed
=========================================  ==========  ==========

The stalled-power figure comes from the project's script on the netlist after the
tree with placement parasitics (typical corner, zero-delay simulation). The clock
report passed with the largest fanout 8 on 1,750 tree nets. The spread at the slow
corner grew because some gates that were not moved now hang on trunk nets that carry
the moved gates' pins and wires, and one moved gate remains 0.163 ns late with no
chain buffer left to take out.

A first attempt failed at the tree stage: a data buffer that drives a gate's enable
was taken for a clock buffer above a gate. Only a gate's clock pin now counts. A
second attempt wrote a database whose chain-buffer names held a Tcl list, which
Verilator could not read in the netlist, and hung a lane's SRAM tap on a gate-fanout
buffer that then drove nine loads. Both are fixed in the committed step.

Global routing
--------------

Global routing finished with no overflow (Metal2 at 39%, Metal3 at 38%). Repair added
1,089 long-wire buffers, 40 hold buffers and 191 antenna diodes, and three clock nets
passed eight loads with their diodes and were split::

  clock fanout: clknet_3_2_0_u_slicer.decision_clk: 4 diodes and 6 loads, split into 1 groups
  clock fanout: clknet_5_21_0_clk_regs: 4 diodes and 7 loads, split into 1 groups
  clock fanout: clkbuf_3_1_0_clk_gates0: 1 diodes and 8 loads, split into 1 groups
  tns max -24.684
  worst slack max -0.733
  worst slack min -0.137
  Design area 1385708 um^2

The split moves eight gates one buffer later, which is likely part of the hold figure
here. Hold is left to the ECO stage on extracted parasitics.

Detailed routing
----------------

Detailed routing at ten threads ended with no violation after 14 iterations (21,010,
6,138, 5,831, 321, 85 and down to 0). The router left 21 nets breaking the antenna
rules, and one round of diodes and routing cleared them. The stage took 64 minutes at
a peak of 5.1 GB.

Extracted timing
----------------

Extracted in its own session, the routed database reads::

  tns max -33.006
  worst slack max -1.974
  worst slack min -0.113

This is 1.3 ns worse than run 8 on the same placement. The worst path is run 8's third
kind, a lane path of 24 logic levels from lane 1's ``bundle_freeze``, whose clock now
arrives at 3.043 ns against 2.609 ns in run 8 while the capture register's arrives at
2.640 ns. The moved gates' chains restore each gate's first load to within 0.163 ns at
the tree stage, but the gates' pins and wires on the trunk nets slow the branches that
were not moved, and global routing's split of one gate-fanout net put eight gates one
buffer later. The tree must be balanced again against the register latency, with the
gates that stayed included, before the clock-gate step can stay in the flow as it is.
The reset's recovery (-0.689 ns) and the step-size path are as in run 8.

ECO, final stage and GDS
------------------------

The ECO stage read the routed SPEF (-1.974 ns setup, -0.113 ns hold), placed 157 hold
buffers, rerouted the 1,306 nets on new or moved cells (5,185 violations in the first
iteration, none at the end) and reported 4 nets over the antenna ratio. The final
stage, its extraction and the stream followed, and the GDS was written with no error
from ``make signoff``. This was the first time the stages after detailed routing ran
through on the full design.

Whole sign-off
--------------

``make signoff`` on build/dfe9 ran ``signoff run signoff/dfe.toml`` whole, in ``func``
and ``shift`` at the slow, typical and fast corners, on that GDS (commit 3d77637)::

  PASS  placement, grid, macros, equiv, structure, size, rtl, gatesim, bench,
        coverage, mutants, power, ir, drc, corners, sdc, constrained, exceptions
  FAIL  antenna      0 of 1 items passed
  FAIL  crossings    1 of 2 items passed
  FAIL  parasitics   0 of 3 items passed
  FAIL  electrical   6 of 19 items passed
  OPEN  slack        29 of 42 items passed
  FAIL  clocks       14 of 16 items passed
  FAIL  routing      5 of 6 items passed
  FAIL  lvs          9 of 10 items passed
  PASS  drc          3 of 3 items passed, 2674 s
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL dfe (not signed off): 22 passed

The kit's DRC deck found nothing, gate-level simulation passed on the synthesized and
the final netlist (22 of 22), and the static drop at the assumed TopMetal2 feed points
is 0.15% on VDD and 0.23% on VSS. The three clock nets that global routing split after
antenna repair (``clknet_3_2_0_u_slicer.decision_clk_split0``,
``clknet_5_21_0_clk_regs_split0``, ``clkbuf_3_1_0_clk_gates0_split0``) got no guides
and no route, and they account for the routing and LVS opens, the parasitics misses
and the clock slew at 13 registers. The setup figure of -20.245 ns comes from the ECO's
route: 15 nets that it routed again came out with 0.15 to 0.73 pF against 0.01 to
0.08 pF before (``_01615_``: 12 fF, then 730 fF), since the incremental global route
on the routed database, run with congestion allowed, sent them round detours. The
worst path, from lane 1's ``regressor[18]``, crosses four of them. The other misses
are the antenna ratio on 4 nets (worst 1,104 on Metal3 at a lane 1 SRAM write-data
register), 27 pins over 300 fF and 39 over 2.5 ns of slew at the slow corner, the
reset's recovery (-2.505 ns, 151 endpoints), hold in both modes (-0.377 ns slow,
15 endpoints; -0.157 ns fast), removal at ``u_core_reset.meta`` in ``shift``
(-0.026 ns) and 57 crossings without a listed scheme. ``record`` has no row in
``runs/signoff.csv`` yet.

The crossings are now listed by scheme (``signoff run --only crossings`` passes, 7 of
7), and the ECO stage now routes nets that reach it without a route.

Second ECO round and sign-off
-----------------------------

``make signoff`` then rebuilt the ECO and final stages for its own checks, since the
ECO stage had changed during the run (commit 8305105). The three split nets were made
again inside the incremental route and got their route, 157 hold buffers went in as
before, and the ECO route ended with no violation and 3 antenna nets. A second whole
``signoff run`` with ``--record`` on the new GDS::

  PASS  lock, rebuilt, design, size, structure, equiv, placement, grid, crossings,
        bench, corners, macros, constrained, exceptions, sdc, rtl, power, gatesim,
        mutants, ir
  OPEN  slack        30 of 42 items passed
  OPEN  clocks       14 of 16 items passed
  OPEN  electrical   6 of 19 items passed
  OPEN  antenna      0 of 1 items passed

The run ended in SIGNOFF FAIL with 23 checks passed, DRC clean (2,311 s). Routing,
parasitics, LVS and the record failed only on pending rows that the run found stale,
which are removed; the run wrote its 19 figures to ``runs/signoff.csv``. The figures
of the misses:

==================================  ==================  ==========================
Check                               Worst               Endpoints or pins
==================================  ==================  ==========================
setup, slow corner                  -26.927 ns          71
setup, fast corner                  -4.759 ns           7
recovery, slow corner               -2.127 ns           126
hold, slow corner                   -0.744 ns           26
hold, fast corner                   -0.277 ns           27
removal in shift, fast corner       -0.037 ns           2
clock slew, typical corner          593 ps (150)        19
slew, slow corner                   9.816 ns (2.507)    29
capacitance, slow corner            820.7 fF (300)      28
antenna ratio                       489 (200)           3 nets
==================================  ==================  ==========================

The ECO's detours dominate setup, slew and capacitance. Hold is worse than the
project's extraction showed before the ECO (-0.113 ns), on lane registers near the
detoured nets.

The project's own checks on the final database: the scan shift passes on all eight
chains (754 x 6, 752 and 58 flops), the four-state run passes on the final netlist,
stalled power is 14.26% (10.249 of 71.883 mW, extracted parasitics), and utilization
is 52.48% of the L. The clock report fails on the SRAM advance. With extracted
parasitics the register latency is 1.85 ns at the slow corner against 2.79 ns
estimated at the tree stage, and the taps' advance shrinks with it: lane 0 reads
0.845 ns slow, lane 1 0.666 ns slow and 0.286 ns fast, lane 2 0.949 and 0.409 ns.
Every SRAM input still meets hold on the final database, by +0.340 ns at the slow
corner and +0.204 ns at the fast corner.
