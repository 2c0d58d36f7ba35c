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
to give runs 16 and 17 the machine.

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
after sign-off's netlist read stopped on an undeclared ``sram_tie_133``. With that,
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
