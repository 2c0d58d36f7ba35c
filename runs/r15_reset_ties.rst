Runs 15 to 17: the head RTL, the reset synchronizer, tie cells and wire length
==============================================================================

Run 15 takes the RTL of commit 29e7e18 (carry-save hub, squarer operand register)
through the flow of run 13 (commit 44315c0, unchanged up to 8cf89f9). Runs 16 and 17
add the core reset's second synchronizer stage (4835970) and shared SRAM tie cells
(8c1a47b); run 16 also raises the maximum wire length of every ``repair_design`` from
400 to 600 um. Each ran at seven threads in a build folder of its own, 16 and 17 side
by side.

Run 15: the head RTL at global route
------------------------------------

Placement read -0.018 ns, the tree stage +0.392 ns with hold at -0.021 ns, and global
route +0.445 ns with hold at -0.093 ns, against -0.270 ns for run 13 at global route.
Every path of the hub families and of the squarer meets. The standard cells grew from
707,048 um2 after the floorplan to 847,330 um2 at global route, which would put the
utilization at 53.86% of the L-shaped core against 52% within one point:

====================  ========  ==========  =====================================
Stage                 Cells     um2         Added by
====================  ========  ==========  =====================================
floorplan             44,574    707,048     scan flops, 1,596 SRAM tie cells, taps
global placement      47,802    732,707     port buffers, reset placement
detailed placement    50,205    761,781     repair_design: 3,178 buffers, 658
                                            long wires
clock tree            53,270    821,009     tree, gate balancing (574 delay
                                            buffers in chains), setup and hold
                                            repair
global route          54,883    847,330     repair_design: 1,266 buffers for 585
                                            long wires, 97 diodes
====================  ========  ==========  =====================================

Its detailed route was stopped in the first iteration, since it lacks the reset change,
to give runs 16 and 17 the machine. Its global-route database:

.. image:: img/run15_global_route.png

Run 16, first attempt: a deleted tie cell
-----------------------------------------

The first version of shared tie cells (6d5d874) let ``repair_tie_fanout`` give every
SRAM pin its own tie cell and then deleted the extra cells with
``odb::dbInst_destroy``. Detailed placement's ``repair_design`` then ran for 25 minutes
without leaving its first iteration, against 130 s for the whole stage in run 15. A
stack sample showed it in ``odb::_dbBlock::makeNewName``, inside
``dbHashTable<_dbInst>::find``, comparing ``fanout14584`` with ``fanout14585`` on every
sample, and a copy of the stage on the same database did the same. The same deletion
applied in a separate session to run 15's database did not hang. Commit 2947a07
creates the shared tie cells before ``repair_tie_fanout`` instead, under
``dont_touch``, and deletes nothing; 8c1a47b names each tie net apart from its cell,
after sign-off's netlist read stopped on an undeclared ``sram_tie_133``. The first attempt's
build folder was emptied for the restart, so no picture of it was kept. With that,
1,596 SRAM pins share 276 tie cells (341 tie cells in all, 10,000 um2 less), and
sign-off's crossings check passes on the floorplan database.

Runs 16 and 17 to global route
------------------------------

==================================  ================  ================  ================
Slow corner                         Run 15            Run 16 (600 um)   Run 17 (400 um)
==================================  ================  ================  ================
setup after placement               -0.018 ns         +0.499 ns         +0.499 ns
setup after the tree (estimate)     +0.392 ns         +0.974 ns         +0.971 ns
hold after the tree                 -0.021 ns         +0.029 ns         +0.028 ns
setup at global route               +0.445 ns         -0.011 ns         +0.130 ns
TNS at global route                 0                 -0.019 ns         0
hold at global route                -0.093 ns         -0.424 ns         -0.196 ns
antenna diodes at global route      97                105               62
standard cells at global route      847,330 um2       814,303 um2       833,602 um2
utilization at global route         53.86%            52.61%            53.34%
SRAM advance after the tree, slow   0.944/1.012/      0.894/1.093/      0.900/0.989/
(lanes 0/1/2)                       0.996 ns          0.933 ns          1.053 ns
==================================  ================  ================  ================

The longer wire limit took 10,000 um2 off at placement and 19,000 um2 by global route.
In both runs the worst setup path at global route is the same: lane 0's
``restart_copy[2]`` to the lane array's ``closed_im[100]``, which launches at 4.81 ns
of clock latency and captures at 3.19 ns, so that 1.6 ns of the period goes to the
clock spread. Global route's hold repair left run 16's worst hold on a scan-data
(``SCD``) pin in lane 2 and run 17's on a lane 2 sample-stage register; the ECO stage
repairs hold after routing.

Routing, ECO and final
----------------------

Both detailed routes converged to zero violations, run 16 in 7 iterations and run 17 in
10, with the antenna rounds 54 and 59 minutes for the stage at seven threads each (run
13: 32 iterations, 140 minutes).

==================================  ================  ================
Slow corner, extracted              Run 16 (600 um)   Run 17 (400 um)
==================================  ================  ================
setup on the routed database        +0.285 ns         +0.367 ns
hold on the routed database         -0.121 ns         -0.179 ns
hold buffers from the ECO stage     9                 10
nets routed again, over the bound   168, 0            148, 0
setup, final                        +0.291 ns         +0.368 ns
hold, final                         +0.015 ns         +0.025 ns
slew, capacitance, fanout, final    3 misses before   none
                                    the mend, none
                                    after
standard cells, final               815,870 um2       834,936 um2
utilization, final                  52.67%            53.39%
==================================  ================  ================

Global route now reads setup 0.24 ns (run 17) and 0.30 ns (run 16) worse than the
routed, extracted database (run 13: 0.06 ns better), so the margins set from run 13 are
pessimistic here.

Run 16's route left two nets of eight loads with an antenna diode as a ninth load, and
lane 2's SRAM input ``B_DIN[24]`` at 0.71 ns of slew against 0.60 ns. Commit 3d6506a
gave the ECO stage a step that reads these from Liberty's limits on the extracted
database and mends them (two loads handed to a buffer on each net, a buffer beside the
SRAM pin); the stage ran again on run 16 and left none.

Sign-off
--------

Run 16's ``make signoff`` (commit 3d6506a) was stopped after 24 checks had passed,
slack, electrical, antenna, routing, LVS and crossings among them, because ``clocks``
failed on port skew in ``shift``::

  fail port_skew/shift/slow_1p08V_125C/core_clk: 1.3918 ns (at most 1.2),
    u_lanes.g_lane[0].u_lane.pick[2]$_DFF_PN0_/CLK at 4.317, mean 2.925;
    13 of 5569 port registers over

The late registers are the same lane 0 group as the worst setup path above, whose
clock arrives 1.6 ns after the lane array's: the clock spread, which the longer wire
limit moved but did not cause. Run 17's first ``make signoff`` (commit 0a54d04) passed
every check it reached, clocks included, but failed ``slack`` only because the pending
row for setup had nothing left to excuse; it was stopped during DRC. Commit f60463c
restores the files that built run 17 and drops the row, and its own ``make signoff``
is the release run below.

Run 16's final database:

.. image:: img/run16_final.png

Release run
-----------

``make signoff`` from a clean checkout of f60463c, at fourteen threads on run 17's
build folder, rebuilt no stage and ended in SIGNOFF PASS (30 checks passed; frozen,
levels, faults and record not applicable). DRC, the last check, finished 43 minutes
into the run::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dfe: 30 passed; not applicable: frozen, levels, faults, record

===================================  =====================================================
Figure (sign-off)                    Run 17
===================================  =====================================================
setup, func, slow                    +0.368 ns
hold, func, fast and slow            +0.025 ns, +0.113 ns
hold, shift, fast                    +0.025 ns
port skew, shift, slow               1.121 ns (bar 1.2 ns); func 0.200 ns (bar 0.5 ns)
clock slew                           68 ps at the typical corner (bar 150 ps)
IR drop                              0.155% VDD, 0.134% VSS
power in the workload                114.5 mW (clock 19.1 mW, SRAMs 42.1 mW)
cells after synthesis, registers     42,754, 5,646
===================================  =====================================================

The project's own checks in the same run: scan shift passes on every chain (799 x 6,
794 and 58 flops), the four-state runs pass on the RTL and the final netlist, and the
stalled power is 13.91% of full load (10.514 against 75.576 mW; run 13: 15.48%). Two
fail::

  utilization: 53.39% of the L-shaped core (target 52%, within 1 point)
  FAIL sram_advance u_lanes.g_lane[0].u_lane.u_mem.u_sram_im.u_macro/A_CLK slow: 1.177 ns, window 0.85 to 1.15 ns

Lane 0's registers average 3.437 ns of clock latency at the slow corner and its SRAMs
2.260 ns; after the tree the advance had been 0.900 ns. The clock spread at the
registers is 1.574 ns slow and 0.797 ns fast, against 1.187 and 0.585 ns on run 13.

.. image:: img/run17_final.png

Hand-off views
--------------

``make handoff`` in the same checkout of f60463c built every view from run 17's final
database (release 1.0), each Liberty model in a session with its one corner loaded, and
all 43 read-back checks passed::

  PASS lef_outline: BLOCK 2100.48 x 1508.22 um, overlap L with the notch corner at (1365.12, 903.42), 0.350 of the width by 0.401 of the height
  PASS lef_pins: 150 signal pins against 150 ports, off their planned edge or layer: 0
  PASS lef_obstructions: in the notch: ; L not covered on: ; TopMetal2 obstructed: 0
  PASS netlist: 150 ports, 53236 instances, 6 SRAMs, 0 without a Liberty cell
  PASS liberty_corners: clk insertion 4.078, 2.655, 1.852 ns; outputs out of order:
  PASS model_slow_arcs: 390 arcs within 0.005 ns: largest difference 0.0000 ns
  PASS model_slow_insertion: clk min model 1.8465, netlist 1.8465, clk max model 4.0783, netlist 4.0783
  PASS model_fast_insertion: clk min model 0.797, netlist 0.797, clk max model 1.8522, netlist 1.8522
  PASS sdc_func_budgets: 144 ports with a budget, wrong: 0 , unexpected: , unread lines: 0
  PASS sdc_shift_case: 2 ports held: scan_en 1 test_mode 1

The views are built, not committed; ``make handoff`` rebuilds them after
``make signoff``.
