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

A later session ran detailed routing again from the same global-route database at
twelve threads. It ended with no violation after 17 iterations (20,407, 6,015, 5,401,
190, 30 and then 27 to 8 until the last), and one round of antenna repair took the 30
antenna nets the router left to none. The routing stage took 47 minutes, at a peak of
4.8 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Extracted timing
----------------

The routed database was extracted with the platform's rules in a session of its own
and its SPEF read back::

  tns max -21.053
  worst slack max -0.695
  worst slack min -0.123

The same extraction read in the session that ran it gave +1.104 ns of setup and
-0.076 ns of hold, 1.8 ns apart on the worst path, so the stages now read the written
SPEF. Of the 85 setup endpoints below zero, 45 are recovery checks from the core reset's
release register (-0.655 ns). Its net reaches about 5,000 reset pins through 33 buffers
in series, most of them long-wire repeaters. Another 26 start at the hub's ``upd_mu``
register, which reaches the lanes' update logic combinationally in cycle 3, since a lane
takes the step size from the port before its bundle register loads (``step_mu``). That
path crosses the lane row twice through 20 repeaters (-0.695 ns). The rest are lane
paths of about 24 logic levels that lose 0.34 ns to the clock spread.

ECO stage
---------

The ECO stage had never run on a routed database, and it stopped six times before it
reached its detailed route. Each stop led to a change in the committed stage:

==========================================  =============================================
Stop                                        Change
==========================================  =============================================
repair_design: RSZ-0074, a net whose route  repair_design left out of the ECO stage
the incremental router did not restore
timing paths read after the first edit      endpoints read before any edit
(segmentation fault)
global_route -end_incremental: GRT-0116     routing adjustments as in global routing,
                                            congestion allowed
detailed_route: DRT-1010, non-orthogonal    extraction in a session of its own
wires after extraction in the session
repair_timing -setup: segmentation fault    no setup repair in the ECO stage
with the SPEF read
detailed_route after repair_antennas:       antennas reported, not repaired, after the
DRT-0352, congested guides                  ECO route
==========================================  =============================================

In the last attempt, hold repair placed 10 buffers and left no endpoint below zero on
the SPEF's figures, and the ECO's detailed route of the 869 nets on moved or new cells
ended with no violation in five iterations (4,795, 1,743, 1,684, 12, 0). Eight nets then
broke the antenna rules, and the antenna round stopped at DRT-0352. Run 8 was left
there, without a final database or GDS, since run 9 carries the same placement with
the new clock structure.

With placement parasitics after the tree, the worst hold slack at an SRAM input is
+0.169 ns at the slow corner and +0.051 ns at the fast corner (lane 2's ``B_DIN[6]``),
so the short advance of lane 2 is covered by hold repair.
