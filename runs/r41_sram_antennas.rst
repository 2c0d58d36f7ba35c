Runs 41 to 43: antenna diodes at the SRAMs
==========================================

The GDS of 90e0367 (release 2.2.1's layout) breaks the kit's antenna rule on nets at the
SRAMs' edges, which ``check_antennas`` and sign-off do not see, since the SRAM abstract
leaves out most of the macro's own metal and gates (specification, Antennas). These
runs reproduce the faults with the strict antenna check, and lay the block out again
from global routing with a diode beside every SRAM input that a cell drives and every
cell that an SRAM drives.

Run 41: the faults, on 90e0367
------------------------------

``make -k -j2 gds THREADS=8`` in a clean clone of 90e0367 with an empty build folder,
from 18:20 to 21:17 (the route and trim stages at a lower priority beside run 42). The
synthesized netlist (SHA-256 e68ca6b95ca6...), the trim rounds' figures, setup (+0.452
ns) and hold (+0.022 ns) equal run 39's. ``scripts/antenna_strict.sh`` on its GDS at four
threads (about 20 minutes)::

  FAIL antenna_strict: ratio 229.1 from Metal4 up, 2 gates, first at (1408.78, 348.41), above 220
  FAIL antenna_strict: ratio 225.8 from Metal2 up, 2 gates, first at (1202.17, 348.41), above 220
  STANDS antenna_strict: ratio 217.2 from Metal4 up, 2 gates, first at (757.41, 348.41), within 220
  STANDS antenna_strict: ratio 207.2 from Metal4 up, 2 gates, first at (1417.17, 348.41), within 220
  STANDS antenna_strict: ratio 204.0 from Metal3 up, 2 gates, first at (1439.74, 233.15), within 220
  antenna_strict: 5 nets over the metal ratio limit of 200 (2 above 220, 3 standing), 0 items of other rules

Every flagged gate lies inside an SRAM: the two nets above 220 in lane 0's ``im`` SRAM and
lane 1's ``re`` SRAM, those of the two address inputs that the fault report on 90e0367
names; the three standing nets in lane 1's ``im`` SRAM and lane 0's ``im`` SRAM. No net
on a tie cell was flagged.

.. image:: img/run41_units.png

Run 42: a507a35 from global routing
-----------------------------------

``make -k -j2 gds THREADS=8`` in a clean clone of a507a35 on a copy of run 41's build
folder: the stages to the tree were taken over, and global routing and every later
stage ran. The global-route stage placed 391 diodes in its first pass and 1 in its
second (a repair diode that legalization had moved out of reach); global route ended
with no overflow. The ECO stage gave one more to lane 1's ``im`` SRAM ``A_ADDR[2]``,
whose slew it mended with a buffer. The final stage then stopped::

  [WARNING PSM-0039] Unconnected instance sram_diode_391/VDD at location (505.200um, 275.940um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The second pass's diode had kept R0 in a flipped row, since the legalizer does not turn
a LOCKED cell; 96c2392 gives each diode its row's orientation.

The ECO database was written as DEF and streamed by hand with ``flow/stream.py``, and the
strict check on that GDS passed::

  antenna_strict: 0 nets over the metal ratio limit of 200 (0 above 220, 0 standing), 0 items of other rules
  PASS antenna_strict

The picture is drawn from run 42's ECO database.

.. image:: img/run42_units.png

Run 43: 96c2392 from global routing
-----------------------------------

``make -k -j2 gds THREADS=8`` in a clean clone of 96c2392 on a copy of run 42's build
folder up to the tree stage, from 22:12 to 00:46. The global-route stage placed 391
diodes and then 1, as in run 42, with no diode against its row's orientation, and
global route ended with no overflow. The route stage ended with no violation. The trim
rounds made 12, 3 and 0 moves; the ECO stage started from +0.609 ns of setup
and -0.027 ns of hold, mended three fanouts of 9 and the slew at lane 1's ``im`` SRAM
``A_ADDR[2]``, gave that pin's new net a diode, and routed 72 nets again. The final stage
passed its power-grid check on both nets.

The project's steps ran on the final database from 00:47, side by side rather than
through ``make signoff`` (two of them first stopped on a race between parallel makes
over a stage's input hash file, and were run again directly)::

  antenna_strict: 0 nets over the metal ratio limit of 200 (0 above 220, 0 standing), 0 items of other rules
  PASS antenna_strict
  sram diodes: 252 SRAM inputs driven by cells, 180 cell inputs driven by SRAMs, 0 without a diode within 40.0 um
  PASS sram_diodes
  PASS stalled_power: 13.03% of full load, 8.612 mW stalled
  utilization: 52.73% of the L-shaped core (target 52%, within 1 point)
  PASS decap
  PASS spare_reach: 5757 registers, the farthest 144.4 um from a cluster (...), limit 150 um

Scan shift, four-state, stalled power at the tree stage and the spare report passed
too. ``sram-diodes-fails`` failed as required: on a copy without the diodes of lane 0's
``im`` SRAM ``B_DIN[16]`` and of ``wire12777/A`` the check named both pins. The clock
report fails on lane 1's SRAM advance, now at the slow corner::

  FAIL sram_advance u_lanes.g_lane[1].u_lane.u_mem.u_sram_re.u_macro/A_CLK slow: 1.110 ns, 0.040 ns inside the window 0.85 to 1.15 ns, at least 0.050 ns needed

Lane 1's advances are 1.107 and 1.110 ns slow and 0.411 ns fast (run 39: 1.058 ns slow,
0.390 ns fast), so the miss moved from the fast corner to the slow one with the same
room, 40 ps against the guard of 50 ps. Clock spread 0.343 ns slow and 0.209 ns fast;
setup +0.600 ns, hold +0.032 ns on the final database.

Sign-off's command (``signoff run signoff/dfe.toml -D build=build/dfe -j 8 --out
build/dfe/signoff --record``, started at 01:24 after the power feed points were found
equal to ``signoff/dfe.power.toml``) had passed 26 checks and failed none at 02:10,
antenna, LVS, routing, slack, bench, coverage and gate-level among them; the rest (DRC,
mutants, IR drop and others) had not finished when this record was written, so run 43
has no sign-off verdict.

.. image:: img/run43_final_units.png

CI (``bash .ci/run``) on a clean clone of 96c2392 with an empty HOME passed 9 of 10
steps: the strict check's failing case could not save its report under a relative path
(32ea9e0 mends it). On a clean clone of 32ea9e0 it passed 10 of 10.
