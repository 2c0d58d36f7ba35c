Interface
=========

The block has a sample input and two outputs on the core clock, a register port on
the configuration clock, and the scan port. This page gives what is seen at the
ports. The behaviour behind them (formats, slicer, updates and the slot timeline) is
in the specification.

Ports
-----

==================  ===  =====  ===========  ==============================================
Port                Dir  Width  Clock        Description
==================  ===  =====  ===========  ==============================================
``clk``             in   1                   core clock, 137.5 MHz
``rst_n``           in   1      async        core reset, active low
``cfg_clk``         in   1                   configuration clock, 50 MHz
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
``scan_en``         in   1      shift        scan shift enable, opens every clock gate
``scan_in``         in   8      shift        scan chain inputs
``scan_out``        out  8      shift        scan chain outputs
==================  ===  =====  ===========  ==============================================

``test_mode`` and ``scan_en`` must be low in functional operation.

Sample input
------------

Each cycle with ``smp_valid`` high delivers one sample. There is no backpressure. The
block consumes one pair per run slot of eight cycles, so the average input rate may
be at most two samples per eight cycles (34.375 Msample/s). The sample FIFO holds
eight samples, which absorbs the phase between the source and the slot counter and
bursts of up to six samples above the average. Samples are paired by count from the
end of the core reset, so the source must deliver whole pairs. A sample that finds the
FIFO full is dropped and sets ``STATUS.overflow``.

Outputs
-------

``sym_valid`` and ``err_valid`` are high together for exactly one cycle per symbol.
The data ports are zero after the core reset and hold each symbol's value until the
next symbol. Symbol ``n`` is delivered in cycle 0 of the slot that follows run slot
``n+1``, so the latency from the second sample of pair ``n`` is two run slots plus the
time the pair waits in the FIFO. Stall slots delay the outputs but never repeat or
drop one, and the output stream is bit-identical whatever gaps the input has. The
first symbol after the core reset is symbol 0.

Register port
-------------

A request starts when ``reg_req`` is high while the port is idle. ``reg_we``,
``reg_addr`` and ``reg_wdata`` must be held with ``reg_req`` until the cycle in which
``reg_ack`` is high. That cycle ends the request, and ``reg_rdata`` is valid in it. ``reg_rdata`` then
holds the data of that read until the next read is acknowledged. A
new request may start in the next cycle. The minimum spacing is one request every
two ``cfg_clk`` cycles for a held register read, and longer for core accesses, which
wait for the crossing and for a slot boundary.

==========  =======  ======  =========  ==============================================
Register    Address  Access  Reset      Fields
==========  =======  ======  =========  ==============================================
``CTRL``    0x0      RW      0x0000     [1:0] ``qam`` (0 16-QAM, 1 64-QAM, 2 256-QAM,
                                        3 1024-QAM), [2] ``freeze``
``STEP``    0x1      RW      0x0022     [3:0] ``mu_ffe``, [7:4] ``mu_fbe``, step
                                        ``2**-(9+mu)``
``THRESH``  0x2      RW      0x0300     [15:0] mode threshold ``T``, U2.14
``STATUS``  0x8      R/W1C   0x0000     [0] decision-directed mode, [1] FIFO overflow,
                                        [2] initialization done
``POWER``   0x9      R       0xFFFF     [15:0] averaged error power, U2.14
==========  =======  ======  =========  ==============================================

Unused bits and other addresses read as zero, and writes to them are acknowledged
and ignored.

Access types and ordering
-------------------------

=========================================  ==============================================
Access                                     Completes when
=========================================  ==============================================
read of ``CTRL``, ``STEP``, ``THRESH``     at once, from the held value
write of ``CTRL``, ``STEP``, ``THRESH``    the core has taken the whole value at a slot
                                           boundary
write of ``STATUS``                        the core has applied the clear at a slot
                                           boundary
read of ``STATUS``, ``POWER``              a snapshot has been taken at a slot boundary
other addresses                            at once
=========================================  ==============================================

Requests meet in these cases, with the outcome given:

* Two writes to one register: the port serves one request at a time, so the later
  write wins. Each value is taken by the core whole, in a slot of its own.
* A write followed by a read of the same register: the read returns the written
  value, because the write has completed before the read starts.
* A clear of ``STATUS.overflow`` and a new overflow in the same slot: the flag stays
  set, because the new event is later than the snapshot that the clear refers to.
* A read of ``STATUS`` or ``POWER`` returns the state at one slot boundary. The order
  against symbols in flight is free within the crossing time.
* A sample that arrives at the edge at which a pair leaves a full FIFO is accepted.
* A setting taken at the boundary before slot ``m`` applies from slot ``m`` as the
  specification's section on settings and slots says. Which slot that is, relative to
  the sample stream, is free unless the stream is stopped around the write.

Resets
------

Either reset can be asserted alone at any time, asynchronously, and is released
through a two-stage synchronizer.

* Core reset (``rst_n``). Coefficients, FIFO, pipeline, error power and mode return
  to their reset state, and no output valid is set. The settings in the register file
  stay. A core access made during the reset is held and completes after the core has
  left reset and reloaded every setting. Samples count again from the third rising
  edge of ``clk`` after ``rst_n`` rises.
* Configuration reset (``cfg_rst_n``). The register file returns to its reset values
  and acknowledges nothing until it leaves reset. The core keeps its settings whole
  until then, and takes all reset values together at one slot boundary afterwards.
  The sample path runs on throughout. A ``reg_ack`` that is high when the reset is
  asserted falls at once. A request raised in the first ``cfg_clk`` cycle after
  ``cfg_rst_n`` rises is served once the port has left reset.

Scan
----

In the ``shift`` mode both clock ports carry the tester's 25 MHz shift clock, with
``scan_en`` and ``test_mode`` high. ``scan_in[c]`` feeds chain ``c`` and
``scan_out[c]`` returns it. Chains 0 to 6 hold the ``clk`` registers and chain 7 the
``cfg_clk`` registers. The chain lengths are given by the flow's scan report.
