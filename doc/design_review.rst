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

Forced blind mode (release 1.4)
-------------------------------

One reviewer who had no part in the change read the requirements, the plan's section
on the change, and the released specification and RTL of the mode, the averaged power
and the register file, and worked the cases below through the new text of the
specification and the interface description. Rows 15 and 16 were found when the plan
of the change was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 15
     - The stream stops after run slot m-1, and ``CTRL`` is written with ``blind`` set
       and then cleared. Both writes are taken at boundaries of stall slots and both
       are acknowledged. Slot m runs with ``blind`` at 0, the per-symbol copy never
       sees a 1, and the block stays decision directed with its conjugate and
       feedback taps.
     - serious
     - ``blind`` acts only in run slots, like every setting, and the interface says
       so. It gives the restart sequence, in which ``blind`` is kept set until a
       snapshot taken with samples flowing shows ``STATUS[0]`` = 0 and ``POWER`` =
       0xFFFF.
     - Run ``blind_dd``, case ``blind_restart``: a value set and cleared while the
       stream is stopped changes nothing, and a value held across a stop applies
       from the first run slot after it.
     - closed by run 27
   * - 16
     - The new nets need buffers that the flow's repair can't place on a routed
       database. ``u_error.symbol_blind`` drives the 24 gates that force the
       average and the mode clear, about 25 loads against the fanout limit of 8.
       ``repair_design`` stops at RSZ-0074 and ``repair_timing -setup`` crashes on
       this flow's routed databases (runs 8 and 10). In release 1.3's final database
       the threshold copy, the averaged power and the mode flop lie within about
       150 um of the register file's core copy, so the new nets are short and hold
       is the risk. Their sister path from ``core_thresh`` to the threshold copy
       has +0.083 ns of hold slack at the fast corner in run 26's sign-off.
     - serious
     - The ECO script inserts its own repeaters and fanout buffers at computed
       points, chooses each new cell's drive strength when it is inserted, resizes
       no existing cell, and checks setup and hold by static timing before the
       incremental route. These cells count in the cell budget.
     - The ECO's run record with its timing before the route, and sign-off of the
       ECO database (setup and hold at both corners, fanout and slew, cells added).
     - closed by run 27
   * - 17
     - The ECO finds its objects by their RTL names, but synthesis renamed them in
       release 1.3's database. Bits 23 to 8 of ``average`` are ``power[15:0]``,
       the threshold copy is ``u_error.state[25]`` to ``[40]``, and the mode flop
       is ``dd``. A query for ``u_error.average`` finds 8 of the 24 bits, so a
       blind symbol would leave ``POWER`` unforced, and a query for
       ``u_error.symbol_thresh`` finds no flop to place the new copy beside.
     - minor
     - The ECO script takes the bits of the average as the flops behind the gate
       ``u_error.u_average_gate`` and stops unless there are 24. It takes the
       threshold copy of ``core_thresh[0]`` as the flop behind
       ``u_error.u_thresh_gate`` whose D comes from ``core_thresh[0]``.
     - Equivalence of the ECO database against the netlist of the patched RTL in
       the ECO's sign-off, and run ``blind_dd`` in its gate-level runs.
     - closed by run 27
   * - 18
     - The interface row for ``CTRL`` written during the core reset says that the
       held ``blind`` reaches the core with the reload. While the reload request
       is seen, the take handshake is not idle, so the write has not yet updated
       the held value. With ``blind`` held at 1 and ``CTRL`` written with
       ``blind`` = 0 during the reset, the reload carries the 1, and the 0 is taken
       at a later slot boundary. The row also contradicts the row for a core access
       raised during the core reset.
     - minor
     - The row states that the reload carries the value held before the write, and
       that the written ``blind`` is taken at a later slot boundary and applies
       from there.
     - Run ``blind_dd``, cases ``blind_core_reset_a`` and ``blind_core_reset_b``.
     - closed by run 27
   * - 19
     - The interface row for ``CTRL`` written during the configuration reset ends
       with the core taking 0 after the release. The request is still held then, so
       it is served after that load, and a write of ``blind`` = 1 is taken at a
       later boundary. A testbench written from the row expects ``blind`` to stay
       0.
     - minor
     - The row adds that the write is then served and that its ``blind`` applies
       from the slot boundary of its own take.
     - Run ``blind_dd``, case ``blind_cfg_reset``, with a write held across the
       release.
     - closed by run 27
   * - 20
     - A channel or QAM change is one of the two reasons for the setting, but the
       restart sequence keeps the other fields of ``CTRL`` unchanged and gives no
       place for the new order. Written after the sequence, the order arrives
       while the average falls from full scale. The multimodulus errors then use
       the old order's ``gamma``, or decision-directed mode returns with the old
       order's decisions. Written with ``blind``, the symbol sliced in the first
       slot after the take uses the new order in its previous mode, and no row
       gives that outcome.
     - minor
     - The first step of the sequence writes the new order together with
       ``blind``. The interface gives the outcome of that write in the sequence and
       in a new row of the table of requests that meet.
     - Run ``blind_dd``, case ``blind_restart``, which changes the QAM order with
       ``blind`` set from a decision-directed start.
     - closed by run 27
   * - 21
     - The opening of the specification now gives three tap lanes but still counts
       24 taps on the samples and 8 on their conjugates. With three lanes the tap
       map has 18 and 6.
     - minor
     - The opening gives 18 and 6 taps, and 24 and 8 for four lanes.
     - None needed beyond the text. The tap map table is unchanged.
     - closed
   * - 22
     - The table of hub clock gates still names only the threshold under the gate
       of cycle 7, while the error unit's pipeline table loads the threshold and
       ``blind`` together. A reader who takes ``symbol_blind`` off that gate loses
       the rule that a stall slot changes no state.
     - minor
     - The row of the error unit's gates names ``pw``, and the threshold with
       ``blind``, in cycles 2 and 7.
     - The error unit's assertion that a stall slot changes no state, with
       ``symbol_blind`` in its state, and run ``blind_dd``, case ``blind_restart``.
     - closed by run 27
   * - 23
     - The three new flops are scan flops in chains of their own domains, so chain 7
       and one or two ``clk`` chains grow by one flop. The integration notes give
       the chain lengths of release 1.3 (799, 794 and 58), and patterns built from
       them for release 1.4 shift one bit short on those chains.
     - minor
     - The integration notes give the chain lengths of the ECO database for release
       1.4.
     - The scan shift simulation through every chain of the ECO database (796 and
       59 flops in chains 6 and 7).
     - closed by run 27

The budgets were recomputed without a further fault. In run 26's sign-off the paths
into the averaged power keep at least 1.595 ns of setup slack at the slow corner, far
more than one forcing gate takes. The added cells come to about 40 to 50 (three
flip-flops, a tie cell, 24 forcing gates, the mode clear, the next-state and readback
gates, three or four fanout buffers and a few hold cells), within the 100 allowed.
``held_blind`` crosses as held data under the take and reload enables, as the other
held values do.

Clock distribution (release 2.0)
--------------------------------

Release 2.0 rebuilds the block from synthesis with a clock distribution designed by
region of the floorplan. One reviewer read the requirements, the plan's section on
release 2.0, and the released specification, run records and clock scripts, and
recomputed the power, fanout and gate-enable figures from the Liberty data and the run
records. The plan was changed as each row states. Each row was closed by run 31, release
2.0's ``make signoff`` from an empty build folder (607d2c3), with the figure given.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 24
     - Release 1.4.1 draws 10.398 of 73.689 mW in the stalled window (14.11%). A clock
       power cut of 3.5 to 3.8 mW, mostly in the buffers below the gates, which stop
       in a stall anyway, lowers the full-load figure and leaves the stalled one, so
       the ratio rises to about 14.8 to 14.9%, about 0.1 mW under the limit. Padding
       the top level to equal length (about 1.3 mm more wire for the register file's
       region alone) and clones on the tap nets add to the part that runs in a stall.
     - serious
     - The top level is not padded, and each tap's offset is absorbed below the gates.
       The stalled window's standard-cell power must stay at or below release 1.4.1's
       10.398 mW, beside the 15% limit, and the clock power goal is 15% below release
       1.4.1's.
     - The stalled-power script at the tree stage and on the final database, and
       sign-off's power check.
     - closed by run 31: stalled window 8.766 mW at the tree stage and 8.473 mW on the
       final database (limit 10.398 mW), 13.01% of full load; the top level, tap roots
       and fan-out level draw 0.968 mW in it; ``clock_power_mw`` 11.54 mW against the
       goal of 15.88 mW
   * - 25
     - Lane 0's fast SRAM advance on run 28 is 0.369 ns, inside the window's 0.35 ns
       edge but less than 30 ps from it. The plan ran its post-route rounds only for a
       lane outside its window, so they would never start for it, and with the SRAM
       buffer on the earliest net of its region and no balancing cell below the latest
       gate, nothing could raise the advance. Routing moved the advance by up to
       0.22 ns from the placement estimates (run 20).
     - serious
     - A trim cell in every SRAM clock path and balancing delay below every gate, the
       latest included, so that the advance can be trimmed either way. The SRAM buffer
       is chosen after the balancing at global route, and the post-route rounds run
       whenever a lane lies within 30 ps of an edge.
     - The project's clock report on the final database, with every lane at least
       30 ps inside both windows.
     - closed by run 31: the clock report on the final database passes, with lane 1
       31 ps, lane 0 33 ps and lane 2 52 ps inside the fast window; the trim rounds
       chose lane 1's cells again after routing
   * - 26
     - Lane 1's region would hang 17 loads on its tap point (nine lane gates, two
       clones, five ungated leaves and the SRAM buffer) against the fanout limit of 8.
       Its net of about 1.5 mm and 0.3 pF, against 0.05 pF in the output corridor,
       would give 0.32 ns against 0.18 ns through the same ``sg13g2_buf_8`` at the slow
       corner, three times the 50 ps that matched wires were to leave.
     - serious
     - Each tap point is one root buffer that drives at most eight loads, with one
       further fan-out level where a region has more, counted in the stalled power.
       Tap arrivals are not matched. Each gate's subtree absorbs its tap's offset.
     - Sign-off's fanout check, and the tap-point arrivals and loads in the tree
       stage's report.
     - closed by run 31: sign-off's fanout check passes; each tap root drives 2 to 4
       loads and the fan-out level's 20 buffers the rest, and the tap points arrive
       0.726 to 0.861 ns at the slow corner, unmatched
   * - 27
     - The input stage's entry gates take their enables from ``smp_valid``, which has
       2.9 ns of input delay, and had 0.69 to 0.93 ns of setup slack in run 9. With all
       balancing delay below every gate, a gate's clock leads its registers by about
       1.08 ns (0.44 ns through the clock gate and three buffer levels of 0.21 ns),
       about 0.5 ns more than in release 1.4.1, which leaves 0.05 to 0.3 ns.
     - minor
     - A gate whose enable would keep less than 0.5 ns of setup slack keeps part of its
       balancing delay above it.
     - Setup on the gate enables at the tree stage and in sign-off.
     - closed by run 31: none of the 105 gate enables keeps less than 0.5 ns of setup
       slack; the worst is 1.068 ns at the tree stage and 0.713 ns on the final
       extraction (``u_input.g_entry`` gates)

Spare cells, decoupling and the clock flow (release 2.1)
---------------------------------------------------------

Release 2.1 implements release 2.0's netlist again from placement, with spare cells,
decoupling capacitance and the clock flow's known faults closed. One reviewer read the
requirements, the plan's section on release 2.1, release 2.0's specification, run
records, flow and check scripts, and the kit's LEF and models. The plan was changed as
each row states.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 28
     - The kit's decap cells are spacers, which ``remove_fillers`` deletes, and the
       trim rounds, the antenna loop and the ECO stage call it and refill with filler
       only. Run 31 changed cells in all three trim rounds and repaired hold in the ECO
       stage, so its first trim round would have removed every decap cell. Locked
       decap without more would leave the trim's fit check, which counts only filler as
       free, and the ECO's delay cells no room, and a metal-only change that runs
       ``remove_fillers`` would break the frozen base layers.
     - serious
     - Decap is set LOCKED. The later stages remove only the decap that a new or wider
       cell overlaps, count decap as free space in their fit checks and refill with
       filler. A metal-only change removes no fill or decap. The decap takes at most a
       stated share of the free sites.
     - The decap count on the final database against the route stage's, and the
       frozen check of the next metal-only change.
     - open in part: run 38 shows 49,009 decap cells LOCKED before detailed routing and 49,005 on the final database (4 removed by the trim rounds for new cells and a diode), 49.3% of the free sites; no metal-only change has been made on release 2.1's base, so its frozen check has not run
   * - 29
     - A full-load cycle draws about 395 pC (65.1 mW at 1.2 V and 137.5 MHz). Holding
       that to a 10% droop needs 3.3 nF and to 5% 6.6 nF, while about 1.2 mm2 of free
       rows filled with ``sg13g2_decap_8`` hold at most about 3 to 4 nF.
     - serious
     - The specification states the droop, derives the decap from the charge that the
       grid cannot deliver within a clock edge's burst, credits the idle cells'
       capacitance, caps the decap at a share of the free sites and states any
       shortfall.
     - The specification's derivation and the decap total of the final database.
     - closed by the specification (Decoupling) and runs 34 and 38: 1.619 nF on run 38's final database against 2.91 nF derived, the shortfall stated
   * - 30
     - The fallback for the top level's wire rule, leaving the nets untouched, is the
       case that had already failed: on run 30 an incremental route with nothing
       changed stopped at DRT-0206 on ``clock_top_net_1`` at its driver, and run 31 runs
       four incremental routes after the detailed route.
     - serious
     - No fallback. The mechanism is shown on a trial on run 31's routed database
       through three trim rounds and the ECO stage before it enters the flow.
     - The clock report's count of top-level wire at the default width on the final
       database, and the trial's record.
     - closed by run 32 (trial through three trim rounds and the ECO stage) and runs 34 and 38: every top-level net written with its rule, 0.0 um at the default width on Metal3 to Metal5
   * - 31
     - Spare flops fail the project's own checks. The scan-shift check fails on a scan
       flop on no chain, and the kit's only flop with set and reset is a scan flop. The
       hand-off's ``check_setup -no_clock`` reports every register clock pin without a
       clock, tied ones too. Spares placed in the global placement stage stop the scan
       stage at the first spare.
     - serious
     - Spares go in after scan stitching. The scan check and the hand-off check leave
       out exactly the listed spares whose clock pin is tied, each with a fault case in
       which one such flop is left off the list.
     - The scan-shift step and ``make handoff`` on the final database, and their fault
       cases.
     - closed by run 38: the scan shift passed with the 124 listed spare flops left out, make handoff passed 50 of 50, and on run 38's database scan-shift-fails and handoff-fails failed as required with spare_0_flop left off the list
   * - 32
     - Run 31 read the mean clock latency 0.48 ns high at global route and the tap
       points 0.33 ns high, so 0.12 to 0.15 ns lies in the default-width nets below the
       taps, which the top level's width does not explain.
     - minor
     - The estimate below the taps is calibrated against run 31's extraction as well.
     - ``make correlation``, mean and every tap point within 0.10 ns at both corners.
     - closed by runs 37 and 38: make correlation reads the mean within 0.012 ns and every tap point within 0.018 ns of the extraction at both corners, after the top-level rule's nets were estimated alone (specification, Parasitics); run 34 had read the mean 0.106 ns high
   * - 33
     - The slow-to-fast ratio of the SRAM advance ranged from 2.52 to 2.74 over runs 29
       to 31. At 2.74 the band that keeps 50 ps at all four edges shrinks to about
       1.10 ns.
     - minor
     - Both corners are judged directly, the trim's and the clock report's guards are
       raised to 50 ps, and the trim cell's kind is chosen with the ratio in view.
     - The clock report on the final database.
     - closed by runs 34 and 38: every lane at least 52 ps inside both windows at both corners on run 38 (lane 2, 1.097 ns slow)
   * - 34
     - The register file's reset values are ``cfg_clk`` registers, the likeliest late
       change, and the clock leaf room was kept on ``core_clk`` only.
     - minor
     - The clusters in the register file's arm keep ``cfg_clk`` leaf room too.
     - The spare report.
     - closed by runs 34 and 38: the spare report finds a cfg_clk leaf with room or a leaf buffer for each of the 3 clusters near the register file
   * - 35
     - The spare mix had no delay cell. A hold miss of 0.1 to 0.15 ns at a spare flop at
       the fast corner needs three or four buffers of one cluster, against one delay
       cell (0.24 to 0.27 ns fast).
     - minor
     - A delay cell in the mix.
     - The spare report's count by kind.
     - closed by runs 34 and 38: the spare report counts one sg13g2_dlygate4sd3_1 in each of the 62 clusters
   * - 36
     - About 2% of the cells and a reach of 150 um do not fit a square lattice, which
       needs about 89 clusters (about 2.7% of the cells and 0.87 point of utilization,
       leaving 0.33 point). A staggered lattice reaches 150 um with about 55 to 60.
     - minor
     - The specification states the lattice, the count and the area.
     - The spare report and the utilization check.
     - closed by the specification (Spare cells) and runs 34 and 38: 62 clusters, 2.04% of the synthesized cells, farthest register 144.8 um, utilization 52.56% on run 38
