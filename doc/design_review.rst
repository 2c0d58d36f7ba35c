Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
worked concrete cases through it. Each finding below shows its failing case, the fix
taken into the specification, and the testbench run, assertion or layout run that
covers it. A row stays open until its covering run exists and passes. A row marked
closed names bench runs that pass bit-exact in Verilator on the RTL of the same commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A word read late in a slot is written in the next slot. Loading the error of
       symbol n at the start of lane slot n+2 pairs it with the previous slot's
       regressors on half the taps, and a freeze or step-size change at a slot
       boundary splits one symbol's update.
     - serious
     - Write lag of 7 cycles, never 8. Every word carries the error, step size and
       freeze of its read slot through the update pipeline.
     - Runs ``workload``, ``blind_dd`` and ``freeze_step`` bit-exact against the
       model. Lane assertion that each write uses the error bundle of its read slot.
     - closed, runs pass
   * - 2
     - The output registers load on the edge that opens the next slot. If that slot
       stalls, ``sym_valid`` and ``err_valid`` stay high for 9 cycles and one symbol
       is taken nine times.
     - serious
     - Ungated valid flops that clear on every edge and are set only on the edge
       that carries a new symbol.
     - Runs ``gaps`` and ``stalls`` (each symbol exactly once, stalls at every slot
       position, single and back to back). Hub assertion on single-cycle valids.
     - closed, runs pass
   * - 3
     - Toggle crossings fall out of step when one domain is reset alone, so the core
       slices with a setting that the register does not hold, or a read completes
       at once with a stale snapshot.
     - serious
     - Four-phase level handshakes whose idle state is both ends' reset state. Each
       reset forces the other domain's end idle. No acknowledge of a core access
       while the core is in reset, and every setting is reloaded when it ends.
     - Runs ``core_reset`` and ``cfg_reset`` in mid-traffic after an odd number of
       writes, with an access in the first cycle after each reset ends.
     - closed, runs pass
   * - 4
     - A second register write 40 ns after the first flips the toggle back unseen,
       or the core samples a field while it changes.
     - serious
     - ``reg_ack`` for a write returns only after the core has taken the value.
     - Run ``regs`` (back-to-back writes at the minimum spacing, each checked by
       readback and by its effect). Register-file assertion that a held value is
       stable from request to take.
     - closed, runs pass
   * - 5
     - Feedback taps adapted with the multimodulus error feed wrong decisions into
       the slicer at 1024-QAM and delay the switch to decision-directed mode.
     - serious
     - Feedback coefficients are zero in blind mode, adapt with the DD error only
       and are cleared on any return to blind mode.
     - Run ``blind_dd`` bit-exact against the model, which does the same.
     - closed, run passes
   * - 6
     - A 0.5 ns SRAM clock advance leaves about 380 SRAM data and address pins short
       of their hold time at the slow corner.
     - serious
     - An advance of about 1.0 ns at the slow corner from an earlier tap of the
       tree, derived from the SRAM tables, and delay cells for the rest.
     - Post-route hold on every SRAM input at the slow and fast corners in the
       first full pass.
     - closed by run 9. After the tree the advance is 0.91 to 1.08 ns slow and 0.37
       to 0.47 ns fast. On the final database, with parasitics extracted from the
       routing, every SRAM input meets hold: the worst is +0.340 ns at the slow
       corner and +0.204 ns at the fast corner. Sign-off's hold misses lie on lane
       registers, none at an SRAM pin.
   * - 7
     - The 5% gate at placement accepts negative slack before the SRAM advance and
       the tree's skew are charged.
     - serious
     - The trial netlist keeps the 5% gate at placement. RTL freeze also needs the
       first full pass within 2% of the period after the clock tree, with the
       advance in.
     - Post-CTS timing of the first full pass.
     - closed by run 5 (-0.035 ns after the tree, slow corner, advance in). On the
       derived outline, run 6 reads -0.258 ns, a layout miss listed in the open
       items.
   * - 8
     - ``slot_run`` is low after reset, so the eight initialization writes per lane
       could not happen.
     - minor
     - An init enable ORed into the lane gates and SRAM enables. ``slot_run`` stays
       low until every lane is done.
     - Four-state simulation after reset. Gate-level runs from random SRAM contents
       with the first symbols checked.
     - closed by run 9. The four-state run passes on the RTL and on the final
       netlist, and sign-off's gate-level simulation passes on the synthesized and
       the final netlist from three random starts and from all ones (22 of 22).
   * - 9
     - With the gates' test enable on ``test_mode`` the gates stay open in capture
       and a stuck enable goes untested.
     - minor
     - ``scan_en`` drives the test enable. ``test_mode`` only bypasses the reset
       synchronizers.
     - Scan shift simulation and the case analysis of the ``shift`` mode.
     - closed by run 13. The scan shift simulation passes on all eight chains of
       its final netlist (5,338 flops), and sign-off meets hold and removal in the
       ``shift`` mode at both corners (run 9 had missed hold by 0.377 ns on lane
       registers and removal by 0.026 ns at the reset synchronizer).
   * - 10
     - The multimodulus error (a square, a subtraction and a product) needs 9 to
       10 ns at the slow corner after the slicer input register.
     - minor
     - Two cycles for the multimodulus error and one for the quantizer, still ahead
       of the first update that uses it.
     - Placed timing of the trial netlist.
     - closed by run 5: after the tree the worst error-unit path has +0.029 ns at
       the slow corner. On the derived outline of run 6 one error-unit path reads
       -0.007 ns after the tree, inside the open setup miss.
   * - 11
     - The three-lane outline at 52% leaves less cell area than three lanes and the
       hub need.
     - minor
     - About 1,800 x 1,290 um for three lanes, with lane and hub areas given
       separately.
     - Outline derived from the measured area at RTL freeze.
     - closed by run 9. The outline is derived from run 5 (3.168 mm2 die), and the
       final database of run 9 fills the L-shaped core to 52.48% (810,792 um2 of
       cells and 577,600 um2 of SRAM).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - With a carrier offset of 45 degrees at blind start, conjugate taps that adapt
       with the multimodulus error let outputs I and Q adapt independently. About
       half of such starts end with both outputs carrying the same transmitted
       component, at a low error power, so the block stays in decision-directed
       mode with the other component lost.
     - serious
     - Conjugate taps are held at zero in blind mode, adapt with the DD error only
       and are cleared on any return to blind mode, as the feedback taps are.
     - Run ``blind_dd`` (rotated start, return to blind mode) bit-exact against the
       model.
     - closed, run passes
   * - 13
     - A configuration reset just before the core takes a pending setting clears
       the held value bit by bit while the core samples it, so the core can run
       with a step size nobody wrote.
     - serious
     - The core stops taking settings through a two-stage synchronizer before the
       held values clear, short resets are stretched until then, and all settings
       are reloaded together when the configuration reset ends.
     - Run ``cfg_reset`` and the register-file assertion that a held value is
       stable from request to take.
     - closed, run passes

Changes after the first full pass
---------------------------------

The row below comes from the recovery report of run 9, where the single release net
of the core reset ran through 33 buffers in series and missed recovery by 2.127 ns at
126 endpoints. The release stage is now replicated once for each region.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - With one release flop for each region, a region that leaves reset a cycle
       after another starts its own slot counter a cycle late, and its lane reads,
       multiplies and writes its words a cycle out of step with the hub.
     - serious
     - A two-stage synchronizer (``meta``, then ``settled``) feeds every release
       copy, so all copies load at the same ``clk`` edge and are cleared together by
       ``rst_n``, and no two copies can resolve a metastable first stage
       differently. ``test_mode`` bypasses each copy alike.
     - Reset-synchronizer assertion that all copies are equal at every ``clk`` edge
       outside ``test_mode``, run ``core_reset``, and sign-off's crossings check.
     - closed by run 17 (release 1.0, commit f60463c). The first design fed the
       copies from ``meta`` directly, which sign-off's crossings check failed on run
       13. With ``settled`` between them the core leaves reset a clock later, at the
       third ``clk`` edge after ``rst_n`` rises; the specification, interface,
       integration notes and the bench's expectations moved with it. Run 17's
       ``make signoff`` passes crossings, the bench (``core_reset`` and ``races``
       included), the gate-level runs, and recovery and removal in both modes at
       every corner. On a copy of ``dfe_reset_sync`` whose last release flop loads
       from the one before it, a cycle late, the assertion stops every one of the
       twelve bench runs at the first release ("reset release copies differ").
