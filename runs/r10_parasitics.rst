Run 10: parasitics that track sign-off
======================================

Run 10 takes run 9's routed database and its stage databases as they stand, measures
the flow's figures at each stage against sign-off's on the same routed database, and then
runs the changed tree and global-route stages again from run 9's placement.

Cause of the 1.8 ns gap
-----------------------

Run 8's routed database read +1.104 ns of setup slack with the parasitics extracted in
the same session and -0.695 ns with their SPEF read in another. The same test on run 9's
routed database, with run 9's SPEF read back and with an extraction in the session:

::

  spef slow setup -1.974 hold -0.034
  insession slow setup 0.865 hold -0.259

  Net _01615_ (SPEF read back)          Net _01615_ (extracted in the session)
   Wire capacitance: 0.0122-0.0122       Wire capacitance: 0.0000

extract_parasitics with one process corner ``X`` annotates neither of the timer's
corners ``slow`` and ``fast``, so every net was timed with its pin capacitance alone. The
clock report extracted in its own session the same way, which is why it read a register
latency of 1.85 ns against the tree's 2.71 ns, and why its SRAM advances were wrong.

The second difference lay in the corners. Sign-off extracts with the kit's rules and via
resistances, writes the slow corner with ``*C_UNIT 1.12 PF`` and the fast one with 0.88,
and times each corner in a session of its own. The flow read one nominal SPEF for both.

Fix
---

``flow/parasitics.tcl`` extracts as sign-off does and writes the nominal SPEF and one copy
a corner, which the ECO stage, the final reports and the clock report read with
``read_spef -corner``. The estimates take factors measured by comparing the estimated and
extracted SPEFs of the same nets (specification, Parasitics).

Correlation on run 9's databases
--------------------------------

The same script (``scripts/correlation.tcl``) read each stage database of run 9 with the
parasitics that the flow now uses there. Sign-off ran ``signoff run --only timing`` on
the routed database (``5_route.odb``, before the ECO stage) with an output folder of its
own.

==============================  ======  ========  ========  =======  =======  ========  ===================
Stage, parasitics               Corner  Setup     TNS       Hold     Latency  Spread    SRAM advance, lanes
                                        (ns)      (ns)      (ns)     (ns)     (ns)      0/1/2 (ns)
==============================  ======  ========  ========  =======  =======  ========  ===================
after the tree, placement       slow    -0.369    -11.0     -0.016   2.937    0.605     1.012/1.163/0.967
estimate
after the tree                  fast    +2.559    0         -0.049   1.312    0.221     0.417/0.471/0.377
global route estimate           slow    -1.980    -170.6    -0.402   3.022    1.136     1.105/1.208/1.526
global route estimate           fast    +2.460    0         -0.323   1.313    0.498     0.450/0.489/0.612
extracted, corner SPEF          slow    -2.515    -73.6     -0.064   2.710    0.774     1.212/1.394/1.021
extracted, corner SPEF          fast    +2.391    0         -0.081   1.129    0.344     0.569/0.515/0.413
sign-off                        slow    -2.515    --        -0.064   2.581    0.737     --
sign-off                        fast    +2.480    --        -0.081   1.075    --        --
==============================  ======  ========  ========  =======  =======  ========  ===================

Sign-off's latency and skew are its own figures (mean clock arrival and skew), whose
definitions differ from the flow's mean register latency and spread. The placement row
is left out: before the tree the script times with ideal clocks, which says nothing about
latency.

The corner SPEFs give sign-off's slack to the picosecond. The global-route estimate reads
setup 0.54 ns better than sign-off: on the worst path's nets the extracted capacitance was
above the estimate (``_62398_``: 25 fF against 8 fF, ``_62395_``: 32 against 15), although
over all 44,771 signal nets the estimate is 18% above. Hold reads 0.34 ns worse at global
route, partly from the three clock nets that were split after global routing and had no
guides. The repair at global route now works to a setup margin of 0.5 ns and a hold
margin of 0.05 ns.

Sign-off on run 9's routed database also showed what the ECO stage had hidden: the three
split clock nets without parasitics, 8 SRAM data-input pins over their 0.595 ns slew limit
and 15 SRAM outputs over their 64 fF load, and 56 ports meeting logic without a buffer.

Setup repair on the routed database
-----------------------------------

Run 8's ECO stage stopped in ``repair_timing -setup`` with a segmentation fault, with the
SPEF read once for both corners; the log of that attempt was not kept. On run 9's routed
database with the corner SPEFs, the same command ended normally:

::

      final |       0 |     145 |        0 |      0 |     0 |    +0.1% |   -1.629 |  -23.1 | ...
  [WARNING RSZ-0062] Unable to repair all setup violations.
  after: -1.6290027565728258

The ECO stage now repairs setup by sizing only, ahead of hold, so that every change
keeps its net's pins.

Run 10: the tree and global route again
---------------------------------------

Run 10 ran the changed placement, tree, global-route, route and ECO stages on run 9's
global placement, with the estimates calibrated and the clock-gate chains balanced against the register
latency (commit 591dfa2, RTL of run 9).

::

  clock gates: 48 of 68 moved up, 67 buffers above them removed, 3 fanout buffers added
  clock gates: 68 gates and 16 branch heads balanced to 3.154 ns
  clock gates: 317 delay buffers added and 0 removed, 317 in chains, group means 3.117 to 3.228 ns, registers 2.801 to 3.434 ns

The first attempt at the balancing swung: a chain buffer that takes over a gate's heavy
output net moves the group by more than the dead band, so 1,359 buffers were added and
656 removed in 40 rounds. A head whose chain has turned back once is now left alone.

======================================  ==========  ==========  ==========
Figure, slow corner                     Tree        Global      Routed,
                                        (estimate)  route       extracted
======================================  ==========  ==========  ==========
worst setup slack                       -0.324      -0.652      -1.799
total negative slack                    -0.733      -32.7       -21.5
worst hold slack                        +0.134      -0.292      -0.237
register latency                        3.180       --          2.972
spread at the registers                 0.643       --          0.963
SRAM advance, lanes 0/1/2               0.97/1.10/  --          1.18/1.26/
                                        1.01                    0.76
======================================  ==========  ==========  ==========

The detailed route took 72 minutes at six threads and ended with no violation, and one
antenna round left none. Its worst setup path is the step-size path that run 11's RTL
removes (``regressor`` of lane 0 from the hub's ``upd_mu``, -1.38 ns at global route).
The clock spread, aligned by group mean on placement estimates, came out at 0.963 ns
extracted, so the group balance does not survive routing. The SRAM advance of lane 2
fell to 0.76 ns slow and 0.24 ns fast, below its windows.

ECO stage
---------

The ECO stage's first attempt on run 10 moved the neighbours of its hold buffers in
detailed placement, so 1,372 nets were routed again. Its detailed route ended clean, and
the net growth check failed on eight of them:

::

  FAIL net_growth _01614_: 16.6 fF before, 85.2 fF after, bound 53.1 fF
  FAIL net_growth _19090_: 4.4 fF before, 70.8 fF after, bound 28.7 fF
  ...
  net_growth: 1372 rerouted nets, 159 new, 8 over the bound

The stage now locks the cells of the routed database while the new ones are legalized.
The second attempt added 159 cells for hold, routed 315 nets again, and ended its
detailed route with no violation and no net over the bound; three nets broke the
antenna rule, which the stage reports only:

::

  net_growth: 315 rerouted nets, 159 new, 0 over the bound
  [INFO ANT-0002] Found 3 net violations.

Setup repair by sizing stopped both times before any change:

::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34888_/Y' and net '_09350_' ...

The first came with the global router set up (routing layers and adjustments) and also
in a session with neither, on run 10's routed database; the second inside the
incremental route. The same command had run on run 9's routed database in a plain
session. The ECO stage therefore repairs hold only, and setup must be closed before
routing.

Sign-off on run 10
------------------

``signoff run --only timing`` on run 10's final database (the ECO stage's output, with an
output folder of its own) agrees with the flow's corner SPEFs again (-1.799 ns setup).
Hold and removal are met in both modes at every corner (worst +0.025 ns), and so are the
port buffers, the SDC and the exceptions:

==================================  ==============================  ==============================
Item, run 10's final database       Sign-off                        Cause
==================================  ==============================  ==============================
setup, slow                         -1.799 ns, 56 endpoints         lane update paths
                                                                    (``low_part_im``) and the
                                                                    step-size path of run 9's RTL
recovery, slow                      -0.163 ns, 11 endpoints         run 9's single release net
hold and removal, both modes        met, +0.025 ns                  --
clock slew at typical               743 ps at 51 clock pins         a chain buf_4
                                    (``cycle_copy[0]``)             (``clock_gate_delay_71``)
                                                                    that took over a branch
                                                                    head's leaf net from its
                                                                    buf_8
SRAM output load                    6 pins over 64 fF (92.0 fF)     lane 2's ``A_DOUT`` nets,
                                                                    under repair's 10% margin
                                                                    at global route
SRAM data-input slew                1 pin, 0.5956 ns against        lane 2's ``B_DIN[24]``
                                    0.5952 ns
clock skew (sign-off's figure)      0.914 ns                        --
==================================  ==============================  ==============================

Two causes are for the next run: a chain at a branch head must go above the head's
buffer, not below it, and the SRAM outputs need a larger repair margin or a buffer at
each pin. Not run: a whole sign-off on run 10, which carries run 9's RTL.

.. image:: img/run10_final.png
