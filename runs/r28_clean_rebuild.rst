Run 28: release 1.4 from an empty build folder
==============================================

Runs 25 to 27 did not rebuild release 1.3's database from the start: runs 25 and 26
copied run 20's build folder up to placement, and run 27's release checkout copied run
26's. Run 28 is ``make -k -j2 signoff THREADS=6`` in a clean clone of 5f7b8a1 (release
1.4's design files, unchanged since 647fd24) whose ``build`` was a link to an empty
folder, so every stage of both databases ran in it. It started at 02:43 and ended at
04:25 with exit status 0.

Every stage below the ECO repeats run 26 byte for byte, although runs 19 to 22 had made
synthesis to placement at four threads and run 28 made them at six:

==========================  ==========  ==================================================
Stage                       Time        Against run 26's folder (SHA-256 of the output)
==========================  ==========  ==================================================
synthesis                   28 s        equal
floorplan                   2 s         equal
global placement            85 s        equal
detailed placement          53 s        equal
clock tree                  318 s       equal
global route                528 s       equal
detailed route              1,660 s     equal (run 26: 57 minutes at six threads)
SRAM tap rounds, ECO stage  1,113 s     taps and ECO databases equal
final                       49 s        database, netlist and DEF equal; SPEF equal but
                                        for its date line; GDS equal by ``strmcmp``
ECO of release 1.4          432 s       database, netlist and DEF equal to run 27's
==========================  ==========  ==================================================

Both halves passed all six steps. ``signoff/dfe.toml`` gave SIGNOFF PASS with 30
checks (DRC the last, after 1,175 s), ``signoff/dfe_blind.toml`` SIGNOFF PASS with 31
(DRC after 1,267 s), and the scan shift, four-state, stalled-power, utilization and
clock-report steps passed on both databases::

  SIGNOFF PASS dfe: 30 passed; not applicable: frozen, levels, faults, record
  signoff: 6 passed, 0 failed
  eco report: worst setup slack through the new cells 1.261 ns
  eco report: worst hold slack through the new cells 0.200 ns
  SIGNOFF PASS dfe_blind: 31 passed; not applicable: levels, faults, record
  PASS stalled_power: 14.11% of full load
  clock_report: 0 failed
  signoff blind: 6 passed, 0 failed

``signoff run --record`` wrote ``runs/signoff.csv`` again for both databases, and the
file came out byte for byte equal to run 27's, so every figure that sign-off records
equals run 27's: setup +0.421 ns, hold +0.006 ns (ECO) and +0.004 ns (release 1.3), port
skew 0.369/0.698 ns, IR 0.213%/0.122%, the bench and coverage figures. The project's
own checks print run 27's figures too: stalled power 14.10% and 14.11%, utilization
52.74% and 52.76%, chains of 799 x 6, 796 and 59 flops on the ECO's database, SRAM
advance 0.982/0.978/1.093 ns slow and 0.369/0.421/0.434 ns fast on the ECO's database.

The layout picture ``runs/img/run28_final_small.png`` is the ECO's final database at 640
pixels (``make picture-small``), 214 kB.

The bench of release 1.4.1 changed after run 28 started, so the checks ran again on
run 28's two databases with the new tests. ``make -k -j2 signoff THREADS=6`` in a clean
clone of d304168 on run 28's folder ran no stage again and passed all six steps on both
databases, with ``runs/signoff.csv`` unchanged. It wrote into the report folders of run
28, so run 28's own reports survive only in its log. ``signoff run --release`` in a
clean clone of d77e55d, each with its own output folder, then passed on both databases
(32 checks for ``dfe_blind``, 31 for ``dfe``).
