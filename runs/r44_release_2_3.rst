Runs 44 and 45: release 2.3
===========================

Release 2.3 is the main line's layout with an antenna diode beside every SRAM input
that a cell drives and every cell input that an SRAM drives (specification, Antennas).
Its design and flow files are those of 96c2392, and its database is run 43's
(``r41_sram_antennas``): synthesis to the clock tree from run 41 (90e0367, whose stage
inputs equal 96c2392's), global routing to GDS from run 43, all at eight threads.

Sign-off
--------

``make -k -j2 signoff THREADS=8`` in a clean clone of 0e72ef4 on a copy of run 43's
build folder, from 02:43 to 04:17 on 2026-12-25. No stage ran, since every stage's input
hash matched. Sign-off's command::

  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record

LVS, DRC, routing, antennas, IR drop (0.145% on VDD, 0.094% on VSS), the bench (16 of
16), the gate-level runs (24 of 24), coverage and mutants among them. ``runs/signoff.csv``
is this run's record: setup +0.600 ns, hold +0.032 ns, 42,748 synthesized cells, cell
area 817,404 um2 and 2.797 m of wire. Its other figures: ``clock_power_mw`` 11.60 mW,
clock slew 100.0 ps, port skew 0.167 ns.

The project's own steps, ``signoff: 10 passed, 1 failed``::

  antenna_strict: 0 nets over the metal ratio limit of 200 (0 above 220, 0 standing), 0 items of other rules
  PASS antenna_strict
  sram diodes: 252 SRAM inputs driven by cells, 180 cell inputs driven by SRAMs, 0 without a diode within 40.0 um
  PASS sram_diodes
  scan shift PASS
  FOURSTATE PASS 6_final (compile 7 s, simulation 15 s)
  PASS stalled_power: 13.03% of full load, 8.612 mW stalled
  PASS stalled_power: 13.66% of full load, 8.864 mW stalled      (tree stage)
  utilization: 52.73% of the L-shaped core (target 52%, within 1 point)
  FAIL sram_advance u_lanes.g_lane[1].u_lane.u_mem.u_sram_re.u_macro/A_CLK slow: 1.110 ns, 0.040 ns inside the window 0.85 to 1.15 ns, at least 0.050 ns needed
  decap: 48788 instances (42101 sg13g2_decap_8, 6687 sg13g2_decap_4)
  decap capacitance: 1.614 nF
  PASS decap
  PASS spare_reach: 5757 registers, the farthest 144.4 um from a cluster (...), limit 150 um

The clock report's other three ``sram_advance`` lines are lane 1's ``im`` SRAM at 1.107
ns and the ``B_CLK`` pins at the same figures. The scan chains hold 799 flops each in
chains 0 to 5, 797 in chain 6 and 59 in chain 7; 61 spare clusters hold 854 spare cells
and 366 tie cells, with 51 leaves with room and 13 leaf buffers. The decap is 106 cells
fewer than run 39's (48,894, 1.618 nF); the diodes are placed before the decap.

Release run
-----------

``signoff run signoff/dfe.toml --release -D build=build/dfe -j 6 --out
build/dfe/signoff_release`` from a checkout of b4d7ac3 beside the main one, on the same
build folder, from 04:22 to 04:57::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 31 passed; not applicable: frozen, levels, faults

The same command at cfe8bfa, the release commit, with ``--out
build/dfe/signoff_release2``, from 05:42 to 06:17, gave the same verdict, 31 checks.

Clock report
------------

::

  clock    corner   spread    limit  latency
  core_clk slow      0.343     0.40    3.307
  core_clk fast      0.209     0.25    1.362

SRAM advances, lanes 0/1/2: 1.056 to 1.060, 1.107 to 1.110 and 1.083 ns slow; 0.418 to
0.421, 0.411 to 0.413 and 0.423 ns fast. Lane 1's slow advance is 40 ps inside its
window of 0.85 to 1.15 ns against the guard of 50 ps, so the clock report fails
(``signoff/pending``, ``sram_advance``). Worst SRAM input slew 0.587 ns at lane 1's
``re`` SRAM ``B_DIN[21]`` against the macro's 0.595 ns. Tree cells: top level 7, tap
roots 7, fan-out level 21, clock gates 72 and clones 35, subtree buffers 1,493,
balancing cells 461, SRAM taps 9; hold buffers 203. No top-level clock wire at the
default width.

Hand-off and failing cases
--------------------------

In a second clean clone of 0e72ef4 on its own copy of run 43's build folder, from 02:44
to 03:28, at four threads:

* ``make handoff``: 50 of 50 read-back checks, the abstract equal to release 1.4.1's
  (outline, 152 pins and 12 obstructions), 1,233 spare instances in 61 clusters in the
  spare list.
* ``make correlation``: PASS, the global-route clock latency within 0.019 ns of the
  extraction at every tap point, mean -0.014 ns slow and -0.018 ns fast.
* ``handoff-fails``, ``handoff-lef-fails``, ``correlation-fails``,
  ``spare-report-fails``, ``decap-report-fails``, ``clock-report-fails``,
  ``clock-report-width-fails``, ``scan-shift-fails``, ``utilization-fails``,
  ``stalled-power-fails``, ``sram-diodes-fails`` and ``net-growth-fails`` each failed
  on its bad input as required.

The layout picture is run 43's, drawn from the same final database.

.. image:: img/run43_final_units.png

CI (``bash .ci/run``) with an empty HOME on a clean clone of b4d7ac3 passed 10 of 10
steps, from 05:00 to 05:17, and on a clean clone of cfe8bfa, from 05:20 to 05:39.

Run 45: release 2.3 from an empty build folder
----------------------------------------------

``make -k -j2 signoff THREADS=8`` in a clean clone of 0e72ef4 with an empty build
folder, from 02:44. Stage times: synthesis 60 s, floorplan 4 s, global placement 195 s,
detailed placement 96 s, tree 315 s, global route 218 and 584 s, detailed route 3,177
s, the three trim rounds (12, 3 and 0 moves) and the ECO about 61 minutes, final 145 s
and GDS 17 s; the GDS was written at 05:08, 2 hours 24 minutes after the start. Setup
+0.600 ns, hold +0.032 ns.

Against run 43, by SHA-256: the synthesized netlist (e68ca6b95ca6...), the final
database, netlist and DEF are byte-equal. The three parasitics files are equal once the
``*DATE`` line is left out, and the GDS is equal once the date fields of its BGNLIB and
BGNSTR records (243 records) are cleared, by a short Python script that is not kept.
Run 43's layout, built across runs 41 and 43 from the same stage inputs, is what
``make`` builds from 0e72ef4 alone.

Its sign-off, from 05:10 to 06:58, ran on that database::

  SIGNOFF PASS dfe: 29 passed; not applicable: lock, frozen, levels, faults, record
  signoff: 10 passed, 1 failed

The own steps gave run 44's figures (strict check 0 nets over 200, 432 pins with their
diodes, clock report failing on lane 1's ``re`` SRAM at 1.110 ns slow, decap 1.614 nF,
utilization 52.73%, stalled power 8.612 and 8.864 mW), and ``runs/signoff.csv`` came out
equal to run 44's.

Run 45's final database is byte-equal to run 43's, so its layout picture is the one
above (``img/run43_final_units.png``), drawn from run 43's database.
