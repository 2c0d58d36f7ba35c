Mutant draws of release 1.4.1
=============================

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic,
and CI keeps the default draw. With ``--seed 7`` four control mutants of release 1.3's
logic had survived the bench of release 1.4. To find the others of that kind, the check
ran with seeds 1 to 7 on release 1.3's sources (``signoff/dfe.toml``) and on the ECO's
patched copy (``signoff/dfe_blind.toml``), each draw in a run of its own with ``--only
mutants -j 2`` and its own ``--out``, five side by side, outside CI. The draw depends
only on the RTL, so the same mutants came back before and after the new tests, and the
two sources drew the same mutants in release 1.3's logic. Before means the bench of
5f7b8a1 (release 1.4's), after means that of release 1.4.1.

=======  ==============================  ==============================  =========================
Seed     Before (all, control)           After (all, control)            Survivors after
=======  ==============================  ==============================  =========================
default  30 of 30, 19 of 20              30 of 30, 20 of 20              none
1        30 of 30, 18 of 20              30 of 30, 18 of 20              106, 111
2        29 of 30, 20 of 20              29 of 30, 20 of 20              2
3        29 of 30, 19 of 20              29 of 30, 20 of 20              4
4        29 of 30, 20 of 20              29 of 30, 20 of 20              24
5        29 of 30, 17 of 20              30 of 30, 20 of 20              none
6        29 of 30, 19 of 20              30 of 30, 20 of 20              none
7        28 of 30, 18 of 20              30 of 30, 19 of 20              94
=======  ==============================  ==============================  =========================

The figures are equal on both sources for every seed. The default draw's "before" is
run 28's sign-off. The mutants that the new tests catch, with the run that caught each
on release 1.3's sources (the patched copy gives the same runs):

=====  ======  ===========================================================  ==============
Seed   Number  Mutant                                                       Caught by
=====  ======  ===========================================================  ==============
7      13      SRAM clock pin inverted (lane 0's hold gate at ``B_CLK``)    ``stalls``
7      16      ``core_settings_loaded`` stuck at 1 in the input ready       ``core_reset``
7      98      ``snapshot_dd`` loaded in every cycle                        ``races``
6      14      configuration reset synchronizer's test bypass stuck at 0    ``races``
6      94      lane 0's ``phase[7]`` stuck at 1 in ``init_busy_next``       ``stalls``
5      17      ``core_settings_loaded`` stuck at 1 in the input ready       ``core_reset``
5      93      configuration reset synchronizer's bypass input stuck at 1   ``races``
5      99      lane 1's ``phase[7]`` stuck at 1 in ``init_busy_next``       ``stalls``
5      109     the mode updated in every cycle of the slot                  ``regs``
3      98      lane 2's ``preread`` without reset                           ``core_reset``
0      94      lane 1's ``init_busy`` without reset                         ``core_reset``
=====  ======  ===========================================================  ==============

What catches them:

* The SRAM model wrapper's clock check (seed 7, 13) fails at the first enabled edge,
  so the first run in the check's order catches it.
* The wrapper's access log, checked by the bench against the initialization schedule,
  catches a lane that initializes a slot early (``phase[7]``) at power-up, and a
  register of the initialization that keeps its value through a reset (``init_busy``,
  ``preread``) in the new sweep of core resets over every cycle of the initialization.
* A core reset released while the configuration reset is held catches the input
  stage that runs before the reload (16, 17).
* A STATUS read in decision-directed mode whose acknowledge crosses a core reset must
  return the snapshot from before it (7, 98).
* A held-value read across a configuration reset under ``test_mode`` must be
  acknowledged two cycles earlier than without it and must read the reset value (14,
  93).
* Case ``threshold_drop`` writes a threshold that falls between the powers of two
  consecutive symbols (109).

Each new check was seen to fail on the mutants above. The survivors after the tests
(seed 1: 106 and 111, seed 2: 2, seed 3: 4, seed 4: 24, seed 7: 94) change nothing that
a port, a register readback or an SRAM pin can show in a legal run. Their arguments are
in ``doc/release.rst`` (Known weaknesses). Case ``full_fifo`` and the ``reg_rdata``
checks across the configuration reset were written from the interface and are not
aimed at a mutant; each was seen to fail on a hand-made copy of the RTL.

A draw took 170 to 320 s at two cores, before and after the new tests, with the time
set mostly by the load of the machine.
