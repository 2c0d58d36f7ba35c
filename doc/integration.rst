Integration notes
=================

The block is delivered as a hard macro for the modem top: GDS, a LEF abstract, the
gate-level netlist, the constraints of both modes and Liberty timing models at the
slow and fast corners. The top places the timing- and carrier-recovery block in the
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

``make handoff`` builds the views from the final database: the GDS, the LEF abstract,
the netlist without fill cells, the SPEF, the constraints of each mode written flat,
and Liberty models at the slow, typical and fast corners. Each model is written in an
OpenROAD session of its own, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the top. The models are written
without the block's own port drivers, since the top adds its own.

The LEF abstract draws the L on the OVERLAP layer and covers Metal1 to TopMetal1 over
the L only, so the notch and TopMetal2 stay free for the top. The abstract carries no
antenna values on its pins, so the top should place an antenna diode at each net that
enters the block. The fast SRAM model is characterized at -55 C, while the cells of
the fast corner are at -40 C. The views have been built only from a database after the
clock tree so far, not from a routed one.
