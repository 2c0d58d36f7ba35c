Runs 29 and 30: the clock distribution by region, first runs
==============================================================

Release 2.0 builds the ``core_clk`` distribution from the floorplan (specification,
Clocking). These are its first runs on this machine. An earlier exploratory run of the
same flow, in the session before, routed without violations and read 0.444 ns of
spread at the slow corner on its extraction; its databases were lost with that machine,
so only its figures quoted here come from it, and run 29 repeats it stage for stage.

Run 29: ``make -k -j2 signoff THREADS=8`` from 3aa5df4
-------------------------------------------------------

A clean clone of 3aa5df4 with an empty build folder. Synthesis to routing ran (35 s,
3 s, 113 s, 61 s, 160 s for the tree, 98 s for the balancing on global-route
parasitics, 251 s for global routing and repair, 1,742 s for detailed routing), and the
trim stage stopped in its second round, so no final database was made.

Tree stage. The stage's own lines claimed every lane inside its windows::

  clock balance: round 4, target 3.552 ns, worst branch 0.061 ns off, 1 changes
  clock sram: lane 0 sg13g2_dlygate4sd3_1, sg13g2_buf_2 and sg13g2_buf_8, advance 1.077 ns slow and 0.373 ns fast, 0.023 ns inside the windows, registers at 3.554 and 1.538 ns

and the clock report on the same database, in a session of its own, read otherwise
(25 failures)::

  core_clk slow      0.413     0.40    3.561
  core_clk fast      0.147     0.25    1.563
  FAIL sram_advance u_lanes.g_lane[0].u_lane.u_mem.u_sram_im.u_macro/A_CLK slow: 0.754 ns, outside the window 0.85 to 1.15 ns

Run 29's tree stage, units in colour and the top level's connections in yellow (the
tree is not routed yet, so each top-level net is drawn from its driver to its loads):

.. image:: img/run29_tree_units.png

Cause 1, the SRAM clock choice. A change of master drops the parasitics of the changed
cell's nets, and timing reads them as bare pins until they are estimated again. A probe
on ``4_cts_tree.odb`` swapped each SRAM clock cell to ``sg13g2_buf_4`` and back: lane 0's
advance went from 0.753 to 0.855 ns with the same masters, and back to 0.753 ns after
``estimate_parasitics``. The choice had compared 125 combinations per lane on such
figures, 0.10 to 0.32 ns too high. ``est::estimate_parasitic_net`` on the changed
cell's nets gives the full estimate's figures in 19 ms.

Cause 2, the spread. One branch held the slowest and the fastest registers: the west
region's 62 ungated registers hung on one subtree from 3.447 ns (the register file at
the top of the arm) to 3.850 ns (the step sizes 300 um lower and the reset
synchronizer 600 um lower). Without it the widest branch spread 0.20 ns.

Global route: no overflow, setup +0.373 ns, hold +0.020 ns. Detailed route: 0
violations. On the extraction the spread was 0.444 ns slow and 0.196 ns fast, around a
mean latency of 3.185 ns, and the advances 0.703/0.257, 0.736/0.271 and 0.769/0.291 ns
(lanes 0 to 2): every lane below its window. The tap points arrived 0.33 ns earlier
than the estimates had them (0.73 to 0.86 ns against 1.07 to 1.20).

Trim stage. Round 1 aimed every branch at the latest one (3.418 ns, a branch of 20
registers), so 104 of 112 branches took delay, up to 0.37 ns. Round 2 stopped::

  Error: clock_top_net_2 1 pin not visited #guides = 25
  Error: checkConnectivity break, net clock_top_net_2
  [ERROR DRT-0206] checkConnectivity error.

Run 30: the fixes, from run 29's placement
-------------------------------------------

Run 30 copied run 29's synthesis to placement (the stage inputs were equal) and ran
the tree stage and after it with the changes of 9ef7b2d: the ungated registers of a
region in groups whose box is at most 200 um on a side, each behind its own balancing
cell (18 groups), and the SRAM clock choice with each swap's nets estimated again.

Tree stage (clock report on ``4_cts.odb``, placement estimates)::

  core_clk slow      0.229     0.40    3.539
  core_clk fast      0.136     0.25    1.554
  u_lanes.g_lane[0].u_lane.u_mem.u_sram_re.u_macro/A_CLK       slow      2.457    3.535    3.539    1.078
  u_lanes.g_lane[0].u_lane.u_mem.u_sram_re.u_macro/A_CLK       fast      1.117    1.523    1.554    0.407
  clock_report: 0 failed

Tree cells: 7 top-level buffers (one a repeater), 7 tap roots, 20 fan-out buffers, 72
gates and 33 clones, 1,539 subtree buffers, 431 balancing cells, 9 SRAM clock cells.
Setup +0.827 ns and hold +0.031 ns on estimates. The picture shows the tree stage's
placement with the units in colour (lanes 0 to 2 green, orange and cyan, the hub's
units, the register file at the top left) and the top level's connections in yellow:

.. image:: img/run30_tree_units.png

Global route: no overflow, setup +0.454 ns, hold +0.010 ns. Detailed route: 1,127 s,
0 violations.

Estimate against extraction, branch by branch (a probe on run 30's global-route and
routed databases): the global-route estimate put every branch later than the
extraction by 0.30 to 0.62 ns (mean 0.456 ns, standard deviation 0.056 ns), the tap
points by 0.31 to 0.35 ns. The branches' means spread 0.40 ns on the estimate and 0.60
ns on the extraction (2.969 to 3.567 ns), while no branch spread more than 0.174 ns
inside (lane 1's pipeline gate, 772 registers). The spread at the registers is
therefore a matter of the branches' means, which the trim stage sets on the
extraction.

Trim stage, as first run (the target still the latest branch, the lanes' latencies
predicted from estimated changes): round 1 moved 130 cells, and a legalization moved
cells up to 57.7 um; the clock report on its extraction read 0.639 ns slow and 0.253 ns
fast, and lane 0's slow advance 1.141 ns, 9 ps from its edge. Round 2 stopped at
DRT-0206 on ``clock_top_net_1``, beside its driver ``clock_top_1``.

What the trials showed (each on run 30's databases, in a folder of its own):

- The stop is not caused by a round's swaps. An incremental route with nothing
  changed passes on the routed database and stops in the same way on the first
  round's database. With the top level's non-default rule released before the first
  incremental route, a second one with nothing changed passed (142 violations on its
  first pass, 0 at the end). Setting the nets' wire type to FIXED did not help.
- Aiming at the latest branch moves nearly every branch. The trim now aims at the
  register-weighted median of the branches, raised where a branch could not reach it
  by one swap (3.203 ns here, against 3.567).
- Each candidate swap, timed with its nets estimated again, as a change added to the
  extracted figure, and kept to masters that fit in place and cells 25 um clear of the
  top level: round 1 made 47 swaps and moved no cell. Its extraction read 0.512 ns
  slow and 0.235 ns fast, and the advances 1.084/0.425, 0.993/0.395 and 1.115/0.442 ns,
  every lane at least 35 ps inside. A branch 0.186 ns early had taken a swap predicted
  to leave it 0.174 ns late, so a swap must now bring a branch within 40 ps or halve
  its error. The top-level nets had come 4 to 68 ps earlier at the tap points, since
  the detailed router had redrawn parts of them.

These changes are in 982bf80.

Run 30, continued by hand. The Makefile's trim, ECO and final steps were run by a
script on run 30's routed database in a folder of their own, while the trim script
was still being changed, so its three rounds ran three versions of it (982bf80's in
round 1, later ones in rounds 2 and 3); the record keeps it as a trial, not a release.
The ECO stage's incremental route, with the top level's rule released, ended with 0
violations. On the final database the clock report passed (0 failed): spread 0.381 ns
slow and 0.179 ns fast, advances 1.080/0.424, 0.991/0.394 and 1.117/0.443 ns. The
stalled-power script gave 12.98% (8.456 of 65.160 mW). ``signoff run`` (own ``--out``)
passed every check but ``record``, which compared the figures with release 1.4.1's
``runs/signoff.csv`` (setup +0.710 ns against +0.421, power 104.67 mW against 112.76,
and three more), and gave a clock power of 11.52 mW.

The trim script of 607d2c3 came from a dry run of its decisions on this continuation's
first round, which showed that the base figures had been read before the delays took
the new parasitics (``sta::delays_invalid``), and that one swap's steps are too coarse
for some branches. Run 31 is that commit from an empty build folder
(``r31_release_2_0``).

Run 30b: a clean run of 982bf80, stopped
-----------------------------------------

``make -k -j2 signoff THREADS=8`` in a clean clone of 982bf80 with an empty build folder
started at 18:02. Synthesis to global routing ran (26 s, 2 s, 88 s, 54 s, 144 s for
the tree, 83 s and 195 s for the balancing and global routing; setup +0.454 ns and hold
+0.010 ns at global route, no overflow, as in run 30). It was stopped at about 18:30,
during detailed routing, when run 30's continuation showed that the trim's second round
found 1 swap among 42 branches off its target. The cause, found afterwards by a dry run
of the trim's decisions, was the base figures read before the delays took the new
parasitics. Nothing of it was kept beyond
its logs; 607d2c3 carries the fix, and run 31 is that commit from an empty folder.
