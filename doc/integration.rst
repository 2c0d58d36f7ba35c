Integration notes
=================

The block is delivered as a hard macro for the modem top: GDS, a LEF abstract, the
gate-level netlist, parasitics, the constraints of both modes and Liberty timing models at the
slow, typical and fast corners. The top places the timing- and carrier-recovery block
in the block's northeast notch. The views of release 2.3 come from run 43's final
database (96c2392), signed off by run 44 (``make signoff`` of 0e72ef4 on a copy of run
43's build folder). Release 2.3 is release 2.2's design, whose reset sequence mends
release 2.1's, laid out again from global routing with an antenna diode beside every
SRAM input that a cell drives and every cell input that an SRAM drives. The outline,
pins, pin order, obstructions, SRAM placement, power grid and constraints are release
1.4.1's, and ``make handoff`` compares the abstract with release 1.4.1's (outline, 152
pins and 12 obstructions equal), which release 2.0's also equals. The netlist,
parasitics and timing models are new; the top must take them again, and the figures
below are run 43's unless a line names another run. Releases 2.0 and 1.4.1 are built
from their own commits (Releases, Building release 1.4.1). The README lists what stays
open.
The pin positions are run 9's, and the floorplan has not changed since.

Outline and notch
-----------------

The block is an L in a bounding box of 2,100.48 x 1,508.22 um (3.168 mm2). The notch
takes the northeast corner above y = 903.42 um and east of x = 1,365.12 um, which is
735.36 x 604.80 um, 35.0% of the width by 40.1% of the height. The L itself covers
2.723 mm2. Its corners, counter-clockwise from the origin, are (0, 0),
(2,100.48, 0), (2,100.48, 903.42), (1,365.12, 903.42), (1,365.12, 1,508.22) and
(0, 1,508.22). The core is inset by 10.08 um horizontally and 11.34 um vertically.
The outline was frozen with the RTL.

The LEF abstract draws the L on the OVERLAP layer and obstructs Metal1 to TopMetal1
over the L only. The notch is free on every layer for the recovery block and its
wiring, and TopMetal2 is free over the whole block. The recovery block in the notch
talks to the block through the sample and error pins at the notch's inner corner,
and its own pins should face that corner.

Pins
----

Signal pins sit on the die edge, 0.2 um wide and 0.8 um deep. Coordinates are pin
centres in um from run 9's abstract.

=====================  =====================================  ======  ===========  ==========================
Interface              Ports                                  Layer   Edge         Position
=====================  =====================================  ======  ===========  ==========================
sample input           ``smp_valid``, ``smp_i``, ``smp_q``    Metal3  notch west   x 1,364.72, y 923.58 to
                                                                                   973.98, pitch 2.52
slicer error           ``err_valid``, ``err_i``, ``err_q``    Metal2  notch south  y 903.02, x 1,385.28 to
                                                                                   1,454.40, pitch 2.88
soft symbol, decision  ``sym_valid``, ``sym_soft_*``,         Metal2  south        y 0.40, x 1,963.68 to
                       ``sym_dec_*``                                               2,084.64, pitch 2.88
register port          ``reg_*``                              Metal3  west         x 0.40, y 1,352.40 to
                                                                                   1,448.16, pitch 2.52
clocks and resets      ``cfg_clk``, ``cfg_rst_n``, ``clk``,   Metal3  west         x 0.40, y 1,298.04 to
                       ``rst_n``                                                   1,267.80, pitch 10.08
test                   ``test_mode``, ``scan_en``,            Metal3  west         x 0.40, y 1,195.32 to
                       ``scan_in``, ``scan_out``                                   1,238.16, pitch 2.52
supply                 ``VDD``, ``VSS``                       TopM1   area         straps, see Supply
=====================  =====================================  ======  ===========  ==========================

Each group runs in port order from its first position, with bus bits in ascending
order (``smp_valid``, ``smp_i[0]`` to ``[9]``, ``smp_q[0]`` to ``[9]``). On the west
edge the register port is placed from the top down starting with ``reg_req``, and the
clock, reset and test groups follow below it. Signals inside the block use Metal1 to
Metal5.

Timing at the ports
-------------------

The budgets count from the mean clock arrival at the block's own registers (see Clock
insertion). The constraints assume the drivers and loads below. The top must not
drive or load a port more heavily without timing the block again.

=====================  ===========  =============  =============  ================  ======
Interface              Clock        Input delay    Output delay   Driver            Load
                                    max / min      max / min
=====================  ===========  =============  =============  ================  ======
clocks                                                            ``sg13g2_buf_8``
resets                 async                                      ``sg13g2_buf_4``
sample input           ``clk``      2.9 / 0 ns                    ``sg13g2_buf_4``
slicer error           ``clk``                     2.9 / 0 ns                       10 fF
soft symbol, decision  ``clk``                     3.6 / 0 ns                       40 fF
register port          ``cfg_clk``  10 / 0 ns      10 / 0 ns      ``sg13g2_buf_2``  20 fF
``scan_in[0:6]``       ``clk``      2.9 / 0 ns                    ``sg13g2_buf_4``
``scan_out[0:6]``      ``clk``                     3.6 / 0 ns                       20 fF
``scan_in[7]``,        ``cfg_clk``  10 / 0 ns      10 / 0 ns      ``sg13g2_buf_4``  20 fF
``scan_out[7]``
``test_mode``,         static                                     ``sg13g2_buf_4``
``scan_en``
=====================  ===========  =============  =============  ================  ======

In ``shift`` both clocks are 40 ns, the scan ports have 10 ns of input and output
delay, the resets 10 ns of input delay, and every functional port keeps its budget.
The reset ports are held only to a 5 ns wire bound, because they assert
asynchronously and are released through the block's own synchronizers. The top must
not add a path from ``clk`` to ``cfg_clk`` registers or back around the block,
because every crossing between them is inside it.

Clock insertion
---------------

The Liberty models give the insertion delay from each clock port to the block's
registers and SRAM clock pins, written without the block's port drivers (in ns; the
read-back of ``make handoff`` compares each with the netlist's own timing). The minimum
of ``clk`` is set by the SRAM clock pins, which are clocked 1.056 to 1.110 ns ahead of
their lane's registers at the slow corner.

==========  ===========  ===========  ===============  ===============
Corner      ``clk`` min  ``clk`` max  ``cfg_clk`` min  ``cfg_clk`` max
==========  ===========  ===========  ===============  ===============
slow        2.056        3.286        0.577            0.604
typical     1.276        2.070        0.355            0.371
fast        0.840        1.403        0.231            0.240
==========  ===========  ===========  ===============  ===============

The clock report on the extracted database gives the arrival at the registers (in ns).
The top should balance its registers that talk to the block to the mean, because the
port budgets count from it.

===========  ======  ======  =====  =====  =====  =====
Clock        Corner  Flops   Min    Mean   Max    Skew
===========  ======  ======  =====  =====  =====  =====
``clk``      slow    5,591   3.140  3.307  3.483  0.343
``clk``      fast    5,591   1.275  1.362  1.484  0.209
``cfg_clk``  slow    59      0.644  0.658  0.672  0.028
``cfg_clk``  fast    59      0.254  0.259  0.264  0.010
===========  ======  ======  =====  =====  =====  =====

Sign-off's port skew is 0.121 ns in ``func`` (release 2.2: 0.203 ns; release 2.1: 0.160 ns).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its TopMetal1
straps. The straps run north to south, 4 um wide, with a ``VSS`` strap at
x = 23.68 + 75.6 k um and a ``VDD`` strap at x = 61.48 + 75.6 k um (28 and 27
straps). West of the notch they span the full height, and east of it they end at
y = 901.78 um.

The chip is assumed to feed them from TopMetal2 straps that run east to west, a
``VDD`` and a ``VSS`` strap at y = 150, 450, 750, 1,050 and 1,350 um, with a via stack
wherever a chip strap crosses a block strap of the same net outside the notch. That
gives 117 feed points on ``VDD`` and 120 on ``VSS``. The block's static IR drop is
signed off from those points, and the top must place its TopMetal2 straps and via
stacks there or closer together.

In run 43 the block's own drop from the feed points was at most 0.145% (1.7 mV) on ``VDD``
and 0.094% on ``VSS``, against 0.145% in run 39, 0.134% in run 38, 0.091% in run 31 and 0.213% on ``VDD`` and 0.122% on ``VSS`` in runs 26 to 28. The drop
of the chip's grid down to the feed points adds to it, so the chip's budget for the path
from its bumps to the block is the 3% per rail of the specification less the block's
share, which leaves at least 2.85% on each rail with run 43's figures.

==========  ==============  ============  ==================
Rail        Block (run 43)  Limit         Left for the chip
==========  ==============  ============  ==================
``VDD``     <= 0.145%       3%            >= 2.85%
``VSS``     <= 0.094%       3%            >= 2.90%
==========  ==============  ============  ==================

Resets
------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and independently, at any
time. Each is released inside the block through a two-stage synchronizer, so its
clock must run for the release to take effect. The behaviour of each reset alone is
given in the interface description, section Resets.

The core sequence:

#. Assert ``rst_n``. The core clears at once, without a clock edge.
#. Release ``rst_n`` with ``clk`` running. The core leaves reset at the third rising
   edge of ``clk``, and samples count from the fourth.
#. The lanes initialize their SRAM words in the following slots, and the held
   settings are reloaded at the first slot boundary. ``STATUS`` bit 2 is set when the
   lanes are done. Samples sent meanwhile wait in the FIFO. While ``cfg_rst_n`` is
   held, the core runs on the reset values, and the reload follows once the
   configuration side is out of reset.

The configuration sequence:

#. Assert ``cfg_rst_n``. The port stops acknowledging at once.
#. Keep ``cfg_clk`` running, and ``clk`` as well unless ``rst_n`` is low, because the
   held values are cleared only after the core has confirmed through its own
   synchronizer that it takes no more of them. A short pulse is stretched until then.
#. Release ``cfg_rst_n``. The port serves requests from the sixth ``cfg_clk`` cycle,
   and the reset values reach the core together at one slot boundary.

``cfg_clk`` may stop while the port is idle, and the core then runs on with its
settings. A core reset while ``cfg_clk`` is stopped holds the first slot until
``cfg_clk`` runs again, because the reload crosses through the register file, and
samples beyond the FIFO's eight are dropped meanwhile. With ``cfg_rst_n`` held low
instead, the core runs on the reset values.

At power-up both resets are asserted together and may be released in either order,
and no sample is lost either way.

Test
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` registers and chain 7 the
``cfg_clk`` registers, so no chain mixes clocks, and both clock ports carry the
tester's 25 MHz shift clock. Every chain ends in a flip-flop that drives its
``scan_out`` port directly.

=====  ===========  ===============  ================  ==============
Chain  Clock port   Input            Output            Flops (run 43)
=====  ===========  ===============  ================  ==============
0-5    ``clk``      ``scan_in[c]``   ``scan_out[c]``   799 each
6      ``clk``      ``scan_in[6]``   ``scan_out[6]``   797
7      ``cfg_clk``  ``scan_in[7]``   ``scan_out[7]``   59
=====  ===========  ===============  ================  ==============

Releases 2.0 to 2.2 stitch their chains again from their own placement; release 2.3
keeps the placement of run 41, a rebuild of release 2.2's layout from the same stage
inputs (run 43's scan shift: 799 x 6, 797 and 59 flops, with the 122 spare flops on no
chain). A tester's patterns must be generated for release 2.3's netlist.

============  =============  ===========  ======================================
Operation     ``test_mode``  ``scan_en``  Effect
============  =============  ===========  ======================================
functional    0              0            normal operation
shift         1              1            chains shift, every clock gate open
capture       1              0            clock gates work as in functional
                                          operation, resets bypass their
                                          synchronizers
============  =============  ===========  ======================================

``test_mode`` only bypasses the two reset synchronizers (``rst_n`` and
``cfg_rst_n`` then reach the registers directly). The tester must hold both resets
high while it shifts.

The six SRAMs are outside the chains, and their built-in test port is not used. The
wrapper ties it off, so the top has no access to it:

==========================================  ========  ======================================
SRAM pins                                   Tied to   Reason
==========================================  ========  ======================================
``A_BIST_EN``, ``B_BIST_EN`` and every      0         built-in test port off
other ``*_BIST_*`` pin
``A_WEN``, ``A_DIN``                        0         port A only reads
``B_REN``                                   0         port B only writes, ``B_DOUT`` is
                                                      left open
``A_BM``, ``B_BM``                          all ones  whole words are written
``A_DLY``, ``B_DLY``                        1         the macro's default timing
==========================================  ========  ======================================

The SRAM arrays are therefore not tested by scan, and the capture registers behind
their read ports see unknown data in capture unless the test pattern generator models
the SRAMs.

Spare cells
-----------

The base layers carry clusters of spare cells for a metal-only change after tapeout
(specification, Spare cells). Run 43 has 61 clusters, 854 spare cells and 366 tie
cells, and the farthest register lies 144.4 um from a cluster. Every register lies within 150 um of the middle
of a cluster, and each cluster holds the same 14 spares, from an inverter to a flop with
set and reset. ``dfe_spares.txt`` lists every spare cell, tie cell and leaf buffer with
its master, cluster and placement origin.

A change takes the nearest cluster that holds the kind it needs. Every spare input is on
a tie cell of its own cluster (``spare_<cluster>_tie_low_<n>`` and ``_tie_high_0``), so
the change cuts each input it uses from its tie net, draws the new connections and leaves
the base layers as they are. No spare output is connected. The spares, their tie cells
and tie nets are dont_touch in the database, and odb refuses to change their connections
until the change clears that flag.

A spare flop's clock pin is tied low. A flop taken into use takes its clock from the
leaf that the release run's spare report names for its cluster: a ``core_clk`` leaf net
within 50 um that drives at most seven sinks, or the cluster's own leaf buffer
(``spare_<cluster>_clock_leaf``), which has no sinks. Clusters near the register file
have the same on ``cfg_clk`` (``spare_<cluster>_config_clock_leaf``). ``RESET_B`` is
tied low, which holds the flop at 0, and goes to the domain's reset. A register that
resets to 1 uses ``sg13g2_sdfbbp_1`` with ``SET_B`` on the reset and ``RESET_B`` on the
tie-high net. A hold miss of the new flop at the fast corner is covered by the cluster's
delay cell.

The spare flops are on no scan chain, with scan enable and scan data tied low. The scan
check and the hand-off's check of unclocked registers leave out exactly the listed spare
flops whose clock pin is on a tie cell, so a flop taken into use must join a chain of its
own clock. It goes before a chain's last flop, so that no port register changes, and the
tester's patterns are generated again.

Decoupling
----------

About half of the free sites hold decap cells (``sg13g2_decap_8`` and ``_4``), placed
before detailed routing and set LOCKED (specification, Decoupling). The other half holds
filler. A metal-only change cuts and draws metal and removes neither fill nor decap, so
the base layers stay as taped out. A change that needs a new cell belongs to a new base:
the cell then goes on filler where it can, and removes only the decap that it overlaps.

Run 43 holds 48,788 decap cells, 1.614 nF. That is short of the 2.91 nF that the
specification derives for a 60 mV droop on VDD at a clock edge, as stated there, so the
chip's own decoupling near the block counts.

Simulation
----------

The RTL and the netlists hold ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for each SRAM. To
simulate them, compile the kit's functional model
(``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``) with the project's wrapper of that
name and its access log (``tb/models``). The wrapper stops a simulation when a port's
inputs change in the time step of a falling edge of its clock and the port is still
enabled one picosecond later, which is a clock pin or an input register on the wrong
edge. It needs nothing from the testbench: a core reset at any phase passes, because it
clears the enables. The check assumes a zero-delay simulation with a time precision of
1 ps or finer.

Views
-----

``make handoff`` builds the views from the final database and reads each of them back.

==========================  ==============================================================
View                        Content
==========================  ==============================================================
``dfe.gds``                 the final layout stream
``dfe.lef``                 abstract: the L on OVERLAP, obstructions on Metal1 to
                            TopMetal1 over the L only, signal pins, supply pins on the
                            TopMetal1 straps
``dfe.v``                   netlist without fill cells or supply pins
``dfe_pg.v``                the same netlist with ``VDD`` and ``VSS`` ports and every
                            cell's supply pins connected
``dfe_CORNER.spef``         parasitics for ``slow``, ``typical`` and ``fast``
``dfe_MODE.sdc``            constraints of ``func`` and ``shift``
``dfe_CORNER.lib``          timing model for ``slow``, ``typical`` and ``fast``
``dfe_spares.txt``          spare instances, one a line: name, master, cluster and
                            placement origin x and y in um
==========================  ==============================================================

The parasitics are extracted once with the kit's rules, after the via resistances of
the technology LEF are set to 22 ohm (Cont), 20 ohm (Via1 to Via4), 4 ohm (TopVia1)
and 2.2 ohm (TopVia2). The three SPEF files differ only in their capacitance unit
(``*C_UNIT`` of 1.12, 1 and 0.88 pF). This is the convention of the sign-off
extraction, so the views time the block as sign-off does.

The constraints are written out flat. They source no file and call no procedure. A
port budget counts from the mean clock arrival at the block's registers, so each
input and output delay names its reference register (``-reference_pin``). That
register is the one nearest the mean at all three corners at once. Sign-off chooses
one for each corner, which can differ by a register whose latency is equally close to
the mean.

Each model is written in an OpenROAD session with one corner loaded and that corner's
SPEF, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models are written without the
block's own port drivers and loads, since the top adds its own. They carry no OCV derate, and the
top applies its own. The clock-to-output tables that ``write_timing_model`` gives fall
short of the block's own arrival at the port (``err_valid`` by 0.27 ns at the slow
corner), so every output table is filled again from the arrival and slew at the port
at each load of its index. Setup, hold and clock insertion are left as the tool
writes them.

Read-back checks
----------------

==========================  ===================================================================
Check                       Passes when
==========================  ===================================================================
``views``                   every view above is present and not empty
``gds``                     the stream holds the structure ``dfe``
``netlist``                 the netlist links against the kit's cells and the SRAM, with an
                            even number of SRAMs and no cell without a Liberty view
``netlist_pg``              the supply netlist has the same instances, two supply ports, and
                            every supply pin tied to ``VDD`` or ``VSS``
``spef_units``              ``*C_UNIT`` is 1.12, 1 and 0.88 pF, and the files are otherwise
                            of one length
``spef``                    the slow SPEF reads without a warning and annotates every driven net
``liberty_CORNER``          every port is in the model with its direction, the clocks are
                            clocks, and every port except the clocks, ``scan_en`` and
                            ``test_mode`` has a clocked arc
``liberty_corners``         clock-to-output and clock insertion fall from slow to typical
                            to fast at every output
``lef_outline``             the abstract is a BLOCK whose OVERLAP shapes form the L with the
                            planned notch
``lef_obstructions``        nothing lies in the notch, Metal1 to TopMetal1 cover the L, and
                            TopMetal2 is free
``lef_pins``                every signal pin is on its interface's edge and layer (samples
                            on Metal3 at the notch's west edge, error on Metal2 at its south
                            edge, soft symbols on Metal2 at the south edge, the rest on
                            Metal3 at the west edge)
``lef_supply``              ``VDD`` and ``VSS`` are on TopMetal1 only, inside the L
``sdc_MODE_standalone``     the constraints source nothing and call none of sign-off's
                            procedures
``sdc_MODE_read``           the constraints read on the netlist without a warning
``sdc_MODE_clocks``         periods and uncertainty (0.22 ns setup, 0.05 ns hold) of both clocks
``sdc_MODE_derates``        0.95 early and 1.05 late on every cell and net delay
``sdc_MODE_case``           ``scan_en`` and ``test_mode`` held at 0 in ``func`` and 1 in
                            ``shift``
``sdc_MODE_budgets``        every budgeted port has the specification's input or output
                            delay on its own clock, from a register clock pin of that clock
``sdc_MODE_constrained``    ``check_setup`` finds no unconstrained endpoint, loop or clock fault
``sdc_MODE_unclocked``      every register clock pin without a clock belongs to a listed spare
                            flop whose clock pin is on a tie cell
``spares``                  every spare instance of the netlist is listed once, with its
                            master, its cluster and a place on the die
``model_CORNER_arcs``       every setup, hold and clock-to-output arc of a budgeted port is
                            within 5 ps of the netlist's own timing with the same corner's
                            SPEF, at the model's smallest slew and load
``model_CORNER_insertion``  the earliest and latest clock arrival at the registers
                            (``min_clock_tree_path`` and ``max_clock_tree_path``) are within
                            5 ps of the netlist's
==========================  ===================================================================

``make handoff-fails`` writes copies of the views with known faults and requires each
check above to fail on them. The per-corner and per-mode checks share their code, so
their faults are placed in one corner or mode each.

The abstract carries no antenna values on its pins, so the top should place an
antenna diode at each net that enters the block. Inside the block, the flow places a
diode beside every SRAM input that a cell drives and every cell that an SRAM drives, and
``make signoff`` runs the strict antenna check, which counts the SRAMs' own metal and
gates in the GDS (specification, Antennas). Release 2.3's GDS passes it with no net over
200 (run 44). The GDS of releases 2.2 and 2.2.1 predates these diodes and breaks the
rule at two SRAM address inputs. The fast SRAM model is characterized
at -55 C, while the cells of the fast corner are at -40 C.
