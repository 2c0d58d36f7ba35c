Run 1: first synthesis and the lane count
=========================================

The first synthesis of the full RTL with four lanes (commit 4cfcb04) and the flow's
first placement on the derived L-shaped outline decided the lane count and showed
where the RTL had to be pipelined.

Cell count
----------

===================  ============  ========================================
``LANES``            Cells         Source
===================  ============  ========================================
4                    57,463        whole block, flow synthesis (Yosys, ABC)
4, lane array        28,528        lane array alone, unit synthesis
3, lane array        21,533        lane array alone, unit synthesis
3 (estimate)         about 50,500  whole block less the fourth lane
===================  ============  ========================================

Both counts lie well above the planned 33,000 cells, and three lanes come nearer to
it, so ``LANES`` was set to 3 (18 direct and 6 conjugate taps). The cases were
regenerated for three lanes, and every bench run passed bit-exact afterwards. The
later three-lane synthesis of run 2 gave 41,821 cells. The count of the four-lane
block rose to 64,216 when the flow enabled fast adders, which was not kept as the
reference.

Placed timing
-------------

With four lanes, after ``repair_design`` at the slow corner, the worst slack was
-20.5 ns and the hold slack -0.39 ns. A trial with ``repair_timing`` reached -6.8 ns
(TNS -7,780 ns, 2,541 failing endpoints). The report showed the cause::

  slot_cycle -> u_lanes accumulator_*, write data      -6.8 to -4.7 ns
  u_lanes.down_sample -> lane write data                -6.5 ns
  lane use_head_first -> multiplier stages              -5.7 ns
  error_re -> u_power.instant                           -5.5 ns
  decision_valid -> feedback b_re, b_im                 -5.5 ns
  lane_sum -> a                                         -3.5 ns

One 3-bit slot counter drove thousands of pins across the die, and Yosys merged the
per-unit copies of the counter and of ``slot_run`` into one flip-flop. Standard-cell
utilization came to 66% of the L-shaped core against 52%.

Fixes that followed: every unit keeps its own slot counter and registered phase
decodes, deliberately replicated registers carry ``_copy`` in their names and are kept
by the synthesis script, mux selects are registered ahead of the multipliers, and the
multimodulus error and the error power were moved into a pipelined error unit.
