Run 34: the clean run of 3355b5f
================================

Four earlier starts were stopped. Those of d474840 and 93067bf were stopped within five
minutes for the ECO stage's fallback over decap and then a row height in it. The first
start of 514dca1 was stopped after 38 minutes, in detailed routing, to free the cores for
the global-route balance trials of run 33's record, and the second within three minutes
for the spare cells' supply fix. The start of 3355b5f is the run recorded here.

``make -k -j2 signoff THREADS=8`` in a clean clone of 3355b5f with an empty build folder,
from 00:53 to 02:58 (with other runs beside it for part of the time). It is release 2.1's
flow with the fixes of run 33: decap packed in its gaps, the ECO stage's fallback over
decap, and the spare cells' supply pins joined before dont_touch. It ended with SIGNOFF
FAIL on one antenna violation and the clock report failing the spread, so it is not a
release. Seven of the nine own steps passed.

Stages
------

Synthesis gave release 2.0's netlist again (42,581 cells, SHA-256 8306097606f2...), and
the placement and tree stages equal run 33's (62 clusters, 868 spare cells, 15 ``core_clk``
and 2 ``cfg_clk`` leaf buffers). Global route had no overflow. The route stage inserted
49,032 decap cells (1.620 nF, 49.3% of the free sites), and detailed routing ended with
no violation. The trim rounds made 63, 10 and 4 swaps and removed 3 decap cells. Lane 0
came out of routing below its windows and was trimmed twice, as in run 33::

  clock trim: lane 0 advance 0.826 ns slow and 0.312 ns fast, -0.038 ns inside the windows
  clock trim: lane 0 advance 0.966 ns slow and 0.382 ns fast, 0.032 ns inside the windows
  clock trim: lane 0 advance 1.074 ns slow and 0.425 ns fast, 0.075 ns inside the windows

The ECO stage legalized its 61 new cells at the first attempt, removed no decap, drew the
top level again with its rule, and its route ended with no violation; no rerouted net
grew past its bound.

Results
-------

``signoff run signoff/dfe.toml --record``::

  FAIL  antenna      0 of 1 items passed, 242 s
          fail nets: 1 nets break an antenna rule: net11197 on Metal2 at output11108/A (ratio 250.16, at most 200.00)
  PASS  lvs          10 of 10 items passed, 581 s
  PASS  drc          3 of 3 items passed, 1635 s
  SIGNOFF FAIL dfe (not signed off): 28 passed; failed: antenna; not applicable: lock, frozen, levels, faults, record

The project's steps::

  PASS stalled_power: 12.99% of full load, 8.514 mW stalled
  PASS stalled_power: 13.55% of full load, 8.781 mW stalled        (tree stage)
  utilization: 52.57% of the L-shaped core (target 52%, within 1 point)
  FAIL clock_spread core_clk slow: 0.427 ns, limit 0.40 ns
  decap inserted at routing: 49032, removed since: 3               PASS decap
  PASS spare_reach: 5754 registers, the farthest 144.8 um from a cluster
  PASS spare_clock_leaves: 48 leaves with room and 17 leaf buffers, clusters without: 0
  signoff: 7 passed, 2 failed

Scan shift (the 124 listed spare flops left out) and the four-state runs passed.
``make handoff`` on the final database passed 50 of 50 read-back checks, the spare list
among the views and the abstract equal to release 1.4.1's (and so release 2.0's) in
outline, pins and obstructions.

Antenna. The route stage's three antenna rounds left ``net11197`` (the net into the port
buffer ``output11108``) at a ratio of 250, and the stage went on. With the decap packed in
its gaps the repair found no room for a diode that helped. 83229cc clears the decap
within 10 um of such a cell from the second round on. One more round on run 34's routed
database in a session of its own, with 18 decap cells cleared, left no violation
(``Found 0 net violations``, detailed route 0 violations). No clean run of 83229cc was
made.

Spread. The same branches as in run 33 stayed off the target with no swap that helped
(run 33's record, The spread at global route): the latest registers (3.534 ns) are lane
1's pipeline branch, 0.13 ns late behind one ``sg13g2_dlygate4sd3_1``, and the earliest
(3.107 ns) are in lane 2's ungated groups behind chains at their longest.

==========================================  ====================  =====================
Figure                                      Run 31 (release 2.0)  Run 34
==========================================  ====================  =====================
clock spread, slow / fast (ns)              0.385 / 0.163         0.427 / 0.189
``clock_power_mw``                          11.54                 11.60
stalled power, final (share, mW)            13.01%, 8.473         12.99%, 8.514
stalled power, tree stage (share, mW)       13.55%, 8.766         13.55%, 8.781
SRAM advance, slow (lanes 0/1/2, ns)        0.979/0.976/1.032     1.079/1.072/1.092
SRAM advance, fast (lanes 0/1/2, ns)        0.383/0.381/0.402     0.426/0.417/0.430
least room to a window edge                 30 ps                 58 ps (lane 2 slow)
top-level wire at the default width         all of it (run 32)    0.0 um on Metal3-5
spare cells                                 none                  868 in 62 clusters
decap on the final database                 none                  49,029 cells, 1.620 nF
utilization                                 51.80%                52.57%
setup / hold slack (ns)                     +0.730 / +0.020       +0.668 / +0.033
mean register latency, slow / fast (ns)     3.179 / 1.310         3.298 / 1.360
hold buffers (clock report)                 180                   210
worst SRAM input slew, slow (ns)            0.564                 0.583 (``A_MEN``)
total power (mW)                            104.65                105.05
IR drop                                     0.091%                0.131%
antenna violations in sign-off              0                     1
==========================================  ====================  =====================

Tree cells of run 34: top level 7, tap roots 7, fan-out level 20, gates 72 and clones 33,
subtree buffers 1,556, balancing cells 436, SRAM clock cells 9.

Run 34's final database, units in colour, spare cells in brown, the top level in yellow:

.. image:: img/run34_final_units.png

``make correlation`` on run 34, after the sign-off, compared the calibrated global-route
estimate of ``5_1_grt.odb`` with the extraction of ``5_route.odb`` and failed on one
figure::

  FAIL correlation slow   mean   global route 3.431 ns, extracted 3.325 ns, error +0.106 ns
  PASS correlation slow   lane1  global route 0.887 ns, extracted 0.811 ns, error +0.076 ns
  PASS correlation fast   mean   global route 1.416 ns, extracted 1.371 ns, error +0.045 ns

Every tap point lay within 0.083 ns at the slow corner and every figure within 0.045 ns
at the fast one (release 2.0's estimate read 0.48 ns high on the mean).

Not run on run 34: ``signoff run --release``, the fault cases of the new checks
(``spare-report-fails``, ``decap-report-fails``, ``clock-report-width-fails``,
``scan-shift-fails``, ``handoff-fails``), which were run on the trial databases only,
and CI on 3355b5f itself (CI passed 8 of 8 with an empty HOME on clean clones of ec5fd3a and of f20ddb7, which adds only the antenna fix and documents).
