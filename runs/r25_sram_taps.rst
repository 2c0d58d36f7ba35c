Runs 25 and 26: SRAM taps on extracted parasitics, clock gates cloned by channel
================================================================================

Release 1.1 (run 20) missed one of the project's own checks, the clock report: lane 1's
SRAM clock advance was 0.325 ns at the fast corner, 25 ps under its 0.35 to 0.65 ns
window. The taps are chosen at the tree stage on placement estimates, and routing moved
the advance by up to 0.22 ns from them (``make correlation`` on run 20). Run 25 sets the
taps again on the routed database, from its extracted parasitics. Run 26 tries one
more fix for the clock spread at the registers: clock gates cloned where their
registers stand on both sides of an SRAM pair.

Run 25: the same routed database, SRAM taps set again
-----------------------------------------------------

Run 25's build folder is run 20's, copied up to the detailed route (synthesis to
``5_route.odb``, whose stage inputs are unchanged since 4064722), with the stage hashes
written again for the new folder's name; from the ECO stage on, every stage ran in it
at eight threads. Three versions of the new stage ran there, each from a clean checkout
with ``make signoff``:

- 2aad16c, one pass. Lane 1 was the only lane outside its window's guard (0.872 ns slow,
  0.325 ns fast, on ``delaynet_89_core_clk``, which also feeds lane 2's tap). Of eight
  candidate nets, ``delaynet_88_core_clk``, one delay buffer up the same chain and 262 um
  from the tap buffer, was predicted to give lane 1 1.089/0.416 ns and lane 2
  0.973/0.392 ns. The final database gave lane 1 1.218/0.484 ns and lane 2 1.294/0.584
  ns, and the clock report failed on lane 1 and lane 2 at the slow corner. The reroute
  of ``delaynet_89_core_clk`` without lane 1's branch took it from 0.298 pF of extracted
  capacitance to 0.077 pF: the branch to lane 1's tap had been a detour in run 20's
  detailed route that neither estimate showed. ``delaynet_88_core_clk`` grew from 4.5 fF
  to 51.6 fF, against 64.4 fF estimated. The ``make signoff`` run was stopped at its
  first check.
- caac5d5, rounds. The stage runs up to three rounds, each routed incrementally and
  extracted, and a lane whose advance is too large can take one to three buffers in
  front of its tap, which leave the old tap net's path alone. Round 1 made the same
  move; round 2 measured lane 1 at 1.218/0.483 ns and lane 2 at 1.297/0.586 ns, and put
  two ``sg13g2_buf_4`` in front of lane 2's tap (predicted 1.033/0.477 ns) and one in
  front of lane 1's (1.085/0.428 ns); round 3 measured 1.037/0.474 and 1.086/0.428 ns and
  moved nothing. The clock report on the final database passed. Sign-off's netlist
  reader then stopped, because a delay buffer and its net had the same name
  (``sram_clock_lane1_delay2_1``), and the run was stopped.
- a73009b, the same with ``_net`` appended to the buffers' net names: the release run
  below.

The two stopped versions wrote their final databases into the same build folder, and
each was replaced by the next version's stages, so only the release run's final
database has a picture (below); their figures above come from the clock report and the
SPEFs read before the folder was rebuilt.

Round by round in the release run (``build/dfe25/reports/5_2_sram_taps_*.txt``)::

  round 1  lane 0 1.082/0.453  lane 1 0.872/0.325  lane 2 0.990/0.390   (extracted)
           lane 1: tap from delaynet_89 to delaynet_88, predicted 1.089/0.416
  round 2  lane 0 1.082/0.453  lane 1 1.218/0.483  lane 2 1.297/0.586   (extracted)
           lane 2: 2 sg13g2_buf_4 in front of the tap, predicted 1.033/0.477
           lane 1: 1 sg13g2_buf_4 in front of the tap, predicted 1.085/0.428
  round 3  lane 0 1.082/0.453  lane 1 1.083/0.427  lane 2 1.030/0.472   (extracted)
           every lane inside both windows by more than the guard: no move

The buffers in front of a tap came within 8 ps of their prediction; the new tap of round
1 missed it by 0.13 ns on its own lane and 0.30 ns on the lane beside it. The net growth
check passed in both routed rounds (2 rerouted nets each, none over its bound) and in
the ECO stage (27 rerouted nets, 14 new, none over). The ECO stage then found a worst
hold slack of -0.062 ns and one SRAM data input over its slew limit; it buffered that
input and its hold repair added 13 cells (14 cells in all, run 20: 16 hold buffers).

Release run (release 1.2)
-------------------------

Commit a73009b holds run 25's files. ``make signoff`` from a clean checkout of it, at
eight threads in run 25's build folder, rebuilt the ECO stage and every stage after it
(three rounds of the SRAM taps 13.5, 10.9 and 0.8 minutes, the ECO 7.9 minutes) and
ended with all six steps passing: ``signoff`` (version 1.6d) gave SIGNOFF PASS with 30
checks passed (frozen, levels, faults and record not applicable), DRC the last after
37 minutes::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dfe: 30 passed; not applicable: frozen, levels, faults, record
  ...
  clock_report: 0 failed
  6 passed, 0 failed

===================================  ==================================  ==================================
Figure                               Run 20 (release 1.1)                Run 25 (release 1.2)
===================================  ==================================  ==================================
setup, func, slow (sign-off)         +0.448 ns                           +0.448 ns
hold, worst (sign-off)               +0.002 ns, output hold at           +0.003 ns, the same output hold
                                     ``scan_out[6]``, fast
hold, registers (sign-off)           +0.032 ns fast, +0.082 ns slow      +0.034 ns fast, +0.110 ns slow
port skew, slow (sign-off)           0.489 ns func, 1.09 ns shift        0.486 ns func, 1.09 ns shift
clock slew (sign-off)                54 ps                               54 ps
worst slow slew (sign-off)           ``B_DIN[4]`` 0.587 of 0.595 ns      ``B_DIN[4]`` 0.587 of 0.595 ns
IR drop (sign-off)                   0.158% VDD, 0.162% VSS              0.158% VDD, 0.112% VSS
power in the workload                112.7 mW                            112.7 mW
ECO stage                            16 cells                            14 cells (13 hold buffers, one
                                                                         slew buffer)
SRAM advance, slow (lanes 0/1/2)     1.082/0.873/0.991 ns                1.082/1.083/1.030 ns
SRAM advance, fast (lanes 0/1/2)     0.453/0.325/0.391 ns                0.454/0.427/0.473 ns
SRAM-input hold (flow's report)      +0.043 ns fast, +0.164 ns slow      +0.076 ns fast, +0.221 ns slow
clock spread at the registers        1.659 ns slow, 0.867 ns fast        1.657 ns slow, 0.867 ns fast
stalled power                        13.75%                              13.73%
utilization                          52.58%                              52.58%
clock report                         fails (lane 1 fast)                 passes
===================================  ==================================  ==================================

The worst SRAM-input hold is now on lane 1's ``u_sram_re`` ``B_DIN[6]`` at both
corners. The clock spread is that of run 20: the taps move only the SRAMs' clocks.

Run 25's final database (commit a73009b):

.. image:: img/run25_final.png

Run 26: clock gates cloned by SRAM channel
------------------------------------------

On run 20's final database, seven clock gates have registers in more than one of the
channels between the SRAM columns; two of them have registers in two lanes' channels:
lane 2's ``u_gate_pipe`` (789 in lane 2's channel, 9 in lane 1's) and lane 1's (771 and
7 in lane 0's). The registers beyond the pair are the ``down_sample`` stages, placed
beside the next lane's hold registers that they feed. The tree builder hangs both sides
on one branch, and run 20's latest registers sit behind such branches (lane 2's
``write_data`` registers at 4.40 ns at global route, 1.16 ns after the mean).

Run 26 (files of a73009b with one change, kept off the main line) clones each such gate
before the tree is built: the channel with most of a gate's registers, and the area
above the SRAMs, keep the gate, and each other channel's registers get a copy of the
gate on the same clock, enable and test enable, placed among them. It started from run
20's placement at six threads and cloned the two gates above (16 registers).

=============================  ====================  ====================
Slow corner                    Run 20                Run 26
=============================  ====================  ====================
after the tree, estimate       setup +0.920 ns,      setup +0.986 ns,
                               spread 0.618 ns       spread 0.754 ns
global route (correlation)     setup +0.367 ns,      setup -0.251 ns,
                               spread 1.495 ns,      spread 1.235 ns,
                               2.910 to 4.405 ns     2.716 to 3.951 ns
SRAM advance at global route   1.161/1.135/1.015 ns  1.299/1.602/1.215 ns
balancing chains               351 buffers           464 buffers
=============================  ====================  ====================

On the final database (the ECO stage with the SRAM tap rounds of a73009b, at six
threads), run 26's clock spread is 1.289 ns slow and 0.559 ns fast, against run 25's
1.657 and 0.867 ns: register arrivals from 2.433 to 3.722 ns around a mean of 3.166 ns.
The SRAM tap rounds moved lane 1's tap (1.784/0.758 ns to 0.979/0.422 ns, predicted
1.001/0.445) and put one buffer in front of lane 2's (1.230/0.488 to 1.092/0.433 ns,
predicted 1.092/0.432), and the clock report passes: 0.982/0.978/1.093 ns slow,
0.370/0.421/0.434 ns fast. The flow's final report reads setup +0.421 ns and hold
+0.004 ns at the slow corner; the area is 1.395 mm2 (run 25: 1.391).

Run 26 release run (release 1.3)
--------------------------------

Commit 9aede00 holds run 26's files (the clone step on the main line, with the SRAM tap
rounds of a73009b). Run 26's stages were built in a checkout with the same file
contents: synthesis to placement copied from run 20's folder with the hashes written
again, as for run 25, the tree stage to the final database at six threads. ``make
signoff`` from a clean checkout of 9aede00, at six threads in run 26's build folder,
rebuilt only the GDS and passed all six steps: SIGNOFF PASS with 30 checks (frozen,
levels, faults and record not applicable; DRC the last after 30 minutes), scan shift,
the four-state runs, the stalled power, the utilization and the clock report.

===================================  ==================================  ==================================
Figure                               Run 25 (release 1.2)                Run 26 (release 1.3)
===================================  ==================================  ==================================
setup, func, slow (sign-off)         +0.448 ns                           +0.421 ns, lane 1's ``A_DOUT[20]``
                                                                         to ``down_sample[40]``
hold, worst (sign-off)               +0.003 ns, output hold at           +0.004 ns, ``core_mu_ffe[3]`` to
                                     ``scan_out[6]``, fast               ``core_mu_ffe[2]``, fast, both modes
output hold, fast (sign-off)         +0.003 ns                           +0.103 ns
port skew, slow (sign-off)           0.486 ns func, 1.09 ns shift        0.369 ns func, 0.698 ns shift
clock slew (sign-off)                54 ps                               53 ps
worst slow slew (sign-off)           ``B_DIN[4]`` 0.587 of 0.595 ns      ``B_DIN[5]`` 0.574 of 0.595 ns
IR drop (sign-off)                   0.158% VDD, 0.112% VSS              0.213% VDD, 0.122% VSS
power in the workload                112.7 mW                            112.8 mW
ECO stage                            14 cells                            3 cells (one hold buffer, two slew
                                                                         buffers)
SRAM-tap rounds                      3 (moves in rounds 1 and 2)         2 (moves in round 1)
SRAM advance, slow (lanes 0/1/2)     1.082/1.083/1.030 ns                0.982/0.978/1.093 ns
SRAM advance, fast (lanes 0/1/2)     0.454/0.427/0.473 ns                0.370/0.421/0.434 ns
SRAM-input hold (flow's report)      +0.076 ns fast, +0.221 ns slow      +0.064 ns fast, +0.159 ns slow
clock spread at the registers        1.657 ns slow, 0.867 ns fast        1.289 ns slow, 0.559 ns fast
balancing chain buffers              351                                 464
stalled power                        13.73%                              14.10%
utilization                          52.58%                              52.74%
detailed route                       (run 20) 48 min at four threads     57 min at six threads
===================================  ==================================  ==================================

The clones take the spread down by 0.37 ns and the port skew in ``shift`` by 0.39 ns,
and with it the output hold at ``scan_out[6]`` is no longer the worst hold. They cost
113 more balancing buffers, 0.35 points of stalled power and 0.16 points of
utilization. Lane 0's fast advance, 0.370 ns, lies within the rounds' 0.03 ns guard of
its window. Both rounds tried eight new taps for it, and each was predicted to give less
advance, not more (0.047 to 0.753 ns slow), so the rounds left it; buffers in front of a
tap can only take advance away.

``make handoff`` on run 26's final database built every view and passed its 43
read-back checks (``clk`` insertion 1.789 to 3.455 ns slow, 0.773 to 1.483 ns fast), and
``signoff run --release`` on the same database, with its own ``--out``, passed 31 checks.
Both passed on run 25's database too (``clk`` insertion 1.726 to 3.919 ns slow).

Run 26's final database (commit 9aede00):

.. image:: img/run26_final.png
