Run 5: first full pass on the estimated outline
===============================================

The RTL of commit 5630d94 went through the whole flow at eight threads on the outline
that the floorplan script derived from a cell-area estimate (die 1,978.56 x 1,421.28 um,
notch corner at 1,285.92, 854.28 um). Setup repair was switched on after the tree for
this run, since the placed trial netlist had met its gate.

Clock tree and utilization
--------------------------

After the tree and its repair the slow corner was within 2% of the period with the SRAM
advance in, which is the RTL freeze condition of the design review (finding 7)::

  lane 0 SRAM clock from delaynet_32_core_clk at 1.965 ns, registers at 3.212 ns
  tns max -0.095
  worst slack max -0.035
  worst slack min 0.032

The project's utilization script, which measures the L and not its bounding box, gave
58.5% after the tree. OpenROAD's ``report_design_area`` divides by the bounding box of
the core and had shown 50% (47% in run 4), so the outline had been sized too small.

===================================  =============
Figure after the tree                Run 5
===================================  =============
standard cells                       49,466
standard-cell area                   795,181 um2
SRAM area (six macros)               577,600 um2
L-shaped core                        2,346,291 um2
utilization of the L                 58.5%
worst setup slack, slow corner       -0.035 ns
worst hold slack                     +0.032 ns
===================================  =============

Global routing
--------------

The first attempt ran five rounds of antenna repair at global routing. The first round
found 143 violations and placed 245 diodes, the second placed 76 more, and the
incremental route after it ran for more than 20 minutes at one thread, disabling the
non-default rules of the lane clock nets one net at a time::

  [INFO GRT-0015] Inserted 76 diodes.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lanes.g_lane\[1\].u_lane.bundle_clk

The stage was stopped and limited to one round, with the rest left to the router. The
second attempt finished with no overflow (Metal2 at 43%, Metal3 at 39%), but the
global-route parasitics then showed the diodes' cost. Nets with diodes on every sink
broke the fanout limit of 8 (19 on one buffer), slews reached 3.4 ns and the worst
setup slack read -2.73 ns, because no ``repair_design`` ran after the repair. That
was added for the next run.

Outline
-------

This run's cell area fixed the outline of run 6 (see the specification's floorplan
section): 795,181 um2 of standard cells after the tree, 1.2% more for what global
routing added, and the SRAMs, at 52% of the L.
