..
   ----------------------------------------------------------------------------
   verification.rst
   Top-level testbench and its runs
   ----------------------------------------------------------------------------

=================================
stc_detector Verification
=================================

1 Testbench
===========

``tb/stc_detector_tb.sv`` is a self-checking testbench of the whole macro,
written from ``doc/interface.rst`` and ``doc/specification.rst``. It drives
only the ports of ``stc_detector`` and reads no internal signal. The stimulus
and the expected outputs come from the reference model as the case files of
``tests/cases`` (format in ``tests/cases/README.rst``), which the bench loads
with ``$readmemh`` from the project root. A case is selected with
``+case=NAME``, and several cases can be played in one run, separated by a
main reset, with ``+case=NAME,NAME``.

Every case starts from a main reset. The bench presents valids with a mark
at the first and second rising edges after ``rst_n`` rises, which must be
ignored and not counted, and the first sample of the case at the third. The
samples follow at one every three cycles unless the run adds pauses or
overrun. Every byte and every estimate word is compared with the model's in
order, bit for bit, as it leaves the block. After the last sample the bench
waits until every expected output has come and 1,500 cycles have passed, and
then reads the six counters through the register port and compares them
with ``counters.hex``. A line then gives the number of bytes and estimate
words that matched.

Inputs are driven and ``reg_ack`` is sampled on falling clock edges, so the
order in which the simulator runs processes at a rising edge does not matter.
The register clock starts 1.3 ns after the main clock to keep the edges of
the two clocks apart.

``tb/interface_monitor.sv`` checks the port rules of section 3 in every run.
Every failure prints a line starting with ``ERROR``. The run ends with
``BENCH PASS`` only when no check has failed, and stops early with
``BENCH FAIL`` after 20 failures or when the watchdog expires. Each run arms
the watchdog from the length of its cases.

Two smaller benches of the same top run beside it as extra benches of the
sign-off configuration. ``tests/schedule/estimate_schedule_tb.sv`` times
each first pilot's ``est_valid`` at the full rate and with a pause in the
first pass. ``tests/timing/stc_detector_timing_tb.sv`` plays cases at one
sample every ``+gap`` cycles (4 and 5 in its runs), compares every byte,
reports a byte that is not sent within 320 cycles of the acceptance of its
block's strobe sample min(16 *m* + 100, 6,400), and a block's last byte
that comes before its 6,400th sample (``doc/interface.rst`` section 3).
It reads the first strobe sample of each block from the case's
``blocks.hex``. Sign-off counts both for coverage and mutants, but a
release counts the main bench alone.

The bench is built with Verilator as below, from the project root.

.. code-block:: sh

   verilator --binary --timing -DFUNCTIONAL --top-module stc_detector_tb \
     rtl/detector_tables_pkg.sv <files of design.json> \
     $FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v tb/*.sv

The bench imports the reset values of ``LOOP_GAIN``, ``TRELLIS_C0`` and
``TRELLIS_C1`` from ``detector_tables_pkg``, which the model writes. A case
generated with other register values carries them in ``settings.hex``
(``LOOP_GAIN``, ``TRELLIS_C0``, ``TRELLIS_C1``, one per line), and
``+test=settings`` writes and reads them back after the main reset, before
the first sample. A case whose registers are rewritten during its first
block carries the new values in ``change.hex``, in the same order, which
``+test=block_write`` writes. Each test fails when its file is missing.

2 Runs
======

Each run is one entry of the bench's plusargs, to which ``+period_ns=8.68``
is added. ``reg_clk`` runs at 20 ns in every run. The runs and the review
findings (``doc/design_review.rst``) that they cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - Run
     - Checks
     - Finding
   * - ``+test=workload``
     - workload case at the full rate, bit-exact, the counters, and the
       three figures of section 4. Its activity gives the power figure.
     - R1, R8, R10, R14
   * - ``+test=pauses +seed=1``
     - workload case with random pauses, a pause of 1,500 to 3,000 cycles
       at frame positions 200 (in the first pass) and 256 (right after the
       pilot), and frequent pauses from position 160 to 600
     - R7
   * - ``+test=overrun +seed=2 +case=mark_odd``
     - a valid one or two cycles after a quarter of the samples each, with
       a mark and random data, which must be dropped and counted in
       ``OVERRUN_COUNT``
     - R2
   * - ``+test=registers``
     - register reset values, every ``SCRATCH`` bit, field masks, read-only
       and unmapped addresses, ``STATUS`` during a pilot and a block,
       coefficient writes during a block, counter clears, a clear among
       events and saturation at 0xFFFF
     - R5
   * - ``+test=resets``
     - ``rst_n`` alone in traffic and during accesses, a request during
       ``rst_n``, ``reg_rst_n`` cutting that request, ``reg_rst_n`` alone
       during accesses in traffic, and an access in the first cycle after
       each reset
     - R4, R5, S3
   * - ``+test=main_reset``
     - ``rst_n`` alone, 13 times, in back-to-back register traffic and in
       the workload stream, at every stage of an access and of the first
       frames, with the first sample at the third edge after each release
     - R4
   * - ``+test=port_reset +case=loop_settings``
     - ``reg_rst_n`` alone, sixteen times, at every stage of an access
       while the case streams with its own register values, with a request
       in the first ``reg_clk`` cycle after each release
     - R5, S3
   * - ``+test=marks +case=mark_late,mark_early,mark_extra,mark_abort,phase_90,phase_135``
     - late, early and extra marks, an abnormal mark 166 samples after a
       mark, in the first pass, and antenna 1 at 90 and 135 degrees from
       antenna 0
     - R3, S4
   * - ``+test=marks +case=mark_missing,frame_6655_6657,bounds_normal,bounds_short,bounds_expiry,ratio_2_1,antenna_alone,stream_end_0,stream_end_15``
     - a missing mark, then a second one, frames of 6,655 and 6,657
       samples, intervals of 6,648 and 6,664 samples (normal), 6,647 and
       6,665 samples (abnormal), gain magnitudes in a ratio of 2:1,
       antenna 1 alone, and streams that end at a block's 6,400th strobe
       and 15 samples after it, whose block must still give all 400 bytes
       and ``BLOCK_COUNT`` = 1
     - R2, R3
   * - ``+test=marks +case=drift,mark_after_reset,wrap_high,low_snr,drift_fast,strong_signal,skew_90,noise_floor``
     - delays drifting 3 samples per frame, a first mark 5 samples after a
       reset with the buffer still holding the previous case, a block whose
       first tap passes the buffer's last address, 5.1% bit errors (Eb/N0
       1.8 dB), delays ramping 11 samples per frame with a block whose
       first tap lies before address 0, gains that clip the samples and
       saturate the rail filters and the combiner, antenna 1 at 90
       degrees and 1 sample later than antenna 0, and 20% bit errors
       (Eb/N0 about -3 dB), where a small change of a gain or a delay
       moves some decisions
     - R6, R7
   * - ``+test=settings +case=loop_settings,metric_range``
     - ``LOOP_GAIN`` with ``KP`` = 12 and ``KI`` = 3, ``TRELLIS_C0`` =
       0x7000 and ``TRELLIS_C1`` = 0x2000 written before the stream, then
       ``TRELLIS_C0`` and ``TRELLIS_C1`` at 0x7FFF with gains of 2.5
       times at 90 degrees, so path metrics pass 2\ :sup:`16`
     - none
   * - ``+test=block_write +case=gain_change``
     - ``LOOP_GAIN``, ``TRELLIS_C0`` and ``TRELLIS_C1`` written 20 bytes
       into the first block, which keeps the reset values, while the second
       block uses the new ones
     - none

2.1 Registers
-------------

The run starts with every register read at its reset value. Each bit of
``SCRATCH`` is written and read back as a walking one and a walking zero.
``LOOP_GAIN``, ``TRELLIS_C0`` and ``TRELLIS_C1`` are written with all ones to
check their field masks. Writes to ``ID`` and ``STATUS`` must change nothing.
Addresses 0x0006, 0x0007, 0x000E, 0x000F, 0xFFFF and the addresses with one
of bits 15 to 4 set over ``LOOP_GAIN`` and ``SCRATCH`` must read zero, and
writes to them must leave every register as it was.

The workload case is then played while the register port runs continuously
beside it: ``ID``, ``SCRATCH`` writes and reads, unmapped reads, and the
counters, which must never fall and never exceed their final values.
``STATUS`` must show the sequence running and the estimator busy right after
the second pilot's last sample, and the sequence running and a block being
detected 20 bytes into the last block but one. At that point ``LOOP_GAIN``
is changed and both trellis coefficients are written to zero. The block in
progress must stay bit-exact. The last block must give 400 zero bytes,
because with both coefficients at zero every branch metric of a bit is
equal, every tie goes to the lower predecessor, and the traceback starts from
state 0.

After the stream each counter is cleared by a write of a random value. A
main reset follows, because samples without marks would flywheel the
sequence into another block. Four clears of ``OVERRUN_COUNT`` are then
written while a steady valid drops two samples in every three cycles, and a
steady valid of 98,364 cycles must saturate the counter at 0xFFFF.

2.2 Resets
----------

The resets run plays the workload case and asserts ``rst_n`` 300 samples
after the third mark, while a block is being detected and the third pilot
is being estimated. A ``SCRATCH`` write has been requested four ``reg_clk``
cycles earlier. The bytes and estimates sent before the reset may be any
prefix of the expected ones. The access must be acknowledged within 6 to 8
cycles of its request, and ``SCRATCH`` must read zero or the written value
afterwards. Valids with a
mark are presented in every cycle of the reset and at the first two edges
after it, and ``STATUS`` and ``OVERRUN_COUNT`` must read zero afterwards.

A read cut by ``rst_n`` must return the register's value or its reset value.
A write requested while ``rst_n`` is low must not be acknowledged for 60
``reg_clk`` cycles, and must take effect after the reset ends.

A write of ``SCRATCH`` is then requested while ``rst_n`` is low, so that
the ``clk`` side holds it waiting for the end of the reset, and
``reg_rst_n`` cuts it after 16 ``reg_clk`` cycles. A write of 0x4321 to
``TRELLIS_C0`` is requested in the first ``reg_clk`` cycle after
``reg_rst_n`` rises, and ``rst_n`` is released 40 cycles later. That write
must be acknowledged and ``TRELLIS_C0`` must read 0x4321, while ``SCRATCH``
may read zero or the cut write's value. A ``clk`` side that the port reset
did not clear would perform the cut write and acknowledge the new request
without performing it.

After a last short main reset, ``SCRATCH`` is read in the first ``reg_clk``
cycle and must read zero, and the coefficient registers must read their
reset values. The workload case is played again from its first sample, taken
at the third edge, and must be bit-exact to the end. During it, ``reg_rst_n``
alone cuts twelve accesses (eight writes and four reads of ``SCRATCH``), 0 to
11 cycles after their request. ``reg_req`` is raised in the first cycle after
each release, and the read must return the old or the new value, the same
on a second read, while the stream continues unaffected.

2.3 Main reset in register traffic
----------------------------------

``+test=main_reset`` plays the workload case and asserts ``rst_n`` 13
times while samples stream and the register port runs back-to-back accesses
(a write of ``SCRATCH`` with a new value, a read of ``SCRATCH`` and a read of
``ID``, in turn). ``reg_rst_n`` stays high. Each reset falls at a chosen
sample, from the first one to 300 samples after the third mark, so that it
meets the first pass, the solve, ``est_valid``, the start of a block and a
block in detection. It also falls at a chosen time after a ``SCRATCH``
request rises, from 0.3 to 10.4 ``reg_clk`` cycles, which covers the
request before and after the edge that samples it, the wait for the
acknowledge and the release. Four of these requests are sampled 2.4, 6.0,
11.0 and 16.0 ns before ``rst_n`` falls, inside the window of section 2.3.1,
and one is sampled 18.0 ns before, just outside it. The resets last 4 to
100 ``clk`` cycles and are released at 0.02 to 0.98 of a ``clk`` period
after a rising edge. Valids with a mark are presented in every cycle of a
reset and at the first two edges after it, and the case starts again from
its first sample at the third edge. ``LOOP_GAIN`` and both coefficients
are written away from their reset values before the first reset, which
comes before any byte, so every byte checked later must have been detected
with the reset values.

The outcomes checked, as ``doc/interface.rst`` section 6.1 states them, are
listed below. A request belongs to the reset that is low at the rising edge
of ``reg_clk`` that samples it.

========================================  =================================================
Case                                      Outcome checked
========================================  =================================================
Request sampled while ``rst_n`` is low    no ``reg_ack`` while ``rst_n`` is low, then
                                          performed, and acknowledged at most 8 cycles
                                          after the edge after which ``rst_n`` rises
Request sampled at least 17.36 ns         acknowledged 6 to 8 ``reg_clk`` cycles after
before ``rst_n`` falls and not yet        the request, a write leaves ``SCRATCH`` at zero
acknowledged                              or the written value, a read returns the value
                                          or the reset value
Request sampled less than 17.36 ns        as the case above, or as a request sampled while
before ``rst_n`` falls                    ``rst_n`` is low, so a read of ``SCRATCH`` then
                                          returns zero
Access ended before ``rst_n`` falls       ``SCRATCH`` reads zero after the reset
Access outside a reset                    6 to 8 cycles, ``SCRATCH`` holds the last value
First two accesses after a release        ``STATUS`` shows the sequence running and no
(``STATUS``, ``OVERRUN_COUNT``)           block, and ``OVERRUN_COUNT`` is zero, so the
                                          mark at the third edge was taken, the block in
                                          flight was dropped and the valids at the first
                                          two edges were neither taken nor counted
Stream after a release                    estimates and bytes bit-exact from the case's
                                          start, and after the last reset the whole case
                                          with the counters at its values
========================================  =================================================

The run fails when no access was cut, none was sampled in reset, none was
sampled less than 17.36 ns before ``rst_n`` fell, or fewer than six of the
probes after a release ran without a reset falling inside them. On the RTL
it passes, with 6 accesses cut outside the window, 4 inside it (one
acknowledged on time and three held over the reset), 6 sampled in reset and
13 probes. Every access held over a reset, including those sampled in reset,
was acknowledged 6 cycles after the edge after which ``rst_n`` rose.

2.3.1 Window before a main reset
................................

The first version of the run failed on the RTL. It took an access as
started once a rising edge of ``reg_clk`` had sampled its request, and
``doc/interface.rst`` section 6.1 then said that an access already started
when ``rst_n`` falls is acknowledged within the normal access time. Three
``SCRATCH`` accesses broke that statement and a fourth kept it. They are
listed below, before and after the correction.

=================================  ===========================  ==================================
Request sampled before ``rst_n``   First version                Corrected check
=================================  ===========================  ==================================
2.4 ns                             ``reg_ack`` after 33 cycles  held, ``reg_ack`` 6 cycles after
                                   of the request, error        the release, passes
6.0 ns                             25 cycles, error             held, 6 cycles, passes
11.0 ns                            51 cycles, error             held, 6 cycles, passes
16.0 ns                            6 cycles                     6 cycles, passes
=================================  ===========================  ==================================

The cause lies in the ``clk`` side of the handshake. Let R be the rising
edge of ``reg_clk`` that samples the request. The request synchronizer takes
it at the first two rising edges of ``clk`` after R (C1 and C2), the
handshake enters its wait state at C3, and at C4 it starts the access only
if its own synchronized copy of ``rst_n`` is still high. ``rst_n`` clears
the main domain's reset synchronizer at once, and that copy falls at the
second ``clk`` edge after ``rst_n`` falls. The access therefore starts when
``rst_n`` falls after C2, and otherwise waits for the end of the reset. C2
comes one to two ``clk`` periods after R, depending on the phase of the two
clocks. A request sampled at least two periods (17.36 ns) before ``rst_n``
falls is always taken, one sampled less than one period before always
waits, and one in between waits or not with the phase, as the accesses at
11.0 and 16.0 ns show.

The RTL agrees with the specification's rule that no port accepts a
transfer while the logic behind it is in reset. The statement of section
6.1 was imprecise about when an access counts as started. It now gives the
window of two ``clk`` periods, in which a request is either acknowledged
within the normal access time or held like a request made during the
reset, and it bounds the acknowledge of a held request at 8 cycles after
the rising edge of ``reg_clk`` after which ``rst_n`` rises. The check
follows that statement, and the RTL is unchanged. A 13th cut samples its
request 18.0 ns before ``rst_n`` falls, just outside the window, and is
acknowledged after 6 cycles. Inside the window the check accepts either
outcome, and it does not predict from the phase of the clocks which one
comes.

2.4 Port reset while samples stream
-----------------------------------

``+test=port_reset`` plays ``loop_settings`` with its register values
written after the main reset, so that every register that ``reg_rst_n``
must leave alone holds a value other than its reset value. ``SCRATCH`` is
written with a known value. At sixteen points spread over the stream a
request is raised and ``reg_rst_n`` is asserted 0.3 to 9.9 ``reg_clk``
cycles later, and held for 3 to 8 whole cycles. A requester that sees
``reg_ack`` first lowers ``reg_req`` as usual, and ``reg_req`` falls with
the reset in every case. The cut access is a write of the complement of
``SCRATCH``, a read of ``SCRATCH`` or a counter read. ``reg_rst_n`` is
released at 0 to 0.49 of a ``reg_clk`` period after a falling edge, and the
next request rises with it, so the port samples it at the first rising edge
after the release. The checks, from ``doc/interface.rst`` section 6.2, are
listed below.

========================================  =================================================
Case                                      Outcome checked
========================================  =================================================
During the reset                          ``reg_ack`` low (``interface_monitor``)
Cut access                                never acknowledged: ``reg_ack`` never rises
                                          while ``reg_req`` is low, and the first access
                                          after the release takes 6 to 8 cycles
Cut write                                 ``SCRATCH`` reads its old value or the
                                          complement, never a mix, and the complement
                                          alone when ``reg_ack`` came before the reset
First access after the release            acknowledged in 6 to 8 cycles and performed (a
                                          write is read back)
Registers                                 ``LOOP_GAIN``, ``TRELLIS_C0`` and ``TRELLIS_C1``
                                          keep the case's values, ``SCRATCH`` its value,
                                          and the counters never fall nor pass their
                                          final values
Main domain                               bytes and estimates bit-exact to the end, and
                                          the counters at the case's values
========================================  =================================================

The run passes on the RTL. Of the eight writes cut, the six cut before
their acknowledge took effect in four cases and not in the two cut within
one cycle of the request, the two cut after it took effect, and every first
access after a release took 8 cycles.

2.5 Reset checks on faulty copies
---------------------------------

Every check of the two reset runs, and the handshake bounds of section 3,
was seen to fail on a copy of the RTL with one fault, built and run outside
the repository with all twelve runs. The faults and the runs that failed are
listed below.

========================================  =================================================
Fault                                     Runs that fail, and the first error of the new run
========================================  =================================================
``SCRATCH`` not reset by ``rst_n``        ``main_reset`` (``SCRATCH`` holds a written value
                                          after a reset), ``resets``
``TRELLIS_C0``, ``TRELLIS_C1`` not        ``main_reset`` (zero bytes after the first reset)
reset                                     and every run that relies on the reset values
``clk`` side not waiting for the end of   ``main_reset`` (``reg_ack`` while ``rst_n`` is
``rst_n``                                 low for a request sampled in reset), ``resets``
Fill count not cleared by ``rst_n``       ``main_reset`` (first estimate after a reset),
                                          ``resets``, three ``marks`` runs
Main reset released one edge later        ``main_reset`` (``STATUS`` shows no sequence
                                          after a release) and every other run that
                                          presents its first sample at the third edge
Register file also reset by               ``port_reset`` (``LOOP_GAIN`` at its reset
``reg_rst_n``                             value, ``SCRATCH`` zero), ``resets``
Port reset released one edge later        ``port_reset`` (first access after a release
                                          takes 9 cycles)
``reg_ack`` not reset by ``reg_rst_n``    ``port_reset`` and ``resets`` (``reg_ack`` high
                                          while ``reg_rst_n`` is low)
Acknowledge synchronizer of three flops   every run (``reg_ack`` falls 6 cycles after
                                          ``reg_req``)
``clk`` side not cleared by               ``resets`` only
``reg_rst_n``
Request synchronizer of three flops on    ``main_reset`` (``reg_ack`` 13 cycles after a
the ``clk`` side                          request sampled 18.0 ns before ``rst_n`` fell),
                                          ``port_reset`` (first access after a release
                                          takes 9 cycles)
Acknowledge withheld while the main       ``main_reset`` (``SCRATCH`` reads zero after a
domain is in reset                        write sampled 16.0 ns before ``rst_n`` fell)
========================================  =================================================

With ``rst_n`` high the ``clk`` side finishes a cut handshake on its own,
because the request it sees falls with the port reset, so only the request
that waits for the end of a main reset in ``+test=resets`` shows the last
fault. The acknowledge bound on the access that ``rst_n`` cuts in
``+test=resets`` was seen to fail on the RTL with that cut moved into the
window of section 2.3.1, in a copy of the testbench.

The last two faults test the window of section 2.3.1 from outside. With a
third flop the request sampled 18.0 ns before ``rst_n`` falls is held over
the reset. With the acknowledge withheld, the write sampled 16.0 ns before
is performed before the reset but acknowledged after it, as if it had been
held, so the read that follows finds ``SCRATCH`` cleared. The same copy
also acknowledges the accesses sampled 24 and 34 ns before after 42 and 9
cycles.

2.6 Noise, delay and register settings
--------------------------------------

The cases near 20 dB Eb/N0 decide every bit with a wide margin, so a change
of a few LSB in the interpolated samples or a delay step of 1/256 sample
never changes a byte. ``low_snr`` is therefore played at 1.8 dB (noise
sigma 0.4 per component), where 5.1% of the bits (154 and 175 in its two
blocks) are in error against the transmitted ones and the output is still
bit-exact to the model. There the trellis decisions depend on the loop's
remainders and on every bit of the interpolator, which the mutants of
section 7 showed on release 1.1.

``drift_fast`` ramps both delays between -6 and +5 samples in every frame
(about 0.43/256 sample per sample), with an extra 0.15 sample per frame on
antenna 1 and noise at 9.6 dB, so the integral path carries the tracking.
Its marks start at sample 260, which places the base of its second block at
address 4 with a delay of -6 samples, so the first tap wraps below address
0. ``wrap_high`` places a block base at address 7,164 with a delay of +5
samples, so the first tap wraps past address 7,167. ``strong_signal``
scales both gains by 3.5. The samples clip, and the interpolated samples,
the projected samples ``w`` of the loop, the rail filters and the
combiner's products and sums all reach their saturation.

``mark_abort`` places an abnormal mark 166 samples after a mark, right
after the first pass over that mark's pilot has started. The pilot is
abandoned, while the buffer still delivers the rest of the pass. The new
sequence's first estimate must be bit-exact, so samples of the abandoned
pass must not reach the lanes.

``loop_settings`` is generated with the register values in ``settings.hex``
and played by ``+test=settings``, at 13.6 dB with delays ramping from -2 to
+2 samples over the case. It is the only case that starts with a loop gain
and trellis coefficients other than the defaults.

``gain_change`` is played by ``+test=block_write`` at 4.1 dB with delays
ramping from -2 to +2 samples and an extra 0.1 sample per frame on antenna
1, which gives 55 and 63 bit errors (1.7% and 2.0%) in its two blocks. Once
20 bytes of the first block have been received, ``LOOP_GAIN`` is written
with ``KP`` = 11 and ``KI`` = 3, ``TRELLIS_C0`` with 0x7000 and
``TRELLIS_C1`` with 0x1000, and the three are read back. The writes must
end before the block's last byte, or the run fails. The first block's bytes
come from the model with the reset values and the second block's with the
new ones, so both halves of the rule of ``doc/interface.rst`` section 7 are
checked bit for bit. The writes start at about sample 413 of the first
block. When the model takes the new ``KI`` from sample 420 of that block
on, 4 of its bytes change, the first at byte 287. The new ``KP`` changes 6
bytes from byte 36, and the new values change 26 bytes of the second block.

2.7 Gain phase, gain ratio and delay difference
-----------------------------------------------

The detector must decide at every gain phase between the antennas. Five
cases at the moderate noise of the others (sigma 0.05, about 20 dB) set the
channel of antenna 1 against antenna 0 as listed below. Each is played
bit-exact with its two blocks, and the bit errors are the model's against
the transmitted bits.

=================  =====  ===========  ===========  ==========
Case               Phase  Magnitudes   Delay of     Bit errors
                                       antenna 1
=================  =====  ===========  ===========  ==========
``phase_90``       90°    drawn        drawn        0, 0
``phase_135``      135°   drawn        drawn        0, 0
``ratio_2_1``      45°    0.44, 0.22   drawn        0, 0
``antenna_alone``  drawn  0, 0.45      drawn        0, 0
``skew_90``        90°    drawn        +1 sample    20, 24
=================  =====  ===========  ===========  ==========

A drawn phase lies within 20 degrees, drawn magnitudes between 0.30 and
0.40, and a drawn delay of antenna 1 within half a sample of antenna 0's.
``phase_90`` and ``skew_90`` also tell the new function from the old one,
because the model of release 1.1 decides 689 and 848 bits of their bytes
differently. On the other three it gives the same bytes. In
``antenna_alone`` the estimated gain of antenna 0 is below 0.004 and its
delay lies at the edge of the search (-8 samples), so path 0 and the cross
term ``X`` carry almost nothing.

3 Port Rules
============

The rules below are checked in every run by ``interface_monitor``. The main
domain rules apply from the first edge at which ``rst_n`` is low, so that a
gate-level run from a random start is not judged before reset.

=================================================  ==========================================
Rule                                               Check
=================================================  ==========================================
``out_valid``, ``est_valid`` low in reset          at every edge after one with ``rst_n`` low
No unknown control output after reset              ``out_valid``, ``est_valid``, ``reg_ack``
Bytes of one block at least 48 cycles apart        every byte but the first of each 400
``est_valid`` for exactly two cycles               every pulse not cut by ``rst_n``
``reg_ack`` low in port reset                      at every edge after one with
                                                   ``reg_rst_n`` low
``reg_ack`` rises only with ``reg_req`` high       every rising ``reg_ack``
``reg_ack`` falls only after ``reg_req``           every falling ``reg_ack``
Acknowledge 6 to 8 ``reg_clk`` cycles              every access outside a reset
``reg_ack`` falls within 5 ``reg_clk`` cycles      every access outside a reset
=================================================  ==========================================

The acknowledge time is counted as for a requester that raises ``reg_req``
just after a rising edge of ``reg_clk``, from that edge to the edge that
raises ``reg_ack``, and the release time in the same way from the fall of
``reg_req``. The last two rules are checked by the testbench's access task
rather than by ``interface_monitor``.

4 Figures
=========

The workload run prints the figures below.

=================================  ===================================================================
Figure                             Definition
=================================  ===================================================================
``sample_rate_msps``               accepted samples less one over the time from the first accepted
                                   sample to the last, in Msample/s
``dropped_samples``                ``OVERRUN_COUNT`` at the end plus expected bytes not received
                                   bit-exact
``estimate_latency_cycles``        largest number of ``clk`` cycles from the edge that takes a
                                   pilot's sample at frame position 255 to the edge that raises
                                   ``est_valid`` for that pilot
=================================  ===================================================================

Accepted samples are those presented less those counted in
``OVERRUN_COUNT``. The bench presents samples only three cycles or more
apart, so any sample that the block drops or loses shows as a counter or as
a missing or wrong byte.

5 Four-State Simulation
=======================

Verilator has two states, so unknowns after reset are checked in Icarus
(``iverilog -g2012``) by ``tests/fourstate``. ``fourstate_tb.sv`` builds
the RTL of ``design.json`` with the kit's SRAM model (``-DFUNCTIONAL``) and
the kit's cell models for the clock gate. Both resets are asserted together
from time zero for five ``reg_clk`` cycles while both clocks run. The
first 2,000 samples of ``mark_after_reset`` follow from the third edge
after ``rst_n`` rises, one every three cycles, so a mark comes 5 samples
after the reset while the SRAMs still hold unknowns. Register accesses
start in the first ``reg_clk`` cycle after the resets. The checks are listed
below.

=========================================  ==============================================
Check                                      Rule
=========================================  ==============================================
Control outputs known                      ``out_valid``, ``est_valid`` and ``scan_out``
                                           at every falling ``clk`` edge, ``reg_ack`` at
                                           every falling ``reg_clk`` edge, from the
                                           first rising edge with the reset low
Data known with its valid                  ``out_byte`` and ``est_data`` whenever their
                                           valid is high
One estimate published                     exactly two cycles of ``est_valid``
Register accesses                          every access acknowledged, ``ID`` and
                                           ``SCRATCH`` read back, counters and
                                           ``STATUS`` known
=========================================  ==============================================

``tests/fourstate/run.sh`` prints a ``FAIL`` line for every failed check,
with the first unknown values, and ends with the number of checks passed
and failed. It fails when a tool, an environment variable, a kit model or
an RTL file is missing, when the build fails, when the simulation does not
reach its end, or when fewer than four checks report. ``make fourstate``
runs it on ``rtl/`` and takes about 6 s. ``make fourstate-fails`` copies
the RTL under ``build/``, applies ``tests/fourstate/missing_reset.patch``,
which removes the reset of the trellis detector's count of final bytes,
and passes only when the check then fails on an unknown control output.
The results are listed below.

============================  =============================================
Target                        Result
============================  =============================================
``fourstate``                 4 passed, 0 failed
``fourstate-fails``           3 passed, 1 failed: ``out_valid`` unknown at
                              6,199 edges from 138.88 ns, as intended
============================  =============================================

6 Coverage
==========

On the 1.2 RTL (2dac963) coverage is 99.24% of lines and 97.67% of
branches (section 7). The trellis's cap of the candidate sums is still
never reached: with the linear metrics a sum stays at or below 262,136.
The figures below are those of the 1.1 RTL.

``signoff run --only coverage`` over the runs of section 2 gives 99.3% of
lines (1,858 of 1,872) and 97.8% of branches (745 of 762), against 90% for
each, on the RTL of commit fead2bf, with or without ``block_write``. It takes
about 45 s and runs in CI (``make ci``) beside the mutants. With the reset
runs of sections 2.3 and 2.4 added, the check stopped at the failing
``main_reset`` run and gave no figure until the correction of section
2.3.1. It now gives the same 99.3% of lines (1,858 of 1,872) and 97.8% of
branches (745 of 762), in 219 s. The points not reached are listed below
with the reason.

========================================  ================================================
Point                                     Reason
========================================  ================================================
``delay_interpolator`` saturation of v    never reached: ``|c2*mu + 256*c1|`` is at most
                                          98,304 x 512, so v stays within 18 bits
``trellis_detector`` cap of the           never reached: every state follows the best
candidate sums                            one within two bits, so the reduced metrics
                                          stay below 2 x 65,535 and a sum below 196,605
``estimate_solver`` default of the        never reached: the fraction state uses 7 of
fraction state                            the 8 codes
``trellis_detector`` metric clock         only with ``test_mode`` high, where the clock
without an update                         gate is transparent
``reset_synchronizer`` test bypass        only with ``test_mode`` high, which the scan
                                          shift simulation covers
Gain estimate saturation, 8-bit gain      only with a gain component of at least
saturation, ramp saturation in            0.996, which clipped samples do not give
``gain_interpolator``                     (``strong_signal`` reaches 0.76)
Integrator saturation in the loop         only with a loop gain at which the delay
                                          steps exceed one sample per strobe, which the
                                          loop does not support
``sample_buffer`` urgent service in the   not reached by the cases, in which the urgent
other path's own slot                     service comes in estimator slots
========================================  ================================================

7 Mutants
=========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. The draw depends on the RTL, so it moves as the RTL changes.
The results are listed below.

=====================================================  ===============  ===============
Bench and RTL                                          All (26 needed)  Control (14)
=====================================================  ===============  ===============
Runs before ``low_snr``                                21 of 30         16 of 20
``low_snr``, ``drift_fast`` and the port reset cut     26 of 30         17 of 20
Same bench, estimator reworked                         24 of 30         16 of 20
Runs of section 2, loop and combiner reworked          26 of 30         16 of 20
Operand registers and lane copies (fead2bf)            28 of 30         15 of 20
``block_write`` added, same RTL                        28 of 30         16 of 20
Reset runs added, ``marks`` runs merged, same RTL      28 of 30         16 of 20
Clock gating throughout, solver operands (33e45d8)     26 of 30         17 of 20
Detector 1.2 (769b4f9), two cases not yet added        23 of 30         17 of 20
Detector 1.2 with both cases (2dac963)                 27 of 30         17 of 20
Filter sum over two stages (83982b2)                   26 of 30         17 of 20
Chain drain (04651ba), main bench alone                25 of 30         17 of 20
Same RTL with the timing bench (d28bfdb)               26 of 30         17 of 20
=====================================================  ===============  ===============

``low_snr`` catches the mutants of the loop's error path, its remainders
and the interpolator's coefficients. The cut of a waiting request by
``reg_rst_n`` (section 2.2) catches a ``clk`` side that the port reset does
not clear, and ``mark_abort`` catches lanes that take samples outside a
pass. ``block_write`` catches ``start`` stuck at 1 in the load of ``ki`` in
``delay_tracking_loop``, with which the loop takes a new ``LOOP_GAIN``
within a block instead of from the next block on. On release 1.1 its
first wrong byte was byte 39 of the first block of ``gain_change``, as the
model of that release predicted.

The draw on the RTL of commit fead2bf is the same with and without
``block_write``, and its six survivors (two over all modules, four in
control logic) are described in section 7.1. ``signoff run --only
bench,mutants`` takes 4 to 5 minutes, of which the bench takes 30 s.

The draw on the RTL of 33e45d8 keeps five of those survivors (3, 10, 92,
93 and 105) and adds two lost resets over all modules (19 and 29), which
meets the bar of 26 exactly. Their reasons are in section 7.1. The mutant
check of ``make ci`` on that RTL took 341 s.

The first sign-off run with ``main_reset`` and ``port_reset`` added and
the ``marks`` runs merged, on the same RTL, took no count, because the
mutant check needs every run to pass without a mutant and ``main_reset``
then failed on the RTL (section 2.3.1). With the corrected check the same
six mutants survive, and the mutant check took 692 s.

For detector 1.2 the draw was repeated on the RTL of release 1.1 in a
separate checkout. It caught 26 of 30 and 17 of 20 in 406 s, with the same
seven survivors as the release's sign-off run. Survivor 92 lies in the
trellis detector, which 1.2 rewrites. The other six were traced again from
the mutated register to every output. None of them can change an output
under any input sequence, so no test at the ports can catch them, and no
test was added for them. Section 7.1 gives the reasons.

The draw on the 1.2 RTL first caught 23 of 30. Three of its survivors
were new. Bit 3 of the loop's common integrator stuck at 0 (20) and bit 1
of the gain ramp's difference stuck at 1 (21) move a delay or a gain by a
fraction of an LSB, which changes no byte at the noise of the other cases.
``noise_floor`` (about -3 dB of Eb/N0) decides enough bits near zero that
both change bytes. Bit 16 of the trellis's surviving metric stuck at 0
(24) matters only when a metric passes 2\ :sup:`16`, which
``metric_range`` (``TRELLIS_C0`` and ``TRELLIS_C1`` at 0x7FFF, large gains)
reaches. Each was first played alone with the draw's mutant bench. On
2dac963 the draw catches 27 of 30 (one more proved equivalent) and 17 of 20
in 538 s, and its survivors are 10, 19, 31, 92, 100 and 106 (the 1.1
survivors renumbered, and ``written_position`` inverted in the estimator's
start, 106). From the RTL and section 5.3 of the specification, 106 starts
a pass early, and its reads then wait for their samples; this was not
simulated. Coverage on the
same commit is 99.24% of lines (1,967 of 1,982) and 97.67% of branches
(798 of 817). On 83982b2 (the filter's sum split over two stages) the draw
catches 26 of 30 and 17 of 20: survivor 3, proved equivalent on 2dac963,
stayed undecided. Coverage there is 99.25% of lines (1,997 of 2,012) and
97.70% of branches (807 of 826).

7.1 Surviving mutants
---------------------

The loop copies ``KP`` and ``KI`` from ``LOOP_GAIN`` into the registers of
each mode only in its start state, at the first strobe of a block, while the
register file takes a write at once. That copy is what makes a write take
effect at the next block. Each survivor of the latest draw was applied by
hand to a copy of the RTL and played with all twelve runs, and so were the
four forms of that copy which take the register in every cycle. For the
survivors only ``+test=main_reset`` failed, with the same three errors as the
RTL gave before the correction of section 2.3.1, so no run catches them, for
the reasons given below.
The number in brackets is the mutant's number in the sign-off output.
Survivors 19 and 29 of the draw on 33e45d8 were not applied by hand, and
their reasons below come from reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Caught by, or the reason no port shows it
   * - ``delay_tracking_loop``, ``start`` stuck at 1 in the load of ``kp``
       or ``ki``, common or differential mode (90 and earlier draws)
     - ``+test=block_write +case=gain_change``. The four hand copies fail
       with their first wrong byte at byte 34 (common ``KP``) or byte 39 (the
       other three) of the first block.
   * - ``sample_buffer``, ``read_data`` never reset (19, RTL 33e45d8)
     - The register loads only through its gate, in the cycle after a tagged
       read, and the estimator queue and the path rings take it only in the
       cycle after such a load. A value held over a reset is overwritten
       before any of them reads it.
   * - ``correlator_lane``, ``low`` never reset (29, RTL 33e45d8)
     - Every estimate starts with a clear, which shifts zeros through the
       whole chain of accumulators before the first pass adds to them, so a
       value held over a reset never reaches a sum.
   * - ``estimate_solver``, ``numerator_negative`` never reset (3)
     - It is cleared in the denominator state, which every solve passes
       before the delay is formed, and the fraction state machine is itself
       reset, so a value left from before a reset is never used. One earlier
       proof found it equivalent, and later ones ran out of time.
   * - ``delay_interpolator`` of path 0, ``phase2`` stuck at 1 in the enable
       of ``product_gate`` (10)
     - The coefficient registers then also load in every cycle outside the
       two phases. The phase-1 select is low there, so they load the Q
       coefficients of taps that change only at a strobe, and at a strobe
       the taps and these registers load together. ``sample_input`` takes a
       valid only two or more cycles after the last one it took, so strobes
       are at least three cycles apart and no strobe falls in a phase.
       Every extra load writes the value already held, so the fault only
       costs power.
   * - ``trellis_detector``, ``sample_odd`` never reset (92)
     - ``block_start`` clears it. No combined sample comes between a reset
       and the next block start, because the valid chain from the loop
       through the interpolators to the combiner starts only in the loop's
       fill state after a block start.
   * - ``frame_sequencer``, ``sequence_stop`` stuck at 0 in the clear of
       ``estimating`` (93)
     - The mutant differs only when ``estimating`` is high at a stop. A
       stop comes 6,655 strobes, at least 19,965 cycles, after a placed
       mark is taken, and no estimate starts in between. The placed mark's
       estimate starts when it is taken, its pilot's last sample comes 246
       samples later, and the estimate ends within 1,200 cycles of that
       sample, so ``estimating`` is already low at every stop.
   * - ``estimate_solver``, ``solving`` held at 1 after the solve (105)
     - ``solving`` stays high until the next clear, so ``done`` stays high
       after a solve for as long as the solver's clock runs. That clock
       stops one cycle after the estimator leaves its solve state, and
       ``pilot_estimator`` passes ``done`` on only in that state. The solve
       state is reached only after a start, whose clear lowers ``solving``,
       ``done`` and both finished flags before a new solve can end.
   * - ``sample_input``, ``accept && block_count != 0`` inverted in the
       enable of ``count_gate`` (10, RTL 04651ba)
     - ``stc_detector_timing_tb``, an extra bench of the sign-off
       configuration. The block counter then runs in every cycle without an
       accept, so a block's drain starts about 6,400 cycles after its first
       strobe and the chain runs on its own ticks from there. The bytes
       keep their values, since the block's samples are all in the buffer
       at its start, and at one sample every three cycles the ticks fall
       on the input strobes, so the main bench passes. Below the full rate
       the block's last byte comes before its 6,400th sample: at one sample
       every 4 cycles the timing bench reports ``stream_end_15``'s last
       byte with 12,831 of its 13,840 samples presented. The main bench is
       locked; up to 131d347 it compared values only, and ``signoff run
       --release`` on the build of cd01777 failed on mutants alone, 25 of
       30 (``runs/release_cd01777.txt``). From 06b19f2 the locked main
       bench also times every byte against the block's strobes and catches
       it: 26 of 30 and 16 of 20 by the main bench alone in ``make
       signoff`` at f093f5f and at 2c25242, and ``signoff run --release``
       on each of those builds passed (``runs/release_f093f5f.txt``,
       ``runs/release_2c25242.txt``).
   * - ``pilot_estimator``, the test ``written_position >= START_POSITION``
       inverted in ``position_reached`` (106 of release 1.2, 109 and the
       start test of earlier draws)
     - ``estimate_schedule_tb``, an extra bench of the sign-off
       configuration. The first pass starts at the mark instead of
       position 165, and the buffer holds each read until its sample is
       written, so the sums are unchanged and only ``est_valid`` moves, 2 to
       4 cycles earlier at the full rate. The bench plays each first pilot
       at the full rate and with a pause inside the first pass, and the
       full rate must give the later ``est_valid`` (``runs/mutants.rst``).
   * - ``delay_tracking_loop``, bit 0 of ``w2_scaled`` stuck at 1 in the
       test ``w2_scaled != 0`` (earlier draw)
     - The test only selects the rounding offset of the error product. When
       ``w2_scaled`` is zero the product is zero, and both offsets (127 and
       128) round it to zero.
   * - ``delay_tracking_loop``, bit 13 of ``common_step`` inverted in the
       sum of ``delay_step0`` (earlier draw)
     - Only bits 9 to 0 of a delay step reach the fraction and the sample
       count of a path, and bits 23 to 8 of ``delay0`` drive nothing.
   * - ``gain_interpolator`` of the combiner, polarity of the saturation
       (earlier draw)
     - For Alamouti blocks 0 to 799 the accumulator lies between the two
       estimates, so the rounded gain never leaves 16 bits, and the combiner
       does not advance past block 799.
   * - ``trellis_detector``, ``expected_issue`` never reset (earlier draw)
     - It is a shift register of ``first_of_block``, which is low during a
       reset of the specified width, so it is empty after four cycles. A
       stale bit would only write an expected value that is written again
       before it is used.
   * - ``alamouti_combiner``, ``emit_parity`` toggled at every sample
       (earlier draw)
     - Not fully analysed. It feeds the trellis the amplitude of the
       previous Alamouti block in odd blocks. A trial case at 1.8 dB with a
       10 dB fade across each frame did not catch it and was not kept.

8 Layout Checks
===============

Five checks of the project's own judge the layout where sign-off does not.
Each must fail on a deliberate bad input, and each fails on a missing tool,
file or parasitic annotation.

==============================  ==========================================  ===========================================
Target                          Check                                       Bad input that must fail
==============================  ==========================================  ===========================================
``scan-flush``                  traces each chain in the database from      an inverter on one scan input of chain 3
                                ``scan_in`` to ``scan_out``, then shifts    (``tests/cases/scan_broken_chain.tcl``)
                                0011 through it in Icarus with
                                ``scan_en`` and ``test_mode`` high
``check-clock``                 insertion delay at most 2.7 ns and skew     four buffers ahead of bank 3's SRAM clock
                                within 0.6 ns, SRAM clock pins included,    pin (``tests/cases/clock_late_sram.tcl``)
                                and each SRAM clock pin no later than its
                                bank's capture registers, one corner a
                                session, on sign-off's SPEF
``check-tree``                  every clock buffer and gate reaches a       a ``buf_16`` on the clock root net with
                                register or SRAM clock pin; the tree's      no load
                                levels, gates and cells are reported        (``tests/cases/clock_dead_buffer.tcl``)
``check-outline``               die exactly 1.6:1, core 10 um inside it     a die trimmed by 12 um
                                on the row and site grid, starting          (``tests/cases/outline_wrong_aspect.tcl``)
                                utilization at 53% or just below
``pin-access``                  a chip-level run routes every signal pin    the abstract with an obstruction that
                                of the abstract to a port at the die's      reaches 1 um past ``est_data[0]``
                                edge with no DRC or pin access error        (``scripts/pin_access_block.py``)
==============================  ==========================================  ===========================================

The scan flush gives the kit's flop models a Q delay of 0.1 ns in a copy,
since without it Icarus loses bits behind the clock tree. It runs with no
delays from the layout, so it shows the chains' connections and order, not
their shift timing. The results on the routed database are in
``runs/route.rst``.

9 Limits
========

Two outcomes stated in ``doc/interface.rst`` section 7 cannot be checked
exactly from the ports:

- A counter event and a clearing write in the same cycle. A register write
  takes effect in a ``clk`` cycle that depends on the handshake's
  synchronizers, which the interface does not state, so the bench cannot
  place a write in the cycle of an event. It checks that the count after a
  clear lies between the events after the access and those after its
  request.
- A read of a counter in the cycle of an event, for the same reason. Reads
  during traffic are checked to never fall.

For the same reason, a register write cannot be placed at the first strobe
of a block. ``block_write`` writes ``LOOP_GAIN`` and both coefficients well
inside the first block, about 413 samples after its start, and checks the
block in progress and the next one.

10 Clock Gate Hold
==================

Each group behind a clock gate must be noticed by the testbench when its
gate stays closed while the group must load. ``tests/gating/gate_list.py``
lists every ``clock_gate`` instance of the elaborated RTL and writes a
module, bound into the bench, that forces the chosen gate's ``enable`` to 0
from the fourth ``clk`` edge after ``rst_n`` rises to the end of the run.
``make gate-hold`` runs the bench's twelve runs without a hold first, then
holds each gate in turn and tries the runs in order, workload first. A gate
is caught when a run fails, and missed only if all runs pass while its gated
clock had no edge. The target fails on any miss. ``make gate-hold-fails``
forces the first gate's ``test_enable`` to 0, its level in functional runs,
and passes only when that hold is reported as missed.

On the RTL of 04651ba all 153 gates are caught (report in
``runs/gate_hold.txt``, 830 s with four jobs, bench of 04651ba): 130 by
the workload run, 10 by the third ``marks`` run, 7 by
``+test=port_reset``, 4 by the second ``marks`` run and one each by the
first ``marks`` run and ``+test=overrun``. The block counter's gate in
``sample_input`` is caught only by the second ``marks`` run, whose
``stream_end`` cases end at a block's 6,400th strobe and 15 samples after
it.

On the 1.3 RTL (power changes after e10ab16) all 152 gates were caught
(1,518 s with two jobs): 130 by the
workload run, 10 by the third ``marks`` run, 7 by ``+test=port_reset``, 3
by the second ``marks`` run and one each by the first ``marks`` run and
``+test=overrun``. The new estimator control gate and the trellis's head
and tail gates are caught by the workload run, the loop's product gate
``error_gate`` by the third ``marks`` run.

On the 1.2 RTL of e10ab16 all 149 gates were caught (1,013 s with three
jobs): 127 by the workload run,
10 by the third ``marks`` run, 7 by ``+test=port_reset``, 3 by the second
``marks`` run and one each by the first ``marks`` run and
``+test=overrun``. The trellis's branch gate of 83982b2 became the gate of
its candidate sums, so the count is unchanged. On 2dac963, before the
filter's sum was split, 148 of 148 were caught. The combiner's odd-pair stores are gone, and the
trellis's branch metrics, minimum and walk registers and the loop's gain
shifts now load through gates, each of them caught.

The results on the RTL of 33e45d8 are listed below.

===================  ==========================================================
Target               Result
===================  ==========================================================
``gate-hold``        132 of 140 caught (121 by the workload run, 11 by
                     ``+test=port_reset``), 8 missed; the control runs pass
``gate-hold-fails``  0 of 1 caught, the gate listed as missed, as intended
===================  ==========================================================

Every gate added in 33e45d8 is caught by the workload run. The eight
misses are listed here as failing results of the test. They are the
combiner's stores of the odd pairs (``first_store[1]`` and
``first_store[3]``, both paths) and its odd result slots
(``result_store[1]``, ``[3]``, ``[5]`` and ``[7]``). These registers hold the
odd combined samples, which the trellis detector discards, so no output
depends on them, and no test at the ports can catch them. They load in
2.5% of the workload's cycles and are logic without a function that the
RTL still carries, listed among the open items.

``make gate-share`` measures, in the workload run, the share of cycles in
which each gate is open and in which each free-running group loads
(``runs/gate_share.txt``), and fails when a listed signal is missing from
the elaborated design. ``make gate-share-fails`` adds a register name that
does not exist and passes only if the measurement fails naming it.

11 Unit Benches
===============

The combiner, the trellis detector and the tracking loop also have benches
of their own in ``tests/unit``, which drive a single unit's ports and compare
its outputs bit for bit with the reference model. The generators
(``detector_vectors.py`` and ``loop_golden.py``) take every expected value
from the model's functions or from the trace of ``detect_block``, and the
benches are built with Verilator. ``make -C tests/unit/detector`` runs the
detector benches, their lint and their failure check, and
``tests/unit/loop/run_loop_tests.py`` runs the loop. The benches are listed
below.

================================  ==============================  ========================================
Bench                             Drives                          Compares
================================  ==============================  ========================================
``alamouti_combiner_tb.sv``       path samples and strobes, the   every observation and its cross term,
                                  gain ramp as the loop drives    observations per block and their spacing
                                  it
``trellis_detector_tb.sv``        observations, cross terms,      every byte, the byte spacing,
                                  ``C0`` and ``C1``               ``block_done``
``detector_chain_tb.sv``          combiner and trellis together   every byte
``loop_testbench.sv``             loop, both interpolators and a  every interpolated sample and the gains
                                  model of the buffer's path      passed to the combiner
                                  ports
``gain_testbench.sv``             gain ramp alone, irregular      the gains of 801 Alamouti blocks
                                  advances
================================  ==============================  ========================================

11.1 Combiner and rail filters
------------------------------

The filters are inside the combiner, so they are checked at the
observations. The first four blocks of each case use the gain 1 or j on
one antenna and zero on the other, so that every observation carries one
component of one path's filter output. Their samples hold runs of
full-scale values, which saturate the filter, and full-scale or small
samples at both ends of the block, where the filter reads zeros. Idle
strobes and the strobes after a block carry random samples, and two of the
four blocks follow a block cut short by their ``block_start``, which must
clear the filter's history. The observations of a cut block are not
checked. The other blocks have random gains and samples, and one of them
takes the cross term from positive to negative saturation. Strobes are 3
cycles apart, or 3 to 9 cycles in the paused case, and ``path_valid`` stays
high from a block's first sample to its last, as the loop drives it.

11.2 Trellis detector
---------------------

The trellis bench plays synthetic blocks whose observations carry the chain
coupling of section 4.7. They cover both signs of ``X`` and ``C1``,
saturated ``w`` and ``k`` (``C0`` = ``C1`` = -32,768 with full-scale inputs),
``C0`` = 0 and all-zero observations, in which most candidates tie, and
small values that tie on the survivor paths. The observation is held only
in its own cycle and the next, and the cross term for four cycles, as the
port allows. The generator also steps through the trellis itself and checks
that it gives the model's bytes.

The cap on the candidate sums cannot be reached. With the metrics reduced
by their minimum after every bit, a metric never exceeds three branch
values (196,602) and a candidate sum four (262,136), far below
2\ :sup:`20` - 1. The largest sum in the cases is 196,602, so no test at the
ports can show the cap.

11.3 Chain
----------

The chain bench feeds the combiner's cases to the combiner and trellis
together, with the block start waiting for ``block_done`` as the sequencer
does. Its third case holds three blocks of the whole model on received
streams, at gain phases of 90 and 270 degrees with noise (sigma 0.2), and
at 90 degrees with ``C1`` negated. The generator checks that the model's
bytes of each block change when ``C1`` is zero (74, 56 and 230 bytes), so
the chain coupling decides bits in each of them.

11.4 Tracking loop
------------------

The loop bench runs the loop and both interpolators on a circular buffer
model. The expected samples and gains come from ``detect_block`` on the
same buffer. Beside random and offset-QPSK samples, the cases take the
differential preset to its extremes (delay changes of -16,384, +16,383 and
+-8,448) and to rounding ties of either sign (+-8,416), and two cases are
blocks of the whole model at 90 degrees, where each path's own error
vanishes. The generator checks that the Alamouti error changes the
interpolated samples of those blocks.

11.5 Results and failure checks
-------------------------------

On the RTL of 8b4e12e every bench passes, with the counts below.

==============================  ==================================================
Bench and case                  Result
==============================  ==================================================
combiner, plain and paused      22,400 observations of 7 blocks each, 0 errors
combiner, streams               9,600 observations of 3 blocks, 0 errors
trellis, each case              2,800 bytes of 7 blocks, 0 errors
chain, plain and paused         2,800 bytes of 7 blocks each, 0 errors
chain, streams                  1,200 bytes of 3 blocks, 0 errors
loop                            10 passed, 0 failed
==============================  ==================================================

Each check was seen to fail. ``make fails`` changes one expected value of
each detector bench, and ``run_loop_tests.py --wrong`` one expected sample
or gain of every loop case, and each bench must then fail. A cross term
changed alone in the combiner's expected values also fails. Faults were also
put into scratch copies of the RTL, with the results below. The cap is the
only one that no bench catches, for the reason of section 11.2.

================================================  ====================================
Fault in a copy of the RTL                        Failing benches
================================================  ====================================
filter history not cleared by ``block_start``     combiner
filter takes idle samples instead of zeros        combiner, chain
filter without saturation                         combiner, chain
outer tap -2 in place of -1 on one side           combiner, chain
filter rounding without the tie correction        combiner
product rounding without saturation               combiner, chain
tie to the candidate with ``bp`` = 1              trellis, chain
``k`` not negated on chain B                      trellis, chain
coupling condition inverted                       trellis, chain
metric order kept when chain B moves              trellis, chain
decisions stored in the wrong state order         trellis, chain
best state on a tie with 3 not 0                  trellis
``w`` and ``k`` without saturation                trellis
candidate sums not capped                         none
last four bytes 31 cycles apart                   trellis, chain
``block_done`` after the last byte but one        trellis, chain
Alamouti error left out                           every loop case
sign of one term of ``eQ`` inverted               every loop case
one term of ``uI2`` left out                      every loop case
differential preset left at zero                  every loop case
preset rounding of negative ties as positive      ``delay_change_limits``
================================================  ====================================
