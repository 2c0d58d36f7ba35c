Interface
=========

The block has a sample input and two outputs on the core clock, a register port on
the configuration clock, and a scan port. This page gives what is seen at the ports,
which is enough to verify the block from outside. The behaviour behind them (formats,
slicer, updates and the slot timeline) is in the specification.

Ports
-----

==================  ===  =====  ===========  ==============================================
Port                Dir  Width  Clock        Description
==================  ===  =====  ===========  ==============================================
``clk``             in   1                   core clock, 137.5 MHz
``rst_n``           in   1      async        core reset, active low
``cfg_clk``         in   1                   configuration clock, 50 MHz, asynchronous
                                             to ``clk``
``cfg_rst_n``       in   1      async        configuration reset, active low
``smp_valid``       in   1      ``clk``      one sample in this cycle
``smp_i``           in   10     ``clk``      sample, in-phase part, Q1.9
``smp_q``           in   10     ``clk``      sample, quadrature part, Q1.9
``sym_valid``       out  1      ``clk``      one symbol in this cycle
``sym_soft_i``      out  16     ``clk``      slicer input ``z``, in-phase, Q2.14
``sym_soft_q``      out  16     ``clk``      slicer input ``z``, quadrature, Q2.14
``sym_dec_i``       out  5      ``clk``      decision index ``k``, in-phase
``sym_dec_q``       out  5      ``clk``      decision index ``k``, quadrature
``err_valid``       out  1      ``clk``      one slicer error in this cycle
``err_i``           out  12     ``clk``      ``sat_12(e_dd >>> 3)``, in-phase, Q1.11
``err_q``           out  12     ``clk``      ``sat_12(e_dd >>> 3)``, quadrature, Q1.11
``reg_req``         in   1      ``cfg_clk``  request, held until ``reg_ack``
``reg_we``          in   1      ``cfg_clk``  1 for a write
``reg_addr``        in   4      ``cfg_clk``  register address
``reg_wdata``       in   16     ``cfg_clk``  write data
``reg_ack``         out  1      ``cfg_clk``  one-cycle acknowledge
``reg_rdata``       out  16     ``cfg_clk``  read data, valid with ``reg_ack``
``test_mode``       in   1      static       bypasses the reset synchronizers
``scan_en``         in   1      static       scan shift enable, opens every clock gate
``scan_in``         in   8      see Scan     scan chain inputs
``scan_out``        out  8      see Scan     scan chain outputs
==================  ===  =====  ===========  ==============================================

``test_mode`` and ``scan_en`` must be low in functional operation.

Sample input
------------

Each cycle with ``smp_valid`` high delivers one sample. There is no backpressure. The
block consumes one pair per run slot of eight cycles, so the average input rate may
be at most two samples per eight cycles (34.375 Msample/s). The sample FIFO holds
eight samples, which absorbs the phase between the source and the slot counter and a
burst of 6 − n samples above the average, where n is the number of samples held just
after a slot boundary, not counting one delivered at that edge. Samples are paired by
count from the end of the core reset, so the source must deliver whole pairs.

A slot runs when the FIFO holds a whole pair at the end of the slot before it, and the
pair leaves the FIFO at the edge that opens the slot. A sample is dropped when eight
samples are held at the edge that delivers it and no pair leaves at that edge. A
sample that arrives at the edge at which a pair leaves a full FIFO is therefore
accepted. A dropped sample does not count, so pairs are formed from the accepted
samples in order, and it sets ``STATUS.overflow``.

Outputs
-------

``sym_valid`` and ``err_valid`` are high together for exactly one cycle per symbol,
and every output symbol falls on the 8-cycle slot grid. The data ports are zero after
the core reset and hold each symbol's value until the next symbol. Symbol ``n`` is
delivered in cycle 0 of the slot that follows run slot ``n+1``, so ``N`` pairs give
``N-1`` symbols and the latency from the second sample of pair ``n`` is two run
slots plus the time the pair waits in the FIFO. In a stream without gaps, slot ``m``
opens at the edge that delivers symbol ``m-2``. Stall slots delay the outputs but
never repeat or drop one, and the output stream is bit-identical whatever gaps the
input has. The first symbol after the core reset is symbol 0.

Register port
-------------

A request starts when ``reg_req`` is high while the port is idle. ``reg_we``,
``reg_addr`` and ``reg_wdata`` must be held with ``reg_req`` until the cycle in which
``reg_ack`` is high. That cycle ends the request, and ``reg_rdata`` is valid in it.
``reg_rdata`` then holds the data of that read until the next read is acknowledged.
The configuration reset sets ``reg_rdata`` to zero as soon as ``cfg_rst_n`` falls,
however short the pulse, and it stays zero until the first read that is acknowledged
after the release.
A new request may start in the next cycle.

==========  =======  ======  =========  ==============================================
Register    Address  Access  Reset      Fields
==========  =======  ======  =========  ==============================================
``CTRL``    0x0      RW      0x0000     [1:0] ``qam`` (0 16-QAM, 1 64-QAM, 2 256-QAM,
                                        3 1024-QAM), [2] ``freeze``, [3] ``blind``
                                        (from release 1.4)
``STEP``    0x1      RW      0x0022     [3:0] ``mu_ffe``, [7:4] ``mu_fbe``, step
                                        ``2**-(9+mu)``
``THRESH``  0x2      RW      0x0300     [15:0] mode threshold ``T``, U2.14
``STATUS``  0x8      R/W1C   0x0000     [0] decision-directed mode, [1] FIFO overflow
                                        (sticky, write 1 to clear), [2] initialization
                                        done
``POWER``   0x9      R       0xFFFF     [15:0] averaged error power, U2.14
==========  =======  ======  =========  ==============================================

Unused bits and other addresses read as zero, and writes to them are acknowledged
and ignored. In ``STATUS`` only bit 1 can be written, and writes to ``POWER`` are
ignored.

Access types and timing
~~~~~~~~~~~~~~~~~~~~~~~

A write of ``CTRL``, ``STEP``, ``THRESH`` or ``STATUS`` and a read of ``STATUS`` or
``POWER`` are core accesses. They cross into the core and complete at a slot
boundary. Every other access is served from the configuration side. The cycles below
count ``cfg_clk`` cycles from the one in which the request is first visible (cycle 0).
A synchronizer that resolves late in silicon adds one cycle of its own clock, which
can move a core access to the next slot boundary, so a testbench should allow 12
cycles for a core access.

=====================================================  =====================  ===============================
Access                                                 ``reg_ack`` in cycle   Completes when
=====================================================  =====================  ===============================
read of ``CTRL``, ``STEP``, ``THRESH``, any access to  1                      at once, from the held value
other addresses, write of ``POWER``
core access, port idle                                 4 to 7                 the core has taken the whole
                                                                              setting, applied the clear or
                                                                              taken the snapshot at a slot
                                                                              boundary
core access raised in the cycle after the              5 to 9                 as above
``reg_ack`` of the previous core access
=====================================================  =====================  ===============================

The crossing is idle again from the third cycle after the ``reg_ack`` of a core
access. Held-value accesses are served meanwhile, so one request every two cycles is
possible at any time.

Settings and slots
~~~~~~~~~~~~~~~~~~

The core takes every setting together at a slot boundary, so a setting applies to
whole slots and the core never holds a mixture of two writes. After the ``reg_ack``
of a write, a read of the same register returns the written value and the core holds
it. Symbol ``n`` is sliced in slot ``n+1`` with the QAM order, threshold and
``blind`` of that slot. The FFE words read in slot ``m`` are updated with ``mu_ffe`` and ``freeze`` of
slot ``m``, and the feedback update made in slot ``m`` uses ``mu_fbe`` and ``freeze``
of slot ``m``. Each value travels with its word or symbol, so a change never splits
one symbol's work.

A setting taken while the block is stalled applies from the next run slot. A
testbench that stops the sample stream, writes a register and waits for ``reg_ack``
before it resumes therefore knows the slot exactly: it is the slot of the first pair
sent after the acknowledge. While the stream runs, the setting is taken at a slot
boundary that lies between the request and ``reg_ack``, and which one is free.

Readback
~~~~~~~~

A read of ``STATUS`` or ``POWER`` returns a snapshot of the core at the slot boundary
of its take. The error power and the mode of a symbol are updated two run slots after
the slot that consumed its pair. A read while the block is stalled after run slot
``m`` therefore returns ``P`` after the symbols up to ``m-2`` and ``mode(m-1)``.
``STATUS.initialization`` is set once the lanes have written their words after the
core reset, and stays set until the next core reset.

Forced blind mode
~~~~~~~~~~~~~~~~~

``CTRL.blind`` returns the equalizer to blind mode without a core reset, so the FIFO,
the output stream, the lane initialization and the direct taps are kept. While it is
set, every symbol sliced in a run slot leaves the averaged power at 0xFFFF (``POWER``)
and the next symbol in blind mode, so the conjugate and feedback coefficients are
written to zero by the next updates and the direct taps adapt with the multimodulus
error unless ``freeze`` is set. After ``blind`` is cleared, the average starts again
from full scale, and decision-directed mode returns only once the error power has
fallen below the threshold, as after a core reset.

A stall slot changes nothing, so ``blind`` acts only in run slots. To restart
acquisition:

1. Write ``CTRL`` with ``blind`` set, and with the new QAM order if the order
   changes. The other fields are kept.
2. With samples flowing, read ``STATUS`` and ``POWER`` until a snapshot shows
   ``STATUS[0]`` = 0 and ``POWER`` = 0xFFFF. This takes at least two run slots after
   the slot of the take.
3. Write ``CTRL`` with ``blind`` cleared.

When the QAM order changes in the same write, the symbol sliced in the first slot
after the take uses the new order in its previous mode, so it can make one
decision-directed update with the new order before the blind errors follow.

Requests that meet
------------------

The port serves one request at a time, so two register accesses never overlap. The
table gives the outcome wherever a request meets another request, a reset, a setting
in use or the sample stream. The last column names the testbench run that checks it
(``+test=NAME``). From release 1.4 the run ``blind_dd`` also holds the cases of the
forced blind mode. The run ``power_up`` follows ``cfg_reset`` in one simulation
(``+test=cfg_reset +then=power_up``).

==========================================  ===================================================  ==============
Case                                        Outcome                                              Run
==========================================  ===================================================  ==============
two writes to one register, back to back    The later write wins. Each value is taken whole in   ``regs``
                                            a slot of its own.
write, then read of the same register       The read returns the written value. The core holds   ``regs``,
                                            it from the write's ``reg_ack`` on.                  ``races``
read of ``STATUS`` or ``POWER`` while       The snapshot is taken at one slot boundary between   ``regs``
symbols are in flight                       request and ``reg_ack``. Which one is free.
``freeze`` or a step size written while     Taken whole at one slot boundary between request     ``races``
the stream runs                             and ``reg_ack``. Every word read from that slot on
                                            uses the new value, every word read before it the
                                            old one.
``freeze`` or a step size written with the  Applies from the slot of the first pair sent after   ``freeze_step``
stream stopped                              ``reg_ack``.
``THRESH`` written so that the mode         The new threshold is taken at one slot boundary.     ``races``,
switches while updates are in flight        ``mode(n+1)`` follows from ``P`` after symbol ``n``  ``blind_dd``
                                            and the threshold of slot ``n+1``. An update that
                                            uses ``e(n-2)`` takes ``mode(n-2)``, so a return
                                            to blind clears every conjugate and feedback
                                            coefficient at the first update with a blind error
                                            and never splits one update.
QAM order written while the stream runs     Every symbol is sliced whole with the old or the     ``overflow``
                                            new order, the new one from the slot of the take.
clear of ``STATUS.overflow`` against new    The clear acts at the edge that closes cycle 0 of    ``races``,
drops                                       the slot that its take opens. A drop at that edge    ``overflow``
                                            or later leaves the flag set, and drops before it
                                            are cleared. Drops that end before the request are
                                            therefore cleared, and drops that go on until
                                            ``reg_ack`` leave the flag set.
sample at the edge at which a pair leaves   Accepted, and paired in order after the six          ``overflow``
a full FIFO                                 samples that stay. It does not set
                                            ``STATUS.overflow``.
core reset asserted while a core access     If the core took it before the reset, ``reg_ack``    ``races``,
is in flight                                may still come up to the third ``cfg_clk`` edge      ``overflow``
                                            after ``rst_n`` falls, and a read returns the
                                            snapshot from before the reset. Otherwise the
                                            access waits and is served after the reload. A
                                            write stands in the held value in both cases and
                                            reaches the core with the reload. A write raised
                                            within two ``cfg_clk`` cycles of the fall of
                                            ``rst_n`` (three if a synchronizer resolves late)
                                            can still update the held value, and the reload
                                            then carries the written value.
core access raised while the core is in     Not acknowledged until the core has left reset and   ``races``,
reset                                       reloaded. It is then served at a later slot          ``core_reset``
                                            boundary, and a write applies from there.
core access raised in the first cycle of    ``reg_ack`` by cycle 16. An access raised later,     ``races``,
``cfg_clk`` after ``rst_n`` rises           before the core has reloaded, is acknowledged by     ``core_reset``
                                            cycle 16 after the rise or 12 cycles after the
                                            request, whichever is later.
held-value access during the core reset     Served as usual, from the held value.                ``core_reset``
configuration reset asserted while a core   No ``reg_ack`` during the reset. The core keeps its  ``races``
write is in flight                          old settings or takes the new value whole, then
                                            takes every reset value together at one slot
                                            boundary after the release. After a configuration
                                            reset alone that boundary comes by cycle 22 after
                                            ``cfg_rst_n`` rises. A request still held then is
                                            served after that load.
request held across the release of          A held-value access is acknowledged in cycle 6 and   ``races``,
``cfg_rst_n``                               a core access by cycle 22, counted from the cycle    ``cfg_reset``
                                            in which ``cfg_rst_n`` rises. A held-value read
                                            returns the reset value.
``reg_rdata`` across the configuration      Zero from the moment ``cfg_rst_n`` falls, however    ``cfg_reset``
reset                                       short the pulse, until the first read that is
                                            acknowledged after the release. A write
                                            acknowledged in between leaves it at zero.
configuration reset while samples flow      The sample path and the outputs run on, with the     ``cfg_reset``
                                            core's settings whole until the load of the reset
                                            values.
both resets together                        The first slot runs as after a core reset alone,     ``power_up``
                                            on the reset values while the configuration side is
                                            not yet running, so no sample is lost in either
                                            release order. The reload then carries the reset
                                            values and stands for the load after the
                                            configuration reset. The acknowledge figures of the
                                            two rows on the release of ``rst_n`` and of
                                            ``cfg_rst_n`` hold in either order.
``blind`` set while the stream runs         Taken at one slot boundary between request and       ``blind_dd``
                                            ``reg_ack``. The symbol sliced in the first slot
                                            after it leaves ``POWER`` at 0xFFFF and the next
                                            symbol in blind mode.
``blind`` written at a slot boundary with   Taken there and applied from the next run slot. A    ``blind_dd``
the stream stopped                          value set and cleared again before the stream
                                            resumes never applies, and one held across the stop
                                            applies from the first run slot after it.
``blind`` with ``freeze``                   ``blind`` forces the mode and the power, and the     ``blind_dd``
                                            updates with a blind error write zero to every
                                            conjugate and feedback coefficient. The direct taps
                                            keep their values while ``freeze`` is set.
``CTRL`` written during the core reset      Not acknowledged until the core has reloaded. The    ``blind_dd``
                                            reload carries the ``blind`` held before the write,
                                            and the written value is taken at a later slot
                                            boundary and applies from there. A write raised
                                            within two ``cfg_clk`` cycles of the fall of
                                            ``rst_n`` (three if a synchronizer resolves late)
                                            can still update the held value of ``blind``, and
                                            the reload then carries the written value.
``CTRL`` written during the configuration   Not acknowledged until the release. The              ``blind_dd``
reset                                       configuration reset clears the held ``blind``, and
                                            the core takes 0 with the other reset values at one
                                            slot boundary after the release. The write is then
                                            served, and its ``blind`` is taken at a later slot
                                            boundary and applies from there.
read of ``STATUS`` or ``POWER`` against a   The port serves one request at a time. A snapshot    ``blind_dd``
write of ``blind``                          taken before the symbols sliced with ``blind`` have
                                            been counted shows the old mode and power, and one
                                            taken two run slots after the take or later shows
                                            the forced ones. Which of them a read gets while
                                            symbols are in flight is free.
``blind`` set with a new QAM order          Both are taken at one slot boundary. The symbol      ``blind_dd``
                                            sliced in the first slot after it takes the new
                                            order in its previous mode, and the next symbols
                                            are in blind mode.
``blind`` taken in the slot in which the    ``blind`` wins: ``P`` is 0xFFFF after that symbol    ``blind_dd``
threshold would switch the mode             and the next symbol is in blind mode, whichever way
                                            the threshold rules would have switched.
``blind`` toggled while the sample stream   The output is the same as with a gap-free stream     ``blind_dd``
has random gaps                             that takes ``blind`` in the same run slots.
==========================================  ===================================================  ==============

Once the lanes have initialized, a pair leaves a full FIFO at every slot boundary, so
the FIFO is never full at the edge at which a clear acts. The same-edge case of the
overflow clear can then arise only while the lanes initialize after a core reset.

Resets
------

Either reset can be asserted alone at any time, asynchronously, and is released
through a two-stage synchronizer. The register file leaves reset at the second rising
edge of ``cfg_clk`` after ``cfg_rst_n`` rises. The core, whose synchronizer drives a
release flip-flop for each region, leaves reset at the third rising edge of ``clk``
after ``rst_n`` rises. With ``test_mode`` high both synchronizers are bypassed and
each domain leaves reset as its reset input rises, and samples count from the first
rising edge of ``clk`` after ``rst_n`` rises. The acknowledge cycles that are counted
from the rise of ``cfg_rst_n`` in the table of requests that meet are then two cycles
smaller. A configuration reset pulse shorter than one ``cfg_clk`` cycle can add one
cycle to these figures.

===============  ==========================================  ==========================================
Reset            Its own domain                              The other domain
===============  ==========================================  ==========================================
``rst_n``        Coefficients, FIFO, pipeline, error power,  The register file keeps every setting and
                 mode and overflow flag return to their      serves held-value accesses. Core accesses
                 reset state. ``smp_valid`` is ignored, no   wait until the core has left reset and
                 output valid is set and the data ports      reloaded every held setting, which happens
                 are zero. After the release the lanes       before the first slot runs. While
                 initialize, and samples count from the      ``cfg_rst_n`` is held, the core runs on the
                 fourth rising edge of ``clk``.              reset values and reloads after the release.
``cfg_rst_n``    The port drops ``reg_ack`` and ignores      The core stops taking settings and keeps
                 requests at once. ``reg_rdata`` is zero     the old ones whole. Once both ends have
                 from then until the first read after the    seen the reset, and a short pulse is
                 release. The held values are cleared after  stretched until they have, every reset
                 the core has stopped taking them, and a     value is loaded together at one slot
                 short reset is stretched until that has     boundary after the release. The sample
                 happened.                                   path runs on throughout.
===============  ==========================================  ==========================================

With a whole pair ready at every slot from the first counted sample, symbol 0 is
delivered at the 43rd rising edge of ``clk`` after ``rst_n`` rises, or the 40th with
``test_mode`` high. After the core reset ``STATUS`` reads 0x0004 once the lanes have
initialized, and ``POWER`` reads 0xFFFF until the first symbols are sliced.

Scan
----

In the ``shift`` mode both clock ports carry the tester's 25 MHz shift clock, with
``scan_en`` and ``test_mode`` high. ``scan_in[c]`` feeds chain ``c`` and
``scan_out[c]`` returns it. Chains 0 to 6 hold the ``clk`` registers and chain 7 the
``cfg_clk`` registers. In capture ``scan_en`` is low and the clock gates work as in
functional operation. The chain lengths of the current netlist are given in the
integration notes, section Test.
