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
==========================================  ==========  ==========
