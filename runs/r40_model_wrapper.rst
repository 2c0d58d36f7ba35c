Run 40: sign-off of the SRAM model wrapper's mend on run 39's database
=====================================================================

5a0b3c9 changes the bench and the wrapper of the SRAM macro's model only: the wrapper's
clock-edge check judges a falling clock edge whose time step also changes a port's
inputs one picosecond later and passes it when the port's ``MEN`` is then low, so it
needs nothing from the testbench, and ``tb/dfe_tb.sv`` no longer reports the fall of
``rst_n`` to it. No RTL, constraint or flow file changed, so the layout is run 39's.

``make -k -j2 signoff THREADS=8`` in a clean clone of 5a0b3c9 whose build folder was a
copy of run 39's, from 23:49 to 00:36. No stage ran: every stage's input hash matched.
The sign-off command and the own steps ran again, the stalled-power steps among them,
since their harness compiles the bench and the wrapper.

Results
-------

The sign-off command, in 31 minutes::

  PASS  bench        16 of 16 items passed, 715 s
  PASS  coverage     6 of 6 items passed, 994 s
  PASS  gatesim      24 of 24 items passed, 1097 s
  PASS  mutants      2 of 2 items passed, 1288 s
  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record

``runs/signoff.csv``, which the run wrote with ``--record``, is equal to run 39's. The
gate-level runs on the synthesized and the final netlists (24 of 24) now run the
mended check; run 39's ran the check that the bench fed.

The own steps gave ``signoff: 8 passed, 1 failed``, each figure equal to run 39's: scan
shift 799 x 6, 797 and 59 flops; four-state on the RTL and the final netlist; stalled
power 13.03% (8.604 mW) and 13.66% (8.864 mW) at the tree stage; utilization; decap;
spares. The clock report fails on lane 1's SRAM advance at the fast corner, as in run
39::

  FAIL sram_advance u_lanes.g_lane[1].u_lane.u_mem.u_sram_im.u_macro/A_CLK fast: 0.390 ns, 0.040 ns inside the window 0.35 to 0.65 ns, at least 0.050 ns needed

``signoff run signoff/dfe.toml --release`` on this database from the main checkout, with
its own ``--out``, is recorded in the release notes (Release 2.2.1).

The layout picture is ``runs/img/run39_final_units.png``: the picture drawn from run
40's final database (``flow/picture_units.tcl``, 720 pixels wide) is byte-equal to it,
since the database is run 39's.

.. image:: img/run39_final_units.png

The wrapper's check alone
-------------------------

``make macro-edge`` (``tb/macro_edge_tb.sv``, ``scripts/macro_edge.sh``) passed 8 of 8
cases in CI on a clean clone of 5a0b3c9::

  PASS reset_at_fall: passed, as it must
  PASS reset_keeps_a: stopped by the check of port A (port A inputs changed as A_CLK fell at 145.440 ns, and the port is enabled)
  PASS falling_b: stopped by the check of port B (port B inputs changed as B_CLK fell at 7.272 ns, and the port is enabled)
  PASS inverted_a: stopped by the check of port A (port A inputs changed as A_CLK fell at 10.908 ns, and the port is enabled)

``make macro-edge-fails`` failed as required: with the check's ``$error`` made a
``$display``, 6 of 8 cases failed (every case that must stop); with the enable's
condition removed, ``reset_at_fall`` and ``reset_keeps_b`` failed. Release 2.2's wrapper,
run by hand under ``scripts/macro_edge.sh``, failed ``reset_at_fall`` too.

The project bench without the report to the wrapper (``signoff run signoff/dfe.toml
--only lock,design,bench -j 4``) failed in ``core_reset`` under release 2.2's wrapper, 15
of 16::

  fail run/test=core_reset: %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.v:104: Assertion failed in dfe_tb.dut.u_lanes.g_lane[0].u_lane.u_mem.u_sram_re.u_macro: ... port A inputs changed as A_CLK fell at 146363.544 n

and passed 16 of 16 under the mended one. A copy with ``LANES`` = 4 that ran the case of
core resets at falling ``clk`` edges alone stopped in release 2.2's wrapper at 3025.152
ns and ran to its end under the mended one; its other checks assume three lanes and
failed. That copy was made by hand and is not kept.

The seed-7 draw of the mutant check (``signoff run signoff/dfe.toml --only mutants --seed
7 -j 6``, own ``--out``, on 4fddacd's sources) passed both bars: 29 of the 30 drawn
mutants and 19 of the 20 control mutants caught. Its mutant 13, lane 0's hold gate
inverted at ``B_CLK`` of ``u_sram_re``, is still caught by ``stalls`` under the mended
check. Its two survivors::

  note: survivor 16 (all): rtl/dfe.sv:113: u_regfile.core_settings_loaded stuck at 1 in 'init_done && core_settings_loaded', in the logic of u_input.ready
  note: survivor 95 (control): rtl/dfe_sync.sv:12: u_regfile.u_reload_grant_sync.q stuck at 1

Survivor 95 was listed already. Survivor 16 is new on release 2.2's RTL; the release
notes list it (Mutants that no test catches) with the case that no run has.

CI (``bash .ci/run``) passed 9 of 9 steps with an empty HOME on a clean clone of
72253dc, the release commit, as on 5a0b3c9.
