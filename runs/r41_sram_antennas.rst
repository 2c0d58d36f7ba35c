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

Run 43: 96c2392 from global routing
-----------------------------------

``make -k -j2 gds THREADS=8`` in a clean clone of 96c2392 on a copy of run 42's build
folder up to the tree stage. The global-route stage placed 391 diodes and then 1, as in
run 42, and global route ended with no overflow. At the time of this record the run is
in its trim rounds; its results are not in yet.

CI (``bash .ci/run``) on a clean clone of 96c2392 with an empty HOME passed 9 of 10
steps: the strict check's failing case could not save its report under a relative path
(32ea9e0 mends it). On a clean clone of 32ea9e0 it passed 10 of 10.
