Run 8: lane channels from the core's width
==========================================

Run 8 is run 7 (the buf_4 and buf_8 tree) with the lane row spread over the core's
width. The channels were sized from one lane's synthesized area with 12% growth at half
fill (306.24 um), but the lanes of run 6 held 136,000 to 166,000 um2 of cells each,
while the 330 um east of lane 0 under the notch stayed empty. The row now leaves a
corridor of 130 um at the east end for the soft-symbol pins and output registers, and
the three channels share the rest, 372.96 um each. Run 8 ran at twelve threads.

==========================================  ==========  ==========
Figure                                      Run 6d      Run 8
==========================================  ==========  ==========
lane channel width                          306.24 um   372.96 um
utilization of the L at global placement    47.4%       48.6%
worst setup slack after placement           -0.072 ns   -0.197 ns
total negative slack after placement        -0.389 ns   -0.734 ns
worst setup slack after the tree            -0.258 ns   -0.014 ns
total negative slack after the tree         -0.874 ns   -0.023 ns
worst hold slack after the tree             +0.017 ns   +0.031 ns
delay buffers in the tree                   111         87
core_clk spread at the registers, slow      0.536 ns    0.386 ns
core_clk spread at the registers, fast      0.402 ns    0.219 ns
SRAM advance, slow                          0.95-1.11   0.82-0.99
SRAM advance, fast                          0.44-0.70   0.31-0.42
==========================================  ==========  ==========

After the tree the slow corner is within 2% of the period on the derived outline too
(-0.014 ns, against -0.145 ns). The clock report fails on lane 2's SRAM advance
(0.815 ns slow, 0.315 ns fast, below the windows of 0.85 and 0.35 ns), because lanes 1
and 2 took their taps from the same tree net and lane 2's pair lies a lane pitch (652 um) further
west. Hold repair then covers the SRAM inputs (worst hold +0.031 ns over every
endpoint).

The stalled-power script on the netlist after the tree, with placement parasitics, read
10.734 mW in the stalled window against 68.619 mW in the busy window, 15.64%, against
15.76% in run 7 and the specification's 15%.

Global routing
--------------

Global routing finished with no overflow (Metal2 at 39%, Metal3 at 38%). Setup repair
by sizing ended at -0.388 ns on global-route parasitics, 48 hold buffers and 102
antenna diodes were placed, and the repair after the diodes added 302 buffers::

  tns max -18.227
  worst slack max -0.542
  worst slack min 0.008
  Design area 1382861 um^2

One clock buffer on the slicer's decision clock drives ten loads against the limit of
8. The cells fill the L to 52.3%, within a point of the outline's 52%, and the lane
channels are less crowded than in run 6:

==========================  ==========  ==========
Region                      Run 6d      Run 8
==========================  ==========  ==========
lane 2 channel              68%         57%
lane 1 channel              83%         69%
lane 0 channel              78%         55%
east strip or corridor      1%          2%
band above the lanes        33%         29%
==========================  ==========  ==========

.. image:: img/run8_global_route.png

Lane 1 is still the fullest channel. Detailed routing was started at twelve threads.
Its first iteration took 11 minutes, against 31 minutes for 40% of it in run 6, and
ended with a count like run 5's::

  [INFO DRT-0199]   Number of violations = 20407.
  [INFO DRT-0267] cpu time = 01:43:02, elapsed time = 00:11:25, memory = 3408.03 (MB)

The session ended during its second iteration, so there is no routed database.

With placement parasitics after the tree, the worst hold slack at an SRAM input is
+0.169 ns at the slow corner and +0.051 ns at the fast corner (lane 2's ``B_DIN[6]``),
so the short advance of lane 2 is covered by hold repair.
