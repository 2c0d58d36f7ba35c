Run 38: release 2.1
===================

``make -k -j2 signoff THREADS=8`` in a clean clone of 0df7fd6 with an empty build folder,
from 06:07 to 07:50. 0df7fd6 is the flow of runs 36 and 37 with the antenna mend of the
trim and ECO stages. Every stage ran, and sign-off's antenna check passed, but the check
failed on the row of ``signoff/pending`` that run 34's violation had left::

  FAIL  antenna      1 of 2 items passed, 49 s
          fail pending/*: nothing fails under the pending row dfe:antenna: remove the row

The sign-off command was stopped there, before its design rule check had ended.
2650905 removes the row and changes nothing else. The clone was moved to 2650905, and
``make -k -j2 signoff THREADS=8`` ran again on run 38's folder from 07:51 to 08:28. No
stage ran, since no stage's inputs had changed, and the command gave SIGNOFF PASS with
all nine own steps passing. ``signoff run signoff/dfe.toml --release`` then ran on the
same database from the main checkout with its own ``--out``.

Stages
------

Synthesis gave release 2.0's netlist again (42,581 cells, SHA-256 8306097606f2...), and
the stages up to the route equal run 37's, which ran the same files at seven threads.
The route stage inserted 49,009 decap cells (1.619 nF) and removed 19 for antenna diodes,
and its detailed route ended with no violation. The trim rounds changed 12, 1 and 0
cells and removed 4 decap cells. The first round added six balancing cells and gave two
lanes new SRAM clock cells, and its route left ``clock_fan_net_west_1`` breaking an
antenna rule at the new ``clock_bal_free_west_1_2``, which the new mend repaired::

  clock trim: round 1, 123 branches, registers from 3.052 to 3.547 ns at the slow corner (spread 0.495), window 3.122 to 3.472 ns, 8 branches outside
  eco route: diode antenna_trim_1_0 on clock_fan_net_west_1 beside clock_bal_free_west_1_2/A
  clock trim: round 3, 123 branches, registers from 3.132 to 3.467 ns at the slow corner (spread 0.335), window 3.132 to 3.482 ns, 0 branches outside

The ECO stage added 25 cells (four electrical repairs and their buffers, no hold cell),
routed 50 nets again, drew the top level again with its rule and found no antenna
violation. No rerouted net grew past its bound in any round.

Results
-------

``make signoff`` on 2650905::

  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record
  signoff: 9 passed, 0 failed

==========================================  ========================  ======================
Figure                                      Run 38                    Run 31 (release 2.0)
==========================================  ========================  ======================
Clock spread, slow / fast                   0.335 / 0.163 ns          0.385 / 0.163 ns
SRAM advance, slow (lanes 0, 1, 2)          1.075, 1.071, 1.097 ns    0.979, 0.976, 1.032 ns
SRAM advance, fast                          0.417, 0.417, 0.432 ns    0.383, 0.381, 0.402 ns
Least advance room                          52 ps (lane 2 slow)       31 ps (lane 1 fast)
``clock_power_mw``                          11.60 mW                  11.54 mW
Stalled power, final                        13.00%, 8.509 mW          13.01%, 8.473 mW
Stalled power, tree stage                   13.55%, 8.781 mW          13.55%, 8.766 mW
Utilization                                 52.56%                    51.80%
Setup / hold slack                          +0.695 / +0.030 ns        +0.730 / +0.020 ns
Mean register latency, slow / fast          3.306 / 1.363 ns          3.179 / 1.310 ns
Hold buffers, worst SRAM input slew         171; 0.581 ns             180; 0.564 ns
Clock slew, port skew (func)                88.6 ps; 0.160 ns         89.7 ps; 0.200 ns
Total power, static IR drop                 105.02 mW; 0.134%         104.65 mW; 0.091%
Top-level wire at the default width         0.0 um                    all of it (run 32)
Spare cells                                 868 in 62 clusters        none
Decap on the final database                 49,005 cells, 1.619 nF    none
==========================================  ========================  ======================

The tree holds 7 top-level buffers, 7 tap roots, 20 fan-out buffers, 72 clock gates and
33 clones, 1,556 subtree buffers, 443 balancing cells and 9 SRAM clock cells. The scan
chains hold 799 flops in each of chains 0 to 5, 796 in chain 6 and 59 in chain 7, and
the 124 spare flops are left out. The farthest register lies 144.8 um from a cluster.

.. image:: img/run38_final_units.png

Release checks
--------------

``signoff run signoff/dfe.toml -D build=... -j 8 --release`` from the main checkout at
b09ee9e (``runs/signoff.csv`` holding run 38's recorded figures), with its own ``--out``,
from 08:22 to 08:40::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 31 passed; not applicable: frozen, levels, faults

The same run at 0229dad, the release commit, from 08:44 to 08:59, gave the same verdict.
CI (``bash .ci/run``) passed 8 of 8 steps with an empty HOME on a clean clone of 0229dad.

In run 38's clone, after the sign-off: ``make handoff`` passed 50 of 50 read-back checks,
the abstract equal to release 1.4.1's in outline, 152 pins and 12 obstructions, and the
spare list among the views. ``make correlation`` passed at both corners, the mean within
0.012 ns and every tap point within 0.018 ns of the extraction (equal to run 37's, whose
stages up to the route are the same). ``spare-report-fails``, ``decap-report-fails``,
``clock-report-fails``, ``clock-report-width-fails``, ``scan-shift-fails``,
``handoff-fails`` and ``correlation-fails`` each ended with exit 0, so every check failed
on its bad input as required.
