Run 27: the blind setting as an ECO on release 1.3
==================================================

Release 1.4 adds ``CTRL.blind`` (specification, Forced blind mode) without a new
layout. The RTL change is ``eco/01_rtl.patch``, and ``flow/eco_blind.tcl`` makes the
same change in release 1.3's final database (``build/dfe/6_final.odb``, run 26), as
``make`` rebuilds it. The patched RTL is synthesized alone into
``build/dfe_blind/1_synth.v``, the reference for equivalence, and the ECO's databases go
to ``build/dfe_blind``. Run 27's build folder for the frozen design is run 26's, copied
with the stage hashes written again for the new folder's name, since no input of those
stages changed; the ECO ran in it at six threads in 6.6 minutes.

The change
----------

Every object is found by query. The three new flops take their templates' cells, clock
branches, resets and scan enables, and each is stitched into its template's chain just
ahead of the template, so that no chain's first or last flop changes:

==================================  ==================================  ==================================
New flop                            Template, whose cone is copied      Clock, chain
==================================  ==================================  ==================================
``u_regfile.held_blind``            ``u_regfile.held_freeze``, with     ``cfg_clk`` leaf, chain 7 (59)
                                    ``reg_wdata[3]`` for ``[2]``
``core_blind``                      ``core_thresh[0]``, with            ``clk_regs`` leaf, chain 6
                                    ``held_blind`` for ``held_thresh``
``u_error.symbol_blind``            ``u_error.state[25]``, the          ``thresh_clk`` leaf, chain 6 (796)
                                    threshold copy of
                                    ``core_thresh[0]``
==================================  ==================================  ==================================

The copy of ``held_freeze``'s cone used an existing inverter of ``reg_wdata[3]`` and
added an ``o21ai`` and an ``a21oi``; ``core_blind`` took one ``mux2``. The 24 flops behind
the average gate each got a ``nor2b`` in front of D (they reset to one, so they hold the
inverted value), ``dd`` an ``and2`` with a ``nand2b``, and ``reg_rdata[3]`` an ``a21o``
with a ``nor4``, an ``and4`` and a ``nor2`` on the ports and ``cfg_run``. ``dd``'s enable is
decoded beside the error unit's slot counter copy at the east end and runs 1.2 mm on
repeaters to ``dd`` at the west end; the script finds that net in ``dd``'s fan-in by
evaluating each candidate over the 32 values of ``hub_run``, ``u_error.cycle_copy`` and
``u_error.instant_valid`` (``_32743_``, inverted). ``symbol_blind`` drives 26 loads, split
over four ``buf_2``. Its hold to ``core_blind`` read 0.077 ns on placement estimates, so it
got a ``dlygate4sd1`` in front of D::

  eco: dd's enable is _32743_, inverted
  eco: u_error.symbol_blind: 26 loads on 4 fanout buffers
  eco: u_error.symbol_blind$_DFF_PN0_: 0.077 ns of hold on estimates, a delay cell in front of D
  eco: 41 cells added in place of 93 filler cells
  eco: before the route: worst setup slack 1.199 ns, hold 0.170 ns, hold in shift 0.170 ns through the new cells
  eco: 90 nets to route
  eco: after the route: 224 nets differ from release 1.3, 126 of them stay, 98 go back to their signed-off wires

41 cells were added: the three flops, 24 ``nor2b``, four ``buf_2``, one delay cell and
nine gates. Each stands on a run of filler cells of exactly its width, in the row nearest
its template, so no cell of the signed-off database moved. The detailed route converged
in five iterations (602, 492, 493, 5 and 0 violations); antennas were clean, and the net
growth check passed (90 routed nets, 41 new, none over its bound).

Trials
------

The stage took four trials, in scratch folders, before the version in the run:

- Legalizing the new cells with every other cell locked, after taking out the filler,
  and then putting the filler back under its old names: ``filler_placement`` did not see
  the restored filler and placed 107,520 more over it, and the script stopped. The cells
  have since been placed on runs of filler of their own width.
- With the new cells on the filler and ``dd``'s enable decoded again beside the slot
  counter copy (46 cells, three repeaters over 1,224 um), sign-off's frozen check passed
  with 46 cells added and none removed or moved, but counted 230 rerouted nets against
  the ECO's bound of 200. Besides the 99 nets that the script had changed, the detailed
  route had redone the tapered pin connections of 94 clock nets with a non-default rule
  all over the die, and moved 38 signal nets.
- With ``dd``'s existing enable taken again (41 cells, 90 nets), it counted 223 nets: the
  long wire was not the cause.
- With the far wires put back (``flow/eco_restore.tcl``), 126. A changed net goes back
  to its signed-off wire unless its change comes within 5 um of a change that stays,
  which leaves the layout there exactly release 1.3's. Sign-off's routing, antenna and
  frozen checks passed on that database.

The trials ran in scratch build folders and stopped at the frozen check; no GDS or
picture was kept from them, only their logs and the figures above. The final database
below has the pictures.

Timing
------

On the final database's extracted parasitics (``flow/eco_report.tcl``), the worst paths
through the new cells have 1.261 ns of setup slack and 0.200 ns of hold slack, also in
shift. The whole design's worst setup and hold slack on the flow's own report are those
of release 1.3: +0.421 ns and +0.006 ns.

Sign-off
--------

``make -k -j2 signoff THREADS=6`` from a clean checkout of 647fd24, with the folder of
release 1.3's database copied from run 26 (no stage of it ran again), signed off both
databases::

  SIGNOFF PASS dfe: 30 passed; not applicable: frozen, levels, faults, record
  signoff: 6 passed, 0 failed
  PASS  frozen       5 of 5 items passed
  PASS  goals        7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dfe_blind: 31 passed; not applicable: levels, faults, record
  signoff blind: 6 passed, 0 failed

===================================  ==================================  ==================================
Figure                               Run 26 (release 1.3)                Run 27 (release 1.4)
===================================  ==================================  ==================================
setup, slow (sign-off)               +0.421 ns, 34,578 endpoints         +0.421 ns, 34,594 endpoints
hold, worst (sign-off)               +0.004 ns, ``core_mu_ffe[3]`` to    +0.006 ns, the same path
                                     ``core_mu_ffe[2]``, fast
paths through the new cells          --                                  setup +1.261 ns, hold +0.200 ns
port skew, slow (sign-off)           0.369 ns func, 0.698 ns shift       0.369 ns func, 0.698 ns shift
clock slew (sign-off)                53 ps                               53 ps
worst slow slew (sign-off)           ``B_DIN[5]`` 0.574 of 0.595 ns      ``B_DIN[5]`` 0.574 of 0.595 ns
IR drop (sign-off)                   0.213% VDD, 0.122% VSS              0.213% VDD, 0.122% VSS
power in the workload                112.76 mW                           112.77 mW
crossings                            62                                  63
cells after synthesis                42,754                              42,581 (the patched RTL alone)
frozen figures                       --                                  41 added, 0 removed, 0 resized,
                                                                         0 moved, 126 nets rerouted
scan chains 6 and 7                  794 and 58 flops                    796 and 59 flops
stalled power                        14.10%                              14.11%
utilization                          52.74%                              52.76%
clock spread at the registers        1.289 ns slow, 0.559 ns fast        1.289 ns slow, 0.559 ns fast
===================================  ==================================  ==================================

Synthesis of the patched RTL alone gave 173 cells fewer than release 1.3's netlist,
from ABC's different choices on the whole design; it serves only as the reference for
equivalence, which proved all 6,315 registers' next states, clocks and resets against
it. The bench of the patched copy first took 36 minutes to build, against about two
for release 1.3's: with the raced write's polls written inline in a fork, Verilator
kept the bench module apart from its root, and gcc needed 32 minutes for its initial
coroutine. The polls were moved into a task of their own, and the bench check then
took 66 s. ``make handoff`` built release 1.4's views from run 27's database, and the
abstract equals release 1.3's in outline, pins and obstructions.

Not checked: the density of the GDS (sign-off notes that it was not checked, as for
release 1.3), the inside of the SRAM macros, and glitch power.

Run 27's final database, and the new cells (highlighted) in the region of the register
file and the error unit's west end:

.. image:: img/run27_final.png

.. image:: img/run27_eco_cells.png

After the release
-----------------

Ten hand mutants of the new logic were run against the patched bench. Nine failed it
at once. The tenth, ``core_blind`` loaded on a take but not on a reload, passed: the
core-reset case wrote ``CTRL`` during the reset, and that write's take loaded
``blind`` as the reload should have. The case was changed in bef97c6 so that no core
access comes before the third pair after the reset, with the write during a core reset
moved into a check of its own, and the mutant is now caught at pair 3 of
``blind_core_reset_b``. Release 1.4's commit keeps the earlier case. On run 27's database, sign-off's
function checks with the changed bench passed, with their own ``--out``::

  PASS  bench        16 of 16 items passed
  PASS  coverage     6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed

CI passed on a clean clone of bef97c6 with an empty HOME (11 of 11 steps, 9 minutes 38
seconds).

With ``--seed 7`` the mutant check drew four control mutants in release 1.3's logic that
survive the patched bench (28 of 30 and 18 of 20): an SRAM clock pin inverted,
``core_settings_loaded`` stuck at 1 in the input stage's ready, the synchronized
``reload_grant`` stuck at 1, and ``snapshot_dd`` loaded every cycle. They stand in the
README's list of known weaknesses until a test catches them.
