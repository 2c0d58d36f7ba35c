Run 6: derived outline, buffer chains and long wires
====================================================

Run 6 is the same RTL on the outline derived from run 5 (die 2,100.48 x 1,508.22 um,
3.168 mm2), at eight threads in its own build folder. It took four attempts to reach
global routing, each stopped at the stage that showed the fault.

Attempt a: a chain of rebuffer cells
------------------------------------

Placement ended at -1.992 ns, against -0.130 ns in run 4 on the smaller outline. The
worst path ran from lane 0's ``restart_copy`` through thirty single-fanout buffers that
setup repair had strung one after another, and repair then gave up on it::

  u_lanes.g_lane[0].u_lane.restart_copy[2]  -> rebuffer6142 ... rebuffer6107 (30 x buf_1)
  -> u_lanes.closed_im[70]                      slack -1.992

A procedure was added that removes every rebuffer cell driving or driven by another
one after a round of setup repair and then repairs again.

Attempt b: the chains came back
-------------------------------

The removal took 94 cells at placement and 123 after the tree, but the second round of
repair with buffering built a new chain of 33 cells on the same path, and the tree stage
ended at -0.544 ns. The second round was limited to sizing and cloning.

Attempt c: a long wire from the lane adder
------------------------------------------

Without the chain the same path ended at -0.884 ns after the tree. The lane adder's last
XNOR (an ``xnor2_1``) drove 126 fF of wire to the closed-sum register, which the placer
had pulled toward the lane sum adder, at a slew of 1.67 ns. That is inside Liberty's
limit of 2.51 ns, so ``repair_design`` did not treat it::

  _34934_/Y (sg13g2_o21ai_1)   6   0.058   0.895   0.733
  _34970_/Y (sg13g2_xnor2_1)   1   0.126   1.665   1.688
  u_lanes.closed_im[92]/D                   slack -0.884

Global placement was made timing driven, and every ``repair_design`` got a maximum wire
length of 400 um.

Attempt d
---------

======================================  ==========  ==========  ==========  ==========
Figure                                  a           b           c           d
======================================  ==========  ==========  ==========  ==========
worst setup slack after placement       -1.992      -0.235      -0.328      -0.072
total negative slack after placement    -17.8       -9.86       -8.61       -0.389
worst setup slack after the tree        --          -0.544      -0.884      -0.258
worst hold slack after the tree         --          +0.030      +0.030      +0.017
chained rebuffer cells removed          --          94, 123     94, 119     4, 16
======================================  ==========  ==========  ==========  ==========

Global routing of attempt d first stopped inside repair, when the incremental route had
been started before it::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (185, 21) usage=65532 limit=3400

With the incremental route started after repair, setup repair on global-route
parasitics ran 2,367 iterations, ended at -0.601 ns with new chains (249 cells), and the
chain removal then crashed the router::

  buffer chains: 249 chained rebuffer cells
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*)

Setup repair after global routing and in the ECO stage was limited to sizing.

Global routing of attempt d then finished with no overflow (Metal2 at 39%, Metal3 at
37%). The global-route parasitics read -3.67 ns of setup and -0.463 ns of hold, and the
design area grew to 1.433 mm2, which is 54.2% of the L against the 52% that the outline
was derived for. The repair at global routing with a 400 um wire limit added 1,290
buffers.

.. image:: img/run6_global_route.png

The picture shows why detailed routing of this database is slow. The lane channels are
much fuller than planned, while the strip east of lane 0 under the notch is empty::

  lane 2 channel:             136189 um2 of 201058 um2 (68%)
  lane 1 channel:             166350 um2 of 201058 um2 (83%)
  lane 0 channel:             157455 um2 of 201058 um2 (78%)
  east strip under the notch:   2146 um2 of 282240 um2 (1%)
  band above the lanes:       346654 um2 of 1041030 um2 (33%)

The channels were sized for one lane's synthesized area with 12% growth filling half
of them (about 108,000 um2), but each lane now holds 136,000 to 166,000 um2. Detailed
routing spent over ten minutes at a single thread on one tile of its first iteration.
The next floorplan should size the channels from the measured lane area and spread the
330 um of the east strip over them.

Detailed routing of attempt d was stopped after 31 minutes at 40% of its first
iteration, with 7,346 violations counted so far and one thread busy for the last ten
minutes, to free the machine for run 8 with wider channels::

    Completing 40% with 7346 violations.
    elapsed time = 00:21:58, memory = 3366.19 (MB).

The scan shift simulation and the four-state run both passed on the netlist after global
routing of attempt d (eight chains of 754, 754, 754, 754, 754, 754, 752 and 58 flops;
no unknown control output in 1,572 core cycles).
