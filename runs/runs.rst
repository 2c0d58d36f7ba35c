Runs
====

Every run of the flow that decided something, at the slow corner unless noted.
Slack figures before the clock tree use ideal clocks. A dash means that the stage was
not reached or the figure not taken.

=====  ===========================  ==========  ========  ==========  =======  ========  =====  =============  =========================
Run    RTL and flow                 Stage       WNS (ns)  TNS (ns)    Hold     Overflow  DRC    Area (mm2)     Record
=====  ===========================  ==========  ========  ==========  =======  ========  =====  =============  =========================
1a     four lanes, commit 4cfcb04   placement   -20.46    -22,680     -0.39    --        --     1.54 (synth)   ``r01_first_synthesis``
1b     as 1a, repair_timing trial   placement   -6.8      -7,780      --       --        --     1.68 placed    ``r01_first_synthesis``
2a     three lanes, old lanes       placement   -10.28    --          --       --        --     --             ``r02_lane_pipelining``
2b     three lanes, new lanes       placement   -4.74     -648        --       --        --     1.32 placed    ``r02_lane_pipelining``
3      three lanes, flow trial      clock tree  -7.09     -1,545      -0.008   --        --     1.32           --            
3      as above                     global      --        --          +0.031   0         --     --             --
                                    route
3      as above                     detailed    --        --          --       --        0      --             --
                                    route
4      hub pipelined, 28bf2d6       placement   -0.130    -5.19       -0.545   --        --     1.29 placed    ``r04_trial_gate``
5      5630d94, setup repair after  clock tree  -0.035    -0.095      +0.032   --        --     1.373          ``r05_first_full_pass``
       the tree, estimated outline
5      as above                     global      -2.73     -84.4       -0.060   0         --     1.380          ``r05_first_full_pass``
                                    route
5      as above                     detailed    --        --          --       --        459    --             ``r05_first_full_pass``
                                    route,
                                    stopped
6a     derived outline              placement   -1.992    -17.8       -0.613   --        --     --             ``r06_derived_outline``
6b     chains removed               clock tree  -0.544    -3.10       +0.030   --        --     1.370          ``r06_derived_outline``
6c     second repair sizes only     clock tree  -0.884    -6.05       +0.030   --        --     1.369          ``r06_derived_outline``
6d     timing-driven placement,     placement   -0.072    -0.389      --       --        --     --             ``r06_derived_outline``
       400 um wires, ef49e31
6d     as above                     clock tree  -0.258    -0.874      +0.017   --        --     --             ``r06_derived_outline``
6d     as above                     global      -3.67     -55.3       -0.463   0         --     1.433          ``r06_derived_outline``
                                    route
6d     as above                     detailed    --        --          --       --        7,346  --             ``r06_derived_outline``
                                    route,      
                                    stopped
7      6d with a buf_4 and buf_8    clock tree  -0.551    -1.11       +0.028   --        --     --             ``r07_clock_power``
       tree
8      run 7 with the lane          placement   -0.197    -0.734      --       --        --     --             ``r08_lane_channels``
       channels widened to 373 um,
       3bb143b
8      as above                     clock tree  -0.014    -0.023      +0.031   --        --     1.357          ``r08_lane_channels``
8      as above                     global      -0.542    -18.2       +0.008   0         --     1.383          ``r08_lane_channels``
                                    route
8      as above                     detailed    --        --          --       --        20407  --             ``r08_lane_channels``
                                    route,
                                    first
                                    iteration
8      as above, routed again       detailed    -0.695    -21.1       -0.123   --        0      --             ``r08_lane_channels``
       at twelve threads            route,
                                    extracted
9      run 8's placement, clock     clock tree  -0.020    -0.054      +0.029   --        --     1.359          ``r09_clock_gates``
       gates moved up, 6291784
9      as above                     global      -0.733    -24.7       -0.137   0         --     1.386          ``r09_clock_gates``
                                    route
9      as above                     detailed    -1.974    -33.0       -0.113   --        0      --             ``r09_clock_gates``
                                    route,
                                    extracted
9      second ECO round, 8305105    sign-off    -26.927   -338.7      -0.744   --        0      1.388          ``r09_clock_gates``
9      routed database, corner      sign-off,   -2.515    --          -0.081   --        0      --             ``r10_parasitics``
       SPEFs of 591dfa2             --only
                                    timing
10     run 9's placement,           clock tree  -0.324    -0.733      +0.031   --        --     --             ``r10_parasitics``
       calibrated estimates, gates
       balanced to register
       latency, 591dfa2
10     as above                     global      -0.652    -32.7       -0.292   0         --     1.396          ``r10_parasitics``
                                    route
10     as above                     detailed    -1.799    -28.8       -0.237   --        0      --             ``r10_parasitics``
                                    route,
                                    extracted
10     ECO stage with the routed    sign-off,   -1.799    -19.89      +0.025   --        0      --             ``r10_parasitics``
       cells locked, a04ec48        --only
                                    timing
11     reset copies and lane step   placement   -0.202    -3.95       -0.532   --        --     --             ``r11_reset_copies``
       size (6f44688), flow of
       591dfa2 and fad3ad8
11     as above                     clock tree  -0.056    -0.084      +0.030   --        --     --             ``r11_reset_copies``
11     as above                     global      -0.562    -10.4       -0.320   0         --     1.397          ``r11_reset_copies``
                                    route
11     as above                     detailed    --        --          --       --        53     --             ``r11_reset_copies``
                                    route,
                                    unfinished
12     RTL 6f44688, tree margin,    clock tree  +0.200    0           +0.030   --        --     --             ``r12_tree_margin``
       SRAM output buffers, layer
       adjustments, d20a3fe
12     as above                     global      -0.374    -6.25       -0.461   0         --     1.404          ``r12_tree_margin``
                                    route
12     as above                     detailed    --        --          --       --        50     --             ``r12_tree_margin``
                                    route,
                                    stopped
13     RTL 6f44688, clock leaves    clock tree  +0.158    0           +0.033   --        --     --             ``r13_clock_leaves``
       placed, 44315c0
13     as above                     global      -0.270    -6.45       +0.044   0         --     1.402          ``r13_clock_leaves``
                                    route
13     as above                     detailed    -0.332    --          -0.027   --        0      --             ``r13_clock_leaves``
                                    route,
                                    extracted
13     as above                     final,      -0.328    -0.66       +0.029   --        0      1.403          ``r13_clock_leaves``
                                    extracted
13     as above                     sign-off,   -0.328    -0.66       met      --        0      --             ``r13_clock_leaves``
                                    make
                                    signoff
14     carry-save hub (c07c94e),    placement   -0.079    -0.40       -0.539   --        --     --             ``r14_carry_save``
       flow 44315c0
14     as above                     clock tree  -0.136    -0.54       +0.030   --        --     --             ``r14_carry_save``
14     as above                     global      -0.523    -4.42       -0.199   0         --     1.397          ``r14_carry_save``
                                    route
15     head RTL (29e7e18),          placement   -0.018    -0.018      -0.555   --        --     1.339          ``r15_reset_ties``
       flow 8cf89f9
15     as above                     clock tree  +0.392    0           -0.021   --        --     1.399          ``r15_reset_ties``
15     as above                     global      +0.445    0           -0.093   0         --     1.425          ``r15_reset_ties``
                                    route
16a    reset stage, ties deleted    detailed    --        --          --       --        --     --             ``r15_reset_ties``
       after repair (6d5d874)       placement,
                                    hung
16     reset stage, shared ties,    placement   +0.499    0           -0.472   --        --     1.319          ``r15_reset_ties``
       600 um wires (3d6506a)
16     as above                     clock tree  +0.974    0           +0.029   --        --     1.370          ``r15_reset_ties``
16     as above                     global      -0.011    -0.019      -0.424   0         --     1.392          ``r15_reset_ties``
                                    route
16     as above                     final,      +0.291    0           +0.015   --        0      1.393          ``r15_reset_ties``
                                    extracted
17     reset stage, shared ties,    placement   +0.499    0           -0.472   --        --     1.329          ``r15_reset_ties``
       400 um wires (f60463c)
17     as above                     clock tree  +0.971    0           +0.028   --        --     1.384          ``r15_reset_ties``
17     as above                     global      +0.130    0           -0.196   0         --     1.411          ``r15_reset_ties``
                                    route
17     as above                     final,      +0.368    0           +0.025   --        0      1.413          ``r15_reset_ties``
                                    extracted
17     as above                     sign-off,   +0.368    0           +0.025   --        0      1.413          ``r15_reset_ties``
                                    make
                                    signoff
18     run 17's files again         placement   +0.499    0           -0.472   --        --     1.329          ``r18_clock_wires``
       (6adff71)
18     as above                     clock tree  +0.971    0           +0.028   --        --     1.384          ``r18_clock_wires``
18     as above                     global      +0.130    0           -0.196   0         --     1.411          ``r18_clock_wires``
                                    route
18     as above                     final,      +0.368    0           +0.025   --        0      1.413          ``r18_clock_wires``
                                    extracted
19     smoothed clock tree,         clock tree  +0.925    0           +0.031   --        --     1.384          ``r18_clock_wires``
       400 um wires
19     as above                     global      +0.494    0           -0.222   0         --     1.411          ``r18_clock_wires``
                                    route
20     smoothed clock tree,         placement   +0.499    0           -0.472   --        --     1.319          ``r18_clock_wires``
       600 um wires (4064722)
20     as above                     clock tree  +0.920    0           +0.033   --        --     1.370          ``r18_clock_wires``
20     as above                     global      +0.153    0           -0.343   0         --     1.391          ``r18_clock_wires``
                                    route
20     as above                     final,      +0.448    0           +0.032   --        0      1.391          ``r18_clock_wires``
                                    extracted
20     as above                     sign-off,   +0.448    0           +0.002   --        0      1.391          ``r18_clock_wires``
                                    make
                                    signoff
21     smoothed tree, repeaters,    clock tree  +0.980    0           +0.030   --        --     1.385          ``r18_clock_wires``
       400 um wires (3212e02)
21     as above                     global      +0.420    0           -0.237   0         --     1.410          ``r18_clock_wires``
                                    route
21     as above                     final,      +0.698    0           +0.003   --        0      1.411          ``r18_clock_wires``
                                    extracted
22     smoothed tree, repeaters,    clock tree  +0.745    0           +0.031   --        --     1.372          ``r18_clock_wires``
       600 um wires
22     as above                     global      --        --          --       3 after   --     --             ``r18_clock_wires``
                                    route,                                     repair
                                    failed
23     keep-out edge by wire        clock tree  +0.920    0           +0.027   --        --     1.387          ``r18_clock_wires``
23     as above                     global      +0.414    0           -0.038   0         --     1.413          ``r18_clock_wires``
                                    route
24     edge by wire, taps off       global      --        --          --       --        --     --             ``r18_clock_wires``
       long wires                   route,
                                    stopped
25     run 20's routed database,    final,      +0.448    0           +0.034   --        0      1.391          ``r25_sram_taps``
       SRAM taps set again in       extracted
       rounds (a73009b)
25     as above                     sign-off,   +0.448    0           +0.003   --        0      1.391          ``r25_sram_taps``
                                    make
                                    signoff
26     clock gates cloned by SRAM   clock tree  +0.986    0           +0.025   --        --     1.373          ``r25_sram_taps``
       channel, from run 20's
       placement
26     as above                     global      +0.011    0           -0.449   0         --     1.395          ``r25_sram_taps``
                                    route
26     as above, SRAM taps of       final,      +0.421    0           +0.004   --        0      1.395          ``r25_sram_taps``
       a73009b (9aede00)            extracted
26     as above                     sign-off,   +0.421    0           +0.004   --        0      1.395          ``r25_sram_taps``
                                    make
                                    signoff
27     run 26's final database,     ECO, new    +1.199    0           +0.170   --        --     1.396          ``r27_blind_eco``
       blind ECO (647fd24)          cells'
                                    paths,
                                    estimate
27     as above                     final,      +0.421    0           +0.006   --        0      1.396          ``r27_blind_eco``
                                    extracted
27     as above                     sign-off,   +0.421    0           +0.006   --        0      1.396          ``r27_blind_eco``
                                    make
                                    signoff
28     5f7b8a1 from an empty build  sign-off,   +0.421    0           +0.006   --        0      1.396          ``r28_clean_rebuild``
       folder, both databases       make
       (release 1.4.1)              signoff
29     3aa5df4, clock by region,    clock tree  +0.712    0           +0.015   --        --     1.353          ``r29_region_tree``
       from an empty build folder
29     as above                     global      +0.373    0           +0.020   0         --     1.369          ``r29_region_tree``
                                    route
29     as above                     detailed    --        --          --       --        0      --             ``r29_region_tree``
                                    route;
                                    trim round
                                    2 stopped
30     run 29's placement, free     clock tree  +0.827    0           +0.031   --        --     1.353          ``r29_region_tree``
       groups and SRAM choice
       fixed (9ef7b2d)
30     as above                     global      +0.454    0           +0.010   0         --     1.369          ``r29_region_tree``
                                    route
30     as above                     detailed    --        --          --       --        0      --             ``r29_region_tree``
                                    route;
                                    trim round
                                    2 stopped
30b    982bf80 from an empty build  global      +0.454    0           +0.010   0         --     1.369          ``r29_region_tree``
       folder, stopped in detailed  route
       routing
31     607d2c3 from an empty build  clock tree  +0.827    0           +0.031   --        --     1.353          ``r31_release_2_0``
       folder (release 2.0)
31     as above                     global      +0.438    0           -0.002   0         --     1.369          ``r31_release_2_0``
                                    route
31     as above                     sign-off,   +0.730    0           +0.020   --        0      1.370          ``r31_release_2_0``
                                    make
                                    signoff
32     run 31's routed database,    final,      +0.725    0           +0.021   --        0      --             ``r32_top_level_rule``
       trims and ECO with the top   extracted
       level's rule given back
33     ec5fd3a from an empty build  global      +0.484    0           +0.040   0         --     --             ``r33_release_2_1_first``
       folder (spares, decap)       route
33     as above                     ECO,        --        --          --       --        --     --             ``r33_release_2_1_first``
                                    stopped
                                    (DPL-0036)
34     3355b5f from an empty build  sign-off,   +0.668    0           +0.033   --        0      1.391          ``r34_release_2_1_candidate``
       folder                       make
                                    signoff
35     run 34's routed database,    ECO,        --        --          --       --        0      --             ``r35_trim_window``
       trim by window (322f1bf)     extracted
36     322f1bf from an empty build  sign-off,   +0.474    0           +0.030   --        0      1.391          ``r36_trim_new_cell_antenna``
       folder                       make
                                    signoff
37     21185c9 from an empty build  sign-off,   +0.693    0           +0.031   --        0      1.391          ``r36_trim_new_cell_antenna``
       folder, seven threads        make
                                    signoff
38     0df7fd6 from an empty build  sign-off,   +0.695    0           +0.030   --        0      1.391          ``r38_release_2_1``
       folder; sign-off on 2650905  make
                                    signoff
39     791cbcd from an empty build  sign-off,   +0.452    0           +0.022   --        0      1.393          ``r39_power_up_reset``
       folder; sign-off on c9a7391  make
                                    signoff
40     5a0b3c9 on a copy of run     sign-off,   +0.452    0           +0.022   --        0      1.393          ``r40_model_wrapper``
       39's folder; no stage ran    make
                                    signoff
41     90e0367 from an empty build  final,      +0.452    0           +0.022   --        0      --             ``r41_sram_antennas``
       folder                       strict
                                    antenna
                                    check
42     a507a35 on a copy of run     ECO;        --        --          --       0         0      --             ``r41_sram_antennas``
       41's folder, from global     final
       route                        stopped
                                    (PSM-0069)
43     96c2392 on a copy of run     final,      +0.600    0           +0.032   0         0      --             ``r41_sram_antennas``
       42's folder, from global     own steps
       route
44     0e72ef4 on a copy of run     sign-off,   +0.600    0           +0.032   --        0      1.395          ``r44_release_2_3``
       43's folder; no stage ran    make
       (release 2.3)                signoff
45     0e72ef4 from an empty build  sign-off,   +0.600    0           +0.032   0         0      1.395          ``r44_release_2_3``
       folder (release 2.3 again)   make
                                    signoff
=====  ===========================  ==========  ========  ==========  =======  ========  =====  =============  =========================

Slack at global routing comes from global-route parasitics, which read far worse
than the tree stage (about 3 ns in runs 5 and 6). From run 10 on, the estimates use the
calibrated factors and the corner scaling of the specification's Parasitics section,
and extracted figures come from the corner SPEFs, which give sign-off's slack; run 9's
extracted figure above (-1.974 ns) read one nominal SPEF for both corners. The DRC column counts detailed-router
violations at the iteration where a stopped run ended.

Area is the standard-cell and SRAM area of the database at that stage, six or eight
SRAMs of 0.0963 mm2 each included. Run 3 used the hub RTL of that time, before the
hub's error unit was pipelined. Its global route finished with no overflow on any
layer (Metal2 at 42% and Metal3 at 37% of capacity, 3.3 m of wire) and 40 hold buffers,
after an earlier attempt had ended with an error after 20 minutes. Detailed routing
then finished in 38 minutes at eight threads (3.6 GB) with no violation, and the router
reported 22 nets with antenna violations. The stage stopped when the repair diodes
could not be placed (``DPL-0036 Detailed placement failed``), so no routed database
was written and no GDS streamed.

Runs and their commits
----------------------

Runs 16 and 17 are the release 1.0 RTL with shared tie cells,
run 16 at a 600 um wire limit (3d6506a) and run 17 at 400 um (f60463c); run 18 rebuilt
run 17's files (6adff71); runs 19 to 24 try the clock tree's placement on the same RTL,
run 21 with the files of 3212e02 and run 20 with those of 4064722; run 25 is run 20's
routed database with the SRAM taps set again (a73009b), run 26 adds the clock gate
clones from run 20's placement (9aede00), and run 27 is the ECO on run 26's database
(647fd24). Records are in ``runs/`` (``runs/r18_clock_wires.rst`` for runs 18 to 24,
``runs/r25_sram_taps.rst`` for runs 25 and 26, ``runs/r27_blind_eco.rst`` for run 27), the
table of runs in ``runs/runs.rst``. Run 28 rebuilt both databases of release 1.4 from an empty
build folder (5f7b8a1, ``r28_clean_rebuild``). The mutant draws of release 1.4.1 are in
``r28_mutant_draws``. Runs 29 and 30 are the first runs of release 2.0's clock
distribution by region (3aa5df4, and 9ef7b2d and 982bf80 from run 29's placement,
``r29_region_tree``), and run 31 is release 2.0 from an empty build folder (607d2c3,
``r31_release_2_0``). Run 32 is a trial of the trim rounds and the ECO stage on run 31's
routed database, with the top level's rule given back in the ECO stage
(``r32_top_level_rule``). Runs 33 and 34 are release 2.1's flow from an empty build folder
(ec5fd3a and 3355b5f, ``r33_release_2_1_first`` and ``r34_release_2_1_candidate``). Run 35
is a trial of the trim by window on run 34's routed database (``r35_trim_window``), and
runs 36 and 37 are 322f1bf and 21185c9 from an empty build folder (``r36_trim_new_cell_antenna``).
Run 38 is release 2.1, 0df7fd6 from an empty build folder (``r38_release_2_1``). Run 39 is release 2.2, the power-up reset repair, 791cbcd from an empty build folder (``r39_power_up_reset``). Run 40 is release 2.2.1, the sign-off of the SRAM model wrapper's mend (5a0b3c9) on a copy of run 39's folder, where no stage ran (``r40_model_wrapper``). Run 41 is 90e0367 from an empty build folder, on whose GDS the strict antenna check found the SRAM antenna faults; runs 42 and 43 are a507a35 and 96c2392 from global routing on copies of its folder, with the SRAM diodes (``r41_sram_antennas``). Run 44 is release 2.3, the sign-off of run 43's layout at 0e72ef4 on a copy of its folder, where no stage ran, and run 45 is 0e72ef4 from an empty build folder, which built the same layout (``r44_release_2_3``).

CI (``bash .ci/run``) passed with an empty HOME on
clean clones of 647fd24 and bef97c6 (11 of 11 steps in 8 minutes 50 seconds and 9
minutes 38 seconds, the patched copy's model, cases, bench, coverage and mutants among
them); earlier, on clean clones of 0f2cd38 and 78d9916 (8 of 8 steps each).
