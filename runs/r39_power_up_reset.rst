Run 39: the power-up reset repair
=================================

The register file waited for the reload of the held settings before the first slot
after a core reset, and the reload needed the configuration side out of reset. With
``cfg_rst_n`` released 100 to 240 ns after ``rst_n`` and a 17 Msym/s source, the first
slot ran at edge 43 instead of 27 and 2 to 5 samples were dropped; with ``cfg_rst_n``
held longer, every sample after the eighth was dropped. 791cbcd lets the core run on
the register reset values while ``cfg_run_sync`` is low at a slot boundary, and the
reload that follows counts as the load after the configuration reset. The RTL change
needs a new layout, so the whole flow ran again.

``make -k -j2 signoff THREADS=8`` in a clean clone of 791cbcd with an empty build folder,
from 19:31 to 21:24. The bench of 791cbcd still held the two checks of the old behaviour
(no symbol while the configuration reset is held after a core reset, and
``STATUS.overflow`` set after it), so the sign-off command failed on them alone::

  FAIL  bench        15 of 16 items passed, 692 s
          fail run/test=core_reset: BENCH FAIL, after: ERROR core_reset: 7 symbols delivered after the core reset while the configuration reset was held
  SIGNOFF FAIL dfe (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

Every layout check passed. The run was stopped in its own steps, and a clean clone of
c9a7391 (the bench's new cases and the updated case, the model wrapper's mend and the
documents; no stage input changed) ran ``make -k -j2 signoff THREADS=8`` on run 39's
folder from 21:26. No stage ran.

Stages
------

Synthesis gave 42,748 cells (SHA-256 e68ca6b95ca6...), 167 more than release 2.1's
netlist. The route stage inserted 48,897 decap cells (1.618 nF, 49.3% of the free sites)
and its detailed route ended with no violation. The trim rounds changed 12, 1 and 0
cells::

  clock trim: round 1, 128 branches, registers from 3.034 to 3.622 ns at the slow corner (spread 0.588), window 3.134 to 3.484 ns, 9 branches outside
  clock trim: round 3, 128 branches, registers from 3.128 to 3.484 ns at the slow corner (spread 0.357), window 3.128 to 3.478 ns, 1 branches outside

The ECO stage started from -0.028 ns of hold, inserted 14 hold buffers (36 endpoints),
mended five electrical violations (three fanouts of 9 and two slews at lane 1's SRAM
inputs), added 41 cells in all and routed 578 nets again, with no net over its growth
bound.

Results
-------

``make signoff`` on c9a7391::

  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record

The clock report fails on lane 1's SRAM advance at the fast corner, 40 to 43 ps inside
its window against the guard of 50 ps::

  FAIL sram_advance u_lanes.g_lane[1].u_lane.u_mem.u_sram_im.u_macro/A_CLK fast: 0.390 ns, 0.040 ns inside the window 0.35 to 0.65 ns, at least 0.050 ns needed

The trim rounds chose lane 1's trim, delay and buffer masters again in each round. Round
1 predicted 0.053 ns of room for sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd2_1 and
sg13g2_buf_8, and the extraction gave 0.042 ns; the later rounds kept those masters. A
search over all 100 combinations on the final database found none with more room whose
slew at the SRAM clock pins stays under 0.2 ns: the best, with an sg13g2_buf_4, had 60 ps
at 0.213 ns of slew. A swap from sd2 to sd1 moves the slow advance 83 ps and the fast one
40 ps, and the lane's two advances lie a ratio of 2.7 apart, so every step that lifts the
fast advance by 10 ps takes the slow one past its own guard. A trial of one more cell
between the delay cell and the buffer (sg13g2_buf_1, buf_2 or dlygate4sd1) on the trim
stage's database predicted at most 54 ps, within the 11 ps that the prediction had
missed by in round 1. The trial also stopped the ECO stage's hold repair with
EST-0104 (inconsistent parasitics state), since the search had estimated nets in that
session. It was not kept, and ``signoff/pending`` lists the miss as ``sram_advance``.

The other own steps pass::

  PASS stalled_power: 13.03% of full load, 8.604 mW stalled
  PASS stalled_power: 13.66% of full load, 8.864 mW stalled
  utilization: 52.65% of the L-shaped core (target 52%, within 1 point)
  PASS spare_reach: 5757 registers, the farthest 144.4 um from a cluster (u_lanes.g_lane\[2\].u_lane.upper_stage\[9\]$_DFF_PN0_), limit 150 um
  signoff: 8 passed, 1 failed


==========================================  ========================  ======================
Figure                                      Run 39                    Run 38 (release 2.1)
==========================================  ========================  ======================
Synthesized cells                           42,748                    42,581
Clock spread, slow / fast                   0.387 / 0.227 ns          0.335 / 0.163 ns
SRAM advance, slow (lanes 0, 1, 2)          1.067, 1.058, 1.077 ns    1.075, 1.071, 1.097 ns
SRAM advance, fast                          0.423, 0.390, 0.421 ns    0.417, 0.417, 0.432 ns
Least advance room                          40 ps (lane 1 fast)       52 ps (lane 2 slow)
``clock_power_mw``                          11.59 mW                  11.60 mW
Stalled power, final                        13.03%, 8.604 mW          13.00%, 8.509 mW
Stalled power, tree stage                   13.66%, 8.864 mW          13.55%, 8.781 mW
Utilization                                 52.65%                    52.56%
Setup / hold slack                          +0.452 / +0.022 ns        +0.695 / +0.030 ns
Mean register latency, slow / fast          3.311 / 1.365 ns          3.306 / 1.363 ns
Hold buffers, worst SRAM input slew         207; 0.550 ns             171; 0.581 ns
Clock slew, port skew (func)                101.1 ps; 0.203 ns        88.6 ps; 0.160 ns
Total power, static IR drop                 105.68 mW; 0.145%         105.02 mW; 0.134%
Top-level wire at the default width         0.0 um                    0.0 um
Spare cells                                 854 in 61 clusters        868 in 62 clusters
Decap on the final database                 48,894 cells, 1.618 nF    49,005 cells, 1.619 nF
==========================================  ========================  ======================

The tree holds 7 top-level buffers, 7 tap roots, 21 fan-out buffers, 72 clock gates and
35 clones, 1,493 subtree buffers, 461 balancing cells and 9 SRAM clock cells.

.. image:: img/run39_final_units.png

Release checks
--------------

``signoff run signoff/dfe.toml -D build=... -j 6 --release`` from the main checkout at
b567b64 (``runs/signoff.csv`` holding run 39's recorded figures), with its own
``--out``, from 22:20 to 22:49::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 31 passed; not applicable: frozen, levels, faults

In run 39's clone, after the sign-off: ``make handoff`` passed 50 of 50 read-back
checks, the abstract equal to release 1.4.1's in outline, 152 pins and 12 obstructions.
``make correlation`` passed at both corners, the mean within 0.021 ns and every tap point
within 0.026 ns of the extraction. ``spare-report-fails``, ``decap-report-fails``,
``clock-report-fails``, ``clock-report-width-fails``, ``scan-shift-fails``,
``handoff-fails`` and ``correlation-fails`` each ended with exit 0, so every check failed
on its bad input as required. CI (``bash .ci/run``) passed 8 of 8 steps with an empty HOME
on a clean clone of 676de9a, the release commit.
