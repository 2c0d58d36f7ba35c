Run 7: clock tree for the stalled power
=======================================

The project's stalled-power script ran the workload on the netlist after the tree,
with placement parasitics, at the typical corner. On run 6 the stalled window drew
16.8% of the busy window's standard-cell power, against the specification's 15%. The
clock group was more than half of it::

  Clock   (stalled)  7.546 mW  54.0%
  Clock   (busy)    32.128 mW

The tree builder treats each clock gate's clock pin as a macro sink. It builds one
H-tree of buf_16 over the whole die to the 68 gates (depth 9, 2,731 um of wire to
each sink on average), another to the 209 ungated registers, and balances the two with
111 delay buffers. All of it runs while the input stalls.

Run 7 repeated the tree stage of run 6 from the same placement with buf_4 and buf_8
only, a buf_8 root and 150 um between buffers. A further trial with
``-delay_buffer_derate 0.5`` placed the same 95 delay buffers and was stopped.

=====================================  ==========  ==========
Figure after the tree                  Run 6       Run 7
=====================================  ==========  ==========
clock power, busy window               32.13 mW    17.66 mW
clock power, stalled window            7.55 mW     4.39 mW
standard cells, busy window            83.01 mW    68.29 mW
standard cells, stalled window         13.97 mW    10.77 mW
stalled against busy                   16.83%      15.76%
delay buffers                          111         95
worst setup slack, slow corner         -0.258 ns   -0.551 ns
worst hold slack                       +0.017 ns   +0.028 ns
=====================================  ==========  ==========

The smaller tree cut the clock power by 42%, but the busy power fell too, so the figure
is still 0.52 mW over the limit. The rest of the stalled power is sequential (2.76 mW,
the ungated registers and the gates' own latches) and combinational (3.62 mW). Most
of the latter follows the feedback unit's tap read and update registers, which run
every cycle by the specification and keep 620 fanout buffers switching. Holding them
while the slot stalls is an RTL change and was not made in this session. Run 7 was
not routed, and its worse setup slack is in lane 1's multiplier, not on the clock.
