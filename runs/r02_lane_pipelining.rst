Run 2: lane pipelining
======================

The lanes were restructured for timing and measured by placing the whole block with
three lanes (``make place``, slow corner, ideal clocks, 0.22 ns setup uncertainty, 5%
derate, scan flip-flops).

Changes
-------

* Each lane counts slot cycles itself from the core reset and registers one-hot
  phases a cycle ahead of their use. The copies are named ``_copy`` and survive
  synthesis.
* The four 20x10 products use radix-4 Booth digits, registered a cycle after the read
  capture, followed by a carry-save reduction. The pipeline depth is unchanged.
* The accumulator is split into two 17-bit halves with a registered carry, and the
  slot's sum goes into a closed-sum register that the lane sum reads.
* The coefficient update takes two cycles, and the step size is applied when the
  regressor is registered.
* Lane 0 ORs the pair samples into the multiplier input, because its words 0 and 1
  hold zero samples, which removes a select in front of the multiplier.

Results
-------

=====================  ==================  ===============  ==========  =======
Lane RTL               Worst lane path     Failing lane     Block WNS   Cells
                                           endpoints
=====================  ==================  ===============  ==========  =======
before                 -8.26 ns            1,045            -10.28 ns   50,581
after                  -0.74 ns            22               -4.74 ns    41,821
after, repair_timing   +0.003 ns           0                0.00 ns     --
=====================  ==================  ===============  ==========  =======

The block's remaining worst paths after the lane changes are in the hub::

  u_feedback.update_tap -> u_feedback.u_update.term_re_of_re   -4.739
  slot_cycle -> u_error.part_high                              -4.549
  u_feedback.update_tap -> u_feedback.u_update.term_re_of_im   -4.079
  u_core_reset.release_n -> u_lanes.g_lane ... (recovery)      -0.200

The lane sum matched the model bit-exact in the lanes' unit testbench for three and
four lanes with 0 to 70% random stalls, and 24 injected RTL faults were caught. The
placement flow then ran only ``repair_design``. The experiment with
``repair_timing -setup`` on the placed database closed every path (347 cells upsized,
131 buffers, 0.2% area), so timing repair belongs in the placement stage.
