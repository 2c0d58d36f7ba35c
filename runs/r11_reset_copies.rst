Run 11: reset copies and the lane step size
===========================================

Run 11 is the first full pass of the RTL of commit 6f44688: the core reset's release
stage replicated for each lane, the hub and the register file, and the step size
registered in each lane. It runs the flow of commits 591dfa2 and fad3ad8 from synthesis,
on the frozen outline.

RTL checks
----------

Both new assertions were seen to fail once on a bad copy of the RTL, each in a Verilator
build of the bench with the copy in place of the file:

::

  [18000] %Error: reset_late.sv:34: Assertion failed in dfe_tb.dut.u_core_reset.copy_check: reset release copies differ
  [1342000] %Error: step_late.sv:867: Assertion failed in dfe_tb.dut.u_lanes.g_lane[1].u_lane.step_check: lane 1 shifts a regressor by the step size of another slot

The first copy loads the last release flop from the first one, a cycle late (run
``core_reset``); the second enables the lane's step register in cycle 3 instead of
cycle 2 (run ``freeze_step``).

Synthesis and placement
-----------------------

Synthesis kept 646 replicated registers (640 before, five release copies and the
configuration synchronizer's one) and gave 41,678 cells. Global placement left all five
release copies beside the synchronizer, at about (370, 920) um, because it weighs nets
of thousands of pins lightly. Detailed placement now moves each copy and its two bypass
gates to the middle of its region's reset pins and takes off the buffers that placement
had hung on the region's net, and repair builds the net again from there:

::

  reset copies: u_core_reset.release_copy\[0\]$_DFF_PN0_ and 2 gates to (1586, 407) um, the middle of 1062 pins, 176 buffers removed
  reset copies: u_core_reset.release_copy\[1\]$_DFF_PN0_ and 2 gates to (973, 255) um, the middle of 1019 pins, 166 buffers removed
  reset copies: u_core_reset.release_copy\[2\]$_DFF_PN0_ and 2 gates to (324, 366) um, the middle of 1120 pins, 189 buffers removed
  reset copies: u_core_reset.release_copy\[3\]$_DFF_PN0_ and 2 gates to (840, 990) um, the middle of 2017 pins, 344 buffers removed
  reset copies: u_core_reset.release_copy\[4\]$_DFF_PN0_ and 2 gates to (205, 1271) um, the middle of 37 pins, 7 buffers removed
  [INFO RSZ-0027] Inserted 52 sg13g2_buf_4 input buffers.
  [INFO RSZ-0028] Inserted 93 sg13g2_buf_4 output buffers.
  reset delay: 6 reset pins behind rst_n take a delay cell

Recovery at placement, with ideal clocks, is +0.795 ns at the worst hub register, where
run 9 had needed 33 buffers in series.

Tree
----

::

  clock gates: 50 of 72 moved up, 72 buffers above them removed, 0 fanout buffers added
  clock gates: 72 gates and 16 branch heads balanced to 3.180 ns
  clock gates: 285 delay buffers added and 0 removed, 285 in chains, group means 3.130 to 3.258 ns, registers 2.862 to 3.298 ns
  lane 0 SRAM advance 1.016 ns slow, 0.452 ns fast
  lane 1 SRAM advance 1.052 ns slow, 0.446 ns fast

======================================  ==========  ==========
Figure after the tree (estimate)        Slow        Fast
======================================  ==========  ==========
worst setup slack                       -0.056      +2.483
worst hold slack                        +0.125      +0.021
register latency                        3.201       1.420
spread at the registers                 0.558       0.262
SRAM advance, lanes 0/1/2               1.03/1.12/  0.45/0.48/
                                        1.05        0.39
======================================  ==========  ==========

The RTL freeze condition (setup after the tree within 2% of the period) holds at
-0.056 ns.

Global route
------------

The first global route left the five reset bypass gates, now in their regions, on one
unbuffered net from the test-mode gate, at a slew of 5.7 ns:

::

  _47898_/B1                              2.51    5.69   -3.19 (VIOLATED)
  _47896_/B1                              2.51    5.67   -3.17 (VIOLATED)

Repair leaves nets under case analysis alone, and ``test_mode`` is held at 0 in the
functional constraints. The stage now releases both enables while it repairs (commit
fad3ad8), and ran again from the tree's database: no overflow, no slew or capacitance
violation, 75 antenna diodes.

======================================  ==============  ===============================
Figure at global route, slow corner     Run 11          Worst endpoints
======================================  ==============  ===============================
worst setup slack                       -0.562 ns       ``lane_sum_im[35]``, error unit
                                                        ``mma_im[10]``, feedback
                                                        ``product_re[29]``
total negative slack                    -10.4 ns
worst hold slack                        -0.320 ns       scan inputs (``SCD``) of lane 0's
                                                        hold and bundle registers
worst recovery slack                    +0.29 ns        feedback ``history`` registers
design area                             1,396,549 um2
======================================  ==============  ===============================

The step-size path of run 9 and run 10 (lane ``regressor`` from the hub's ``upd_mu``,
-1.38 ns at global route in run 10) is gone, and recovery is met. By the offset that
run 9 measured (specification, Parasitics), sign-off would read setup about 0.54 ns worse
than global route.

Detailed route
--------------

The detailed route at ten threads (``make gds``) went 19,999, 6,374, 5,846, 786, 428,
411, 411, 392, 265, 95 for several iterations and 53 in its fourteenth (Metal spacing and
shorts on Metal2 to Metal5), where run 10 on run 9's placement had reached 150 and 8
by its fourth. It had not finished after two and a half hours when this record was
written, so run 11 has no routed database, extraction or sign-off
yet, and the ECO, final and sign-off stages were not run.

.. image:: img/run11_global_route.png
