Run 31: release 2.0 from an empty build folder
===============================================

Run 31 is ``make -k -j2 signoff THREADS=8`` in a clean clone of 607d2c3 whose ``build``
was a link to an empty folder, so every stage ran in it. It started at 18:34 and
ended at 20:13 with exit status 0: SIGNOFF PASS and all seven of the project's own
steps passing. Its flow files are release 2.0's; the commits after 607d2c3 change
documents and ``runs/signoff.csv`` only.

Stages
------

==========================  ==========  ================================================
Stage                       Time        Result
==========================  ==========  ================================================
synthesis                   27 s        42,581 cells
floorplan                   2 s
global placement            83 s
detailed placement          53 s
clock tree                  136 s       spread 0.229/0.136 ns, advances 1.07 to 1.08 ns
                                        slow and 0.41 ns fast on placement estimates
balancing on global route   87 s
global route and repair     234 s       no overflow, setup +0.438 ns, hold -0.002 ns
detailed route              1,361 s     0 violations
extraction and 3 trim       1,439 s     55, 13 and 1 moves; every incremental route
rounds                                  ended with 0 violations
ECO stage                   366 s       routed hold -0.031 ns repaired; 53 cells added,
                                        106 nets routed again, 0 violations
final                       54 s
GDS                         6 s
==========================  ==========  ================================================

The trim rounds (``build/dfe/reports/5_2_clock_trim_<n>.txt``)::

  clock trim: round 1, 123 branches from 2.989 to 3.521 ns at the slow corner, weighted median 3.176, lowest reachable 3.208, target 3.208
  clock trim: lane 1 sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_16, predicted advance 0.975 ns slow and 0.380 ns fast, 0.030 ns inside the windows
  clock trim: round 1, 55 moves
  clock trim: round 2, 123 branches from 3.045 to 3.337 ns at the slow corner, weighted median 3.176, lowest reachable 3.216, target 3.216
  clock trim: round 2, 13 moves
  clock trim: round 3, 123 branches from 3.045 to 3.350 ns at the slow corner, weighted median 3.190, lowest reachable 3.216, target 3.216
  clock trim: round 3, 1 moves
  net_growth: 110 rerouted nets, 0 new, 0 over the bound

Sign-off
--------

``signoff run signoff/dfe.toml --record`` (the Makefile's ``signoff-command``)::

  PASS  drc          3 of 3 items passed, 1426 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record

(``lock`` compares the bench with a locked copy that lies outside the clone, so it was
not applicable there; the ``--release`` run below, from the main checkout, ran it.)

Sign-off's figures (``build/dfe/signoff/report.json``): setup +0.730 ns and hold +0.020
ns (``func``, fast corner), clock power 11.54 mW against the goal of 15.88 mW, total
power 104.65 mW, port skew 0.200 ns, clock slew 89.7 ps, clock skew 0.366 ns, IR drop
0.091%, 0 DRC and router violations, 42,581 cells after synthesis and 51,185 placed,
cell area 792,737 um2.

The project's own steps::

  scan shift PASS   (799 x 6, 796 and 59 flops)
  FOURSTATE PASS rtl, FOURSTATE PASS 6_final
  stalled standard-cell power 8.473 mW (limit 10.398 mW) against 65.139 mW at full load: 13.01% (limit 15%)
  stalled standard-cell power 8.766 mW (limit 10.398 mW) against 64.701 mW at full load: 13.55% (limit 15%)   [tree stage, placement estimates]
  utilization: 51.80% of the L-shaped core (target 52%, within 1 point)
  clock_report: 0 failed
  signoff: 7 passed, 0 failed

In the stalled window the top level, the tap roots and the fan-out level (34 cells)
draw 0.968 mW on the final database and 1.143 mW at the tree stage.

Clock report on the final database::

  core_clk slow      0.385     0.40    3.179
  core_clk fast      0.163     0.25    1.310
  advances, slow / fast: lane 0 0.979 / 0.383, lane 1 0.976 / 0.381, lane 2 1.032 / 0.402 ns
  worst SRAM input slew, slow: 0.564 ns at u_lanes.g_lane[1].u_lane.u_mem.u_sram_im.u_macro/A_ADDR[2]

  tree cells            count     area_um2
  top level                 7        317.5
  tap roots                 7        165.1
  fan-out level            20        290.3
  clock gates              72       2220.8
  gate clones              33       1017.9
  subtree buffers        1539      22338.9
  balancing cells         431       6296.0
  SRAM taps                 9        201.4
  hold buffers            180       2939.3

Gate enables: none of the 105 keeps less than 0.5 ns of setup slack; the worst is
``u_input.g_entry[1]`` at 1.068 ns on the tree stage's estimates and
``u_input.g_entry[3]`` at 0.713 ns on the final extraction (a probe of the
``GATE`` pins' slack, run for this record).

``signoff run signoff/dfe.toml --release`` on run 31's database, from the main
checkout at the commit that records run 31's figures in ``runs/signoff.csv``, with its
own ``--out``::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 31 passed; not applicable: frozen, levels, faults

Hand-off
--------

``make handoff`` in the run's clone built every view and passed 47 of 47 read-back
checks, among them the comparison of the abstract with release 1.4.1's committed
digest::

  PASS lef_same_outline: BLOCK 2100.480 x 1508.220 um with 2 overlap rectangles, only in the reference: 0 , only here: 0
  PASS lef_same_pins: 152 pins against 152, missing: 0 , added: 0 , changed: 0
  PASS lef_same_obstructions: 12 rectangles against 12, only in the reference: 0 , only here: 0
  PASS model_slow_insertion: clk min model 1.9706, netlist 1.9706, clk max model 3.1959, netlist 3.1958, ...

Correlation
-----------

``scripts/correlation.tcl`` was run stage by stage on run 30's databases (equal to run
31's up to routing in all but the trim stage's code), by hand rather than through
``make correlation``, since that folder's stage stamps were stale::

  label     corner  setup   tns   hold   latency  spread  SRAM advance by lane
  4_cts     slow    0.827   0.0   0.152  3.539    0.229   1.078/1.079/1.067
  5_1_grt   slow    0.340   0.0   0.132  3.640    0.432   1.062/1.133/1.008
  5_route   slow    0.622   0.0  -0.038  3.164    0.633   0.940/1.003/0.962
  4_cts     fast    2.399   0.0   0.031  1.554    0.136   0.406/0.410/0.414
  5_1_grt   fast    2.558   0.0   0.018  1.576    0.189   0.398/0.439/0.377
  5_route   fast    2.573   0.0  -0.038  1.302    0.237   0.364/0.398/0.367

The global-route estimate reads the mean latency 0.48 ns above the extraction and the
tap points about 0.33 ns above it (the top level's wires have the non-default rule's
double width, which the estimate does not know). The balancing at global route is
therefore not the last word: the trim rounds on the extraction set the branches. The
row for the placed database (before the tree) times the unbuffered clock net and says
nothing about the tree; it is left out here.

.. image:: img/run31_final_units.png

The final database with the units in colour (``make picture-units``): lanes 0, 1 and 2
in green, orange and cyan, the lane sum in magenta, the feedback section in red, the
slicer and error in pink, the input stage and stall control in blue, the output stage
in turquoise, the register file in lime, the SRAMs as outlines and the clock's top
level in yellow.
