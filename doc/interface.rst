..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, registers and reset behaviour of stc_detector
   ----------------------------------------------------------------------------

=================================
stc_detector Interface
=================================

1 Ports
=======

The ports are listed below by interface. Inputs of the ``clk`` domain are
sampled on the rising edge of ``clk``, and those of the register port on the
rising edge of ``reg_clk``. Outputs change only after a rising edge of their
clock.

==================  =====  =====  ==========  ==================================
Port                Dir    Bits   Clock       Function
==================  =====  =====  ==========  ==================================
``clk``             in     1                  main clock, 115.2 MHz
``rst_n``           in     1      async       main reset, low active
``smp_data``        in     32     clk         sample, I in 31:16, Q in 15:0
``smp_valid``       in     1      clk         sample valid
``smp_sof``         in     1      clk         sample is a frame mark
``out_byte``        out    8      clk         detected byte
``out_valid``       out    1      clk         ``out_byte`` valid
``est_data``        out    64     clk         estimate word
``est_valid``       out    1      clk         ``est_data`` valid
``reg_clk``         in     1                  register port clock, 50 MHz
``reg_rst_n``       in     1      async       register port reset, low active
``reg_req``         in     1      reg_clk     access request
``reg_we``          in     1      reg_clk     write when high, read when low
``reg_addr``        in     16     reg_clk     register address
``reg_wdata``       in     32     reg_clk     write data
``reg_rdata``       out    32     reg_clk     read data
``reg_ack``         out    1      reg_clk     access acknowledge
``scan_en``         in     1                  scan shift enable
``test_mode``       in     1                  scan test mode
``scan_in``         in     9                  scan chain inputs
``scan_out``        out    9                  scan chain outputs
==================  =====  =====  ==========  ==================================

``scan_en`` and ``test_mode`` must be low in normal operation.

2 Sample Input
==============

A sample is presented on ``smp_data`` with ``smp_valid`` high for one
``clk`` cycle. Samples must be at least three cycles apart (one every 3
cycles at the full rate of 38.4 Msample/s). A valid that comes one or two
cycles after the last accepted sample is dropped and counted in
``OVERRUN_COUNT``. ``smp_sof`` is read only together with ``smp_valid`` and
marks the first pilot sample of a frame. The upstream acquisition block
asserts it every 6,648 to 6,664 samples. ``doc/specification.rst`` section 3
gives what other intervals do.

A sample is accepted at the third rising edge of ``clk`` after ``rst_n``
rises, and at every later edge at which the rules above allow. A valid
before that is ignored and not counted.

3 Data Output
=============

Each detected block gives 400 bytes in the order of its bits, with the
oldest bit in bit 7. A byte is presented on ``out_byte`` with ``out_valid``
high for one cycle. Bytes of one block are at least 48 cycles apart at the
full sample rate. Bytes of different blocks never interleave.

A block's strobes are those of its 6,400 samples, from the sample 672 after
the mark that closes it (``doc/specification.rst`` section 3.2). Byte *m*
of a block (*m* from 0) is sent at most 320 cycles after the block's strobe
min(16 *m* + 100, 6,400) has been accepted, at any input rate. A block's
last byte is sent only after its 6,400th strobe, and needs no later sample.

``out_byte`` holds the last byte between valids and is zero after
``rst_n``.

4 Estimate Output
=================

Each estimated pilot gives two 64-bit words on two consecutive cycles with
``est_valid`` high, word 0 first.

=======  ========  =================================================
Word     Bits      Content
=======  ========  =================================================
0        63:48     gain of antenna 0, I (Q1.15)
0        47:32     gain of antenna 0, Q
0        31:16     gain of antenna 1, I
0        15:0      gain of antenna 1, Q
1        63:56     zero
1        55:32     delay of antenna 0, 1/256 sample, two's complement
1        31:24     zero
1        23:0      delay of antenna 1
=======  ========  =================================================

The delays count from the pilot's mark. ``est_data`` holds word 1 of the
last estimate between valids and is zero after ``rst_n``.

When samples arrive at the full rate, ``est_valid`` comes at most 1,200
cycles after the pilot's last sample (frame position 255) has been
accepted. The bench measures 958 cycles. At any input rate, ``est_valid``
comes at most 1,200 cycles after position 262 has been accepted.

5 Register Port
===============

5.1 Handshake
-------------

The port uses a four-phase handshake on ``reg_clk``.

1. The requester drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and then
   raises ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. ``reg_req`` may rise again right after the
   first ``reg_clk`` edge at which ``reg_ack`` is low.

Each access is performed in one ``clk`` cycle between the ``reg_clk`` edge
that samples ``reg_req`` high and the edge after which ``reg_ack`` rises. A
read returns the values of that cycle. ``reg_clk`` may stop between
accesses, while ``reg_req`` and ``reg_ack`` are low.

Counted from the rising edge of ``reg_clk`` after which ``reg_req`` rises to
the edge after which ``reg_ack`` is high, an access takes 6 to 8 cycles.
``reg_ack`` falls at most 5 cycles after ``reg_req`` falls. Addresses count registers, not bytes. A read of an unlisted
address returns zero, and a write to it does nothing. ``reg_rdata`` changes
only at the edge at which ``reg_ack`` rises, and is zero after
``reg_rst_n``.

5.2 Registers
-------------

The registers are listed below. Bits not listed read as zero and ignore
writes.

=======  ========================  ======  ============  ==========================================
Address  Name                      Access  Reset         Content
=======  ========================  ======  ============  ==========================================
0x0000   ``ID``                    RO      0x5354_4344   block identifier
0x0001   ``LOOP_GAIN``             RW      see below     3:0 ``KP``, 11:8 ``KI``
0x0002   ``TRELLIS_C0``            RW      see below     15:0 ``C0``, Q1.15, weight of the
                                                         observation in the trellis
0x0003   ``TRELLIS_C1``            RW      see below     15:0 ``C1``, Q1.15, weight of the
                                                         cross term in the trellis
0x0004   ``STATUS``                RO      0             0 sequence running, 1 estimator busy,
                                                         2 block detecting
0x0005   ``SCRATCH``               RW      0             31:0 free for software
0x0008   ``BLOCK_COUNT``           RC      0             15:0 blocks whose last byte was sent
0x0009   ``ESTIMATE_COUNT``        RC      0             15:0 estimates sent
0x000A   ``OVERRUN_COUNT``         RC      0             15:0 samples dropped at the input
0x000B   ``MARK_ABNORMAL_COUNT``   RC      0             15:0 abnormal marks
0x000C   ``MARK_MISSING_COUNT``    RC      0             15:0 marks placed for missing ones
0x000D   ``SEQUENCE_STOP_COUNT``   RC      0             15:0 sequences stopped
=======  ========================  ======  ============  ==========================================

The reset values of ``LOOP_GAIN``, ``TRELLIS_C0`` and ``TRELLIS_C1`` are
those of the reference model, written into ``rtl/detector_tables_pkg.sv``
(0x10A, 0x4000 and 0x2496). Writes take effect from the next block whose
first detection strobe (672 samples after its closing mark) follows the
write. A write within a cycle of that strobe may apply to either block. A
read returns the value last written, also before it takes effect. While
``C0`` is positive the decisions depend on the ratio ``C1 / C0``, apart
from the rounding of ``doc/specification.rst`` section 4.7. The ratio is the other rail's filtered pulse one bit from its centre,
relative to the pulse's centre (0.572), and the default keeps it. A smaller
``C1`` weakens the correction of the cross term at gain phases away from 0
and 180 degrees, and ``C1`` = 0 leaves it out.

``STATUS`` bit 0 is set from a sequence's first mark until the sequence
stops. Bit 1 is set from a mark until its estimate is sent or abandoned.
Bit 2 is set from a block's first strobe until its last byte has been
sent. The edges are given below in rising edges of ``clk`` after the edge
that accepts the sample named. ``rst_n`` clears all three bits.

===  ==============================================  ==============================================
Bit  Set                                             Cleared
===  ==============================================  ==============================================
0    1 edge after a sequence's first mark            1 edge after the sample that stops the
                                                     sequence
1    3 edges after a mark, or after the sample at    at the edge before ``est_valid`` rises with
     which a missing mark is placed                  the estimate, or 2 edges after the sample
                                                     that abandons it
2    1 edge after the block's first strobe           at the edge at which ``out_valid`` falls
                                                     after the block's last byte
===  ==============================================  ==============================================

A counter (RC) counts events and stops at 0xFFFF. A write of any value
clears it. When an event comes in the cycle in which a write clears the
counter, the clear takes effect first and the event is counted, so the
counter reads 1.

All registers are reset by ``rst_n``. ``reg_rst_n`` resets none of them.

6 Resets
========

6.1 Main reset alone
--------------------

While ``rst_n`` is low, no sample is accepted, ``out_valid`` and
``est_valid`` stay low, and every frame in flight is dropped. The buffer's
fill count is cleared, so positions older than the first sample after the
reset read as zero. After the reset, detection starts from the first mark.

A register request made while the main domain is in reset waits without
acknowledge and is performed after the reset ends. An access whose request
was sampled at a rising edge of ``reg_clk`` at least two ``clk`` periods
(17.36 ns) before ``rst_n`` falls is acknowledged within the normal access
time. A write of such an access may or may not take effect, and a read
returns either the register's value or its reset value.

A request sampled less than two ``clk`` periods before ``rst_n`` falls is
either handled in that way or waits like a request made during the reset.
This is because the request and ``rst_n`` reach the ``clk`` side through
two-flop synchronizers of their own. A request that waits is acknowledged
at most 8 ``reg_clk`` cycles after the rising edge of ``reg_clk`` after
which ``rst_n`` rises.

6.2 Register port reset alone
-----------------------------

While ``reg_rst_n`` is low, ``reg_ack`` is low and no request is taken. The
main domain keeps running and its registers keep their values. An access in
progress when ``reg_rst_n`` falls either takes effect completely or not at
all. It is never acknowledged. After ``reg_rst_n`` rises, a request may be
made in the first ``reg_clk`` cycle, and it is performed. A request that is
high when ``reg_rst_n`` rises is taken as a new request.

6.3 Reset pulse width
---------------------

Each reset must stay low for at least three cycles of its own clock. At
power-up both resets must be asserted together for at least three cycles of
each clock while both clocks run, because the ``clk`` side of the handshake
is cleared only through ``reg_rst_n``.

7 Concurrent Requests
=====================

The cases in which two requests meet on one register or resource are listed
below with their outcome.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Counter event and clearing write in one    cleared, then the event counted: reads 1
cycle
Write to ``LOOP_GAIN``, ``TRELLIS_C0`` or  the block in progress keeps the old value, the
``TRELLIS_C1`` during a block              next block whose first detection strobe follows
                                           the write uses the new one
Read of a counter in the cycle of an       returns the value before the event
event
Sample and a register access in one        independent, both take effect
cycle
Estimate and byte output in one cycle      independent ports, both are sent
=========================================  =================================================
