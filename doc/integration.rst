Integration notes
=================

The block is delivered as a hard macro for the modem top: GDS, a LEF abstract, the
gate-level netlist, parasitics, the constraints of both modes and Liberty timing
models at the slow, typical and fast corners. The top places the timing- and carrier-recovery block in the
block's northeast notch.

Outline and notch
-----------------

The block is L-shaped. Its bounding box has an aspect ratio of 1.4 to 1, and the
northeast notch takes 35% of the width and 40% of the height. The LEF abstract
describes the L, so the notch is free on every layer for the recovery block and its
wiring. The outline follows from the measured cell area at 52% utilization and is
fixed when the RTL is frozen. The current dimensions are given by the flow's setup
for the block and are listed in the README with the run that produced them.

Pins
----

=====================  ==============================================================
Interface              Edge
=====================  ==============================================================
sample input           west inner edge of the notch, near the inner corner
slicer error           south inner edge of the notch, near the inner corner
soft symbol, decision  south edge, east end, below the output register corridor
register port          west edge
clocks and resets      west edge
test                   west edge
=====================  ==============================================================

Signal pins are on Metal2 to Metal5. Metal1 to Metal5 carry the block's signals.
TopMetal1 carries the block's supply straps and its supply pins. TopMetal2 is left
free for the chip.

Drivers and loads
-----------------

The constraints assume these drivers and loads at the ports. The top must not drive
or load a port more heavily without timing the block again.

=====================  =================  ========  ==================================
Interface              Driver             Load      Reason
=====================  =================  ========  ==================================
clocks                 ``sg13g2_buf_8``             clock buffer of the top's tree
sample input           ``sg13g2_buf_4``             recovery block next to the pins
slicer error                              10 fF     recovery block next to the pins
soft symbol, decision                     40 fF     demapper on the far side of the die
register port          ``sg13g2_buf_2``   20 fF     control bus of the chip
scan                   ``sg13g2_buf_4``   20 fF     tester ports through the pad ring
=====================  =================  ========  ==================================

Timing budgets at the ports are the specification's: 2.9 ns of input delay on the
samples, 2.9 ns of output delay on the slicer error, 3.6 ns on the soft symbol and
10 ns on the register port, all counted from the mean clock arrival at the block's
port registers. The top's clock tree must reach ``clk`` with the insertion delay that
the block's timing model states.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` are asynchronous. Every crossing between them is inside the
block. ``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and independently.
Each is released inside the block through a two-stage synchronizer. In the ``shift``
mode both clock ports carry the tester's shift clock, and ``test_mode`` bypasses the
reset synchronizers.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, on its TopMetal1 straps. The chip
is assumed to feed them from TopMetal2 straps 300 um apart, running east to west,
with a via stack wherever a chip strap crosses a block strap of the same net. The
block's static IR drop is signed off from those feed points, and its limit of 3% per
rail covers the drop inside the block only. The chip's own TopMetal2 grid and bumps
add their drop on top of it, so the chip budget must leave room for both levels.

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
antenna diode at each net that enters the block. The fast SRAM model is characterized
at -55 C, while the cells of the fast corner are at -40 C.
