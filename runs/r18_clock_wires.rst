Runs 18 to 24: long clock wires, smoothing and repeaters
========================================================

Release 1.0 (run 17) missed two of the project's own checks: lane 0's SRAM clock
advance (1.177 ns slow against its 0.85 to 1.15 ns window) and utilization (53.39%
against 52% within one point). Run 16, the 600 um wire limit that would have met
utilization, failed sign-off's port skew in ``shift`` on the same lane 0 registers.
These runs find the cause in the clock tree's placement and try three fixes, each
judged at global route before a detailed route.

Run 18 rebuilds run 17's files (commit 6adff71, the flow of f60463c) in a new build
folder at seven threads. Runs 19 to 22 start from its placement; runs 20 and 22 also
take the 600 um wire limit and the ECO stage's electrical mend of 3d6506a, and so
begin at synthesis. Runs 19 to 22 ran at four threads, side by side.

Run 18: run 17 again, and the cause
-----------------------------------

Run 18 reproduced run 17 at every stage: +0.971/+0.028 ns after the tree, +0.130/
-0.196 ns at global route and +0.368/+0.025 ns on the final database, with the same
1,412,536 um2. Its detailed route took 30 minutes at seven threads (run 17: 59).

``signoff run`` (version 1.6d, with ``--out build/dfe18/signoff16`` and four threads) on
run 18's final database passed 30 checks. ``rebuilt`` failed only because the power
sources view, which ``make signoff`` builds before it calls the command, had not been
built in that folder; ``frozen``, ``levels`` and ``faults`` were not applicable. The
release's database therefore still passes the newer version of the command.

On run 18's routed database with the corner SPEFs, the register clock arrivals at the
slow corner run from 2.804 to 4.378 ns around a mean of 3.200 ns, and the 25 latest
registers are lane 0's control registers (``init_wait``, ``pick``, ``phase``,
``force_copy``, ``restart_copy``, ``take_*``) and ``u_core_reset.release_copy[0]``. Their
path through the ungated register tree::

  clkbuf_3_5_0_clk_regs   (1461, 144) um   2.982 ns
  clkbuf_4_11_0_clk_regs  (1134, 125) um   3.621 ns   +0.64 ns
  clkbuf_5_22_0_clk_regs  (1660, 151) um   4.374 ns   +0.75 ns

``clknet_4_11_0_clk_regs`` runs from one buf_8 to loads at (1558 to 1687, 149 to
531) um: 0.382 pF and 1.82 kOhm of extracted wire, and at global route 0.373 pF with a
0.95 ns slew at its loads. The tree builder had placed its levels for the registers'
first positions; ``place_clock_buffers_off_macros`` then moves every leaf to the middle
of its registers and splits wide leaves, but leaves the levels above where they were,
so that a level can end up hundreds of microns from the leaves it drives and zig-zag
across the lane (x = 1461, 1134, 1660 um above). Placement estimates read such a net
at the calibrated clock wire resistance, which comes from run 9's mostly short clock
nets, so the balancing after the tree did not see the delay. The same registers set
run 16's port skew miss (``pick[2]`` at 4.317 ns against a mean of 2.925 ns) and lift
lane 0's register mean, and with it the SRAM advance.

The fixes (flow/clock_placement.tcl)
------------------------------------

- ``smooth_clock_tree``: every tree buffer moves to the mean of its loads' positions and
  its driver's, the driver counted once, in 30 passes. A repeater then sits halfway
  between its neighbours and a branch point near its branches. Registers, clock gates,
  SRAM pins and the clock ports' own buffers stay; a position over a macro or its halo
  goes to the nearest edge of the keep-out. It runs after the leaves are placed and
  again after the clock gates move up the tree.
- ``repeat_long_clock_wires``: a tree buffer whose loads lie farther than 250 um (the
  specification's tree settings, ``clock_wire_limit``) hands the far loads on each side
  to a buf_8 halfway towards them, in rounds with smoothing between, until no load is
  farther than the limit.

Runs 19 to 22 at global route
-----------------------------

=================================  =========  =========  =========  =========  ==========
Slow corner                        Run 18     Run 19     Run 20     Run 21     Run 22
=================================  =========  =========  =========  =========  ==========
wire limit (repair_design)         400 um     400 um     600 um     400 um     600 um
tree buffers smoothed              no         yes        yes        yes        yes
repeaters on long clock wires      no         no         no         56         56
longest driver-to-load distance    1,208 um   768 um     745 um     485 um     484 um
in the tree stage's database
tree nets with a load beyond       54         37         35         20         20
250 um
setup after the tree               +0.971     +0.925     +0.920     +0.980     +0.745
hold after the tree                +0.028     +0.031     +0.033     +0.030     +0.031
setup at global route              +0.130     +0.494     +0.153     +0.420     failed
hold at global route               -0.196     -0.222     -0.343     -0.237     --
utilization at global route        53.34%     53.32%     52.56%     53.31%     --
register clock arrivals at         3.100 to   2.932 to   2.910 to   2.900 to   --
global route                       4.212 ns   4.190 ns   4.405 ns   4.220 ns
mean                               3.473 ns   3.425 ns   3.244 ns   3.523 ns   --
latest group, above the mean       +0.74 ns   +0.76 ns   +1.16 ns   +0.70 ns   --
=================================  =========  =========  =========  =========  ==========

Arrivals at global route come from global-route parasitics in a session of their own,
after the flow's own global route.

Run 19 (smoothing alone) cut the longest tree wire from 955 to 587 um in its first
smoothing (1,208 against 768 um in the tree stage's database) and lifted setup
at global route by 0.36 ns, but the gates that ``raise_clock_gates`` hangs on trunk nets
then lay up to 750 um from their trunk buffer (``u_stall.g_copy[1].u_copy_gate`` and
lane 1's ``u_gate_step`` behind ``clkbuf_4_3_0_clk``), and their registers came 0.76 ns
after the mean.

Run 20 (smoothing, 600 um) packed 5,465 of 5,588 registers within 3.1 to 3.4 ns, but
seven lane 2 registers (``sample_stage``, ``write_data`` of both SRAMs) came 1.16 ns
late, behind ``clkbuf_6_15_0`` of lane 2's gated ``pipe_clk`` tree at (809, 238) um,
which drives a leaf at (504, 253) um across lane 2's SRAM pair.

The repeater rounds end with no load beyond 250 um (247 um in runs 21 and 22), but the
tree stage's database still has 20 such nets: the three SRAM taps, which join the tree
after the rounds, and nets that cross an SRAM pair, whose halfway point lies on the
macro and goes to the keep-out's edge; the legalization after the tree moved single
cells up to 154 um.

Run 21 (smoothing and repeaters, 400 um) put 5,180 registers within 3.4 to 3.6 ns; its
latest 19 registers (lanes 1 and 2, ``sample_stage`` and ``down_sample``) are 0.70 ns
after the mean, behind nets that cross an SRAM pair, where the far side can only be
reached across the macro. Its utilization at global route is that of run 18.

Run 22 (smoothing and repeaters, 600 um) did not finish its global-route stage. The
first route cleared its overflow in 16 extra iterations, as every run here does, but
the incremental route after setup sizing and 16 hold buffers ended with congestion
(``GRT-0116``). Three variants of the stage on the same tree database, each in a
session of its own, showed no way round it:

- the incremental route with ``-allow_congestion`` left 3 overflowing Metal2 edges (at
  most one track over), and the next ``estimate_parasitics -global_routing``, after the
  antenna repair, stopped with ``EST-0005`` (no global route);
- a whole new ``global_route`` in place of the incremental one routed with no overflow,
  but the next ``repair_design`` stopped with ``EST-0104`` (inconsistent parasitics
  state), also with the estimate switched to placement parasitics before the detailed
  placement;
- the same after a failed incremental route, with the same ``EST-0104``.

None of these variants is in the flow.

Why the lane trees cross the SRAMs
----------------------------------

Each lane's two SRAMs stand in different columns: from west to east the columns hold
lane 2's ``u_sram_im``, then lane 2's ``u_sram_re`` beside lane 1's ``u_sram_im``, then
lane 1's ``u_sram_re`` beside lane 0's ``u_sram_im``, then lane 0's ``u_sram_re`` (see
the picture below). A lane's registers therefore sit on both sides of an SRAM pair, and
its gated trees (``pipe_clk`` above all) hang registers from both sides on one branch.
Every late group that is left after smoothing sits behind such a crossing.

Runs 20 and 21 to the final database
------------------------------------

Both were routed, ECO'd and finished at four threads, side by side; run 21 from the
files of commit 3212e02, run 20 from the same flow without the repeaters and with the
600 um wire limit and the ECO stage's mend (commit 4064722).

==================================  ==============================  ==============================
Slow corner, extracted              Run 20 (600 um)                 Run 21 (400 um, repeaters)
==================================  ==============================  ==============================
detailed route                      8 iterations to 0, 48 min       18 iterations to 0, 54 min
setup on the routed database        +0.449 ns                       +0.696 ns
hold on the routed database         -0.067 ns                       -0.013 ns
ECO stage                           16 hold buffers, one SRAM data  10 cells added
                                    input buffered for slew
setup, final                        +0.448 ns                       +0.698 ns
hold, final                         +0.032 ns                       +0.003 ns
utilization, final                  52.58%                          53.32%
register clock arrivals, slow       2.553 to 4.212 ns, mean 3.067   2.623 to 4.312 ns, mean 3.117
                                    ns                              ns
SRAM advance, slow (lanes 0/1/2)    1.082/0.873/0.991 ns            1.208/1.056/1.052 ns
SRAM advance, fast (lanes 0/1/2)    0.453/0.325/0.391 ns            0.497/0.416/0.419 ns
clock report                        fails: lane 1 fast 0.325 ns     fails: lane 0 slow 1.208 ns
                                    (0.35 to 0.65 ns)               (0.85 to 1.15 ns)
sign-off clocks, own --out          pass: port skew 0.489 ns func   fail: 259 ps of clock slew at
                                    (bar 0.5), 1.09 ns shift (bar   down_sample[28] (bar 150 ps);
                                    1.2); slew 54 ps                port skew 0.238/1.138 ns
sign-off electrical                 pass                            not run
==================================  ==============================  ==============================

Run 21's slew miss: a leaf split off for one register of ``down_sample`` was smoothed
to the middle between its driver and that register, which lay over lane 2's SRAM pair,
and went to the keep-out's nearer edge, on the driver's side; its buf_8 then drove
306 um of wire across the pair to the one register. Its lane 0 SRAM tap sat behind
repeaters across an SRAM pair: the tap's clock came 0.52 ns earlier on the extracted
database than estimated after the tree, the lane's registers 0.40 ns, so the advance
grew from 1.088 to 1.208 ns. Lanes 1 and 2 tracked within 0.01 ns.

Run 21's final database (commit 3212e02):

.. image:: img/run21_final.png

Run 20's lane 1 registers average 2.999 ns at the slow corner and its SRAMs are
clocked from a tap whose fast-corner advance came out 0.325 ns, 25 ps short of the
window's lower end; the slow advance (0.873 ns) is inside its window. The lower end of
the fast window covers the SRAM inputs' 0.40 ns of hold less a register's clock to
output. The flow's final report on the same database, with the corner SPEFs, meets hold
at every SRAM input: worst +0.043 ns at the fast corner, on lane 1's ``u_sram_im``
``B_DIN[19]``, and +0.164 ns at the slow corner on the same pin.

``make correlation`` on run 20's build folder gives its figures at each stage, each from
the stage's own database and parasitics (placement estimates after the tree, global-
route parasitics, the routed database's corner SPEFs)::

  stage     corner  setup   hold    latency  spread  SRAM advance, lanes 0/1/2
  4_cts     slow    0.920   0.150   3.245    0.618   1.092/1.017/0.945
  4_cts     fast    2.344   0.033   1.391    0.277   0.447/0.389/0.363
  5_1_grt   slow    0.367  -0.245   3.244    1.495   1.161/1.135/1.015
  5_1_grt   fast    2.559  -0.307   1.368    0.817   0.474/0.448/0.402
  5_route   slow    0.449  -0.000   3.067    1.655   1.082/0.872/0.990
  5_route   fast    2.521  -0.067   1.288    0.865   0.453/0.325/0.390

The placement estimate after the tree reads the spread at a third of the extracted
figure, because it reads the wires across the SRAM pairs as fast as any other; global-
route parasitics come within 0.16 ns of it. Lane 1's advance was already 0.389 ns fast
in the tree stage's database (0.427 ns when its tap was chosen, before the chains were
balanced again after legalization) and lost another 0.064 ns on extraction. Neither
estimate predicts the advance of every lane within the windows' 0.15 ns.

Runs 23 and 24: the keep-out edge chosen by wire
------------------------------------------------

Two more tree variants went from placement (at six threads) as far as global route:

- Run 23: a position over a keep-out goes to the edge point with the least wire to the
  loads and the driver, instead of the nearest edge. Global route: +0.414 ns setup,
  -0.038 ns hold, but the arrivals split in two groups, 4,191 registers at 3.5 to 3.6 ns
  and 1,046 at 4.0 to 4.1 ns (mean 3.708, 2.872 to 4.334 ns).
- Run 24: the same with the driver's wire counted half, and SRAM taps behind a wire
  over 250 um left out (38 of 427 candidates). The repeater rounds then no longer
  converged (57 and 48 repeaters, longest wires 331 and 338 um), because each repeater
  of a crossing went to the loads' side and left the crossing on its input, and the
  register mean after the tree rose to 4.074 ns (run 21: 3.455). It was stopped in
  global route.

Neither is in the flow.

Release run (release 1.1)
-------------------------

Commit 4064722 holds run 20's files, and ``make signoff`` from a clean checkout of it,
at fourteen threads on run 20's build folder, rebuilt no stage and ended in SIGNOFF
PASS (30 checks passed; frozen, levels, faults and record not applicable), with DRC the
last check after 25 minutes::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dfe: 30 passed; not applicable: frozen, levels, faults, record

===================================  =====================================================
Figure (sign-off)                    Run 20
===================================  =====================================================
setup, func, slow                    +0.448 ns
hold, worst                          +0.002 ns: output hold at ``scan_out[6]`` from
                                     ``u_regfile.core_quiet``, fast corner, both modes
hold, registers                      +0.032 ns fast, +0.082 ns slow
port skew, slow                      0.489 ns func (bar 0.5 ns), 1.09 ns shift (bar 1.2 ns)
clock slew                           54 ps at the typical corner (bar 150 ps)
slew, slow corner                    0 pins over; worst lane 2 ``u_sram_re`` ``B_DIN[4]``
                                     0.587 ns against 0.595 ns
IR drop                              0.158% VDD, 0.162% VSS
power in the workload                112.7 mW
cells after synthesis, registers     42,754, 5,646
mutants                              30 of 30; 19 of 20 (lane 1's ``init_busy`` never
                                     reset survives, as in run 17)
===================================  =====================================================

The project's own checks in the same run: scan shift passes on every chain (799 x 6,
794 and 58 flops), the four-state runs pass on the RTL and the final netlist, the
stalled power is 13.75% of full load (10.123 against 73.603 mW) and the utilization
52.58%. The clock report fails, so ``make signoff`` ends with an error (5 of its 6
steps pass)::

  FAIL sram_advance u_lanes.g_lane[1].u_lane.u_mem.u_sram_re.u_macro/A_CLK fast: 0.325 ns, window 0.35 to 0.65 ns

``signoff run signoff/dfe.toml --release`` in the same checkout on the same database,
with its own output folder, then ended in SIGNOFF PASS with 31 checks passed, ``record``
among them.

.. image:: img/run20_final.png

Hand-off views
--------------

``make handoff`` in the same checkout built every view from run 20's final database,
each Liberty model in a session with its one corner loaded, and all 43 read-back
checks passed::

  PASS lef_outline: BLOCK 2100.48 x 1508.22 um, overlap L with the notch corner at (1365.12, 903.42), 0.350 of the width by 0.401 of the height
  PASS lef_pins: 150 signal pins against 150 ports, off their planned edge or layer: 0
  PASS netlist: 150 ports, 51782 instances, 6 SRAMs, 0 without a Liberty cell
  PASS liberty_corners: clk insertion 3.921, 2.603, 1.839 ns; outputs out of order:
  PASS model_slow_insertion: clk min model 1.9348, netlist 1.9348, clk max model 3.9212, netlist 3.9212
  PASS model_fast_insertion: clk min model 0.8379, netlist 0.8379, clk max model 1.8393, netlist 1.8393
  PASS sdc_func_budgets: 144 ports with a budget, wrong: 0 , unexpected: , unread lines: 0
  PASS sdc_shift_case: 2 ports held: scan_en 1 test_mode 1

The integration notes carry the views' insertion delays and pin capacitances, the
clock report's arrivals, the IR drop and the scan chains of this run.
