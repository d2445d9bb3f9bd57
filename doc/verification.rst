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

==================================================================  ==================================================  ========
Run                                                                 Checks                                              Finding
==================================================================  ==================================================  ========
``+test=workload``                                                  workload case at the full rate, bit-exact, the      R1, R8,
                                                                    counters, and the three figures of section 4.       R10, R14
                                                                    Its activity gives the power figure.
``+test=pauses +seed=1``                                            workload case with random pauses, a pause of        R7
                                                                    1,500 to 3,000 cycles at frame positions 200 (in
                                                                    the first pass) and 256 (right after the pilot),
                                                                    and frequent pauses from position 160 to 600
``+test=overrun +seed=2 +case=mark_odd``                            a valid one or two cycles after a quarter of the    R2
                                                                    samples each, with a mark and random data, which
                                                                    must be dropped and counted in ``OVERRUN_COUNT``
``+test=registers``                                                 register reset values, every ``SCRATCH`` bit,       R5
                                                                    field masks, read-only and unmapped addresses,
                                                                    ``STATUS`` during a pilot and a block, coefficient
                                                                    writes during a block, counter clears, a clear
                                                                    among events and saturation at 0xFFFF
``+test=resets``                                                    ``rst_n`` alone in traffic and during accesses,     R4, R5,
                                                                    a request during ``rst_n``, ``reg_rst_n`` cutting   S3
                                                                    that request, ``reg_rst_n`` alone during accesses
                                                                    in traffic, and an access in the first cycle
                                                                    after each reset
``+test=marks +case=mark_late,mark_early,mark_extra,mark_abort``    late, early and extra marks, and an abnormal mark   R3, S4
                                                                    166 samples after a mark, in the first pass
``+test=marks +case=mark_missing,frame_6655_6657``                  a missing mark, then a second one, and frames of    R2, R3
                                                                    6,655 and 6,657 samples
``+test=marks +case=drift,mark_after_reset,wrap_high``              delays drifting 3 samples per frame, then a first   R6, R7
                                                                    mark 5 samples after a reset, with the buffer
                                                                    still holding the previous case, then a block
                                                                    whose first tap passes the buffer's last address
``+test=marks +case=bounds_normal,bounds_short,bounds_expiry``      intervals of 6,648 and 6,664 samples (normal),      R3
                                                                    6,647 and 6,665 samples (abnormal)
``+test=marks +case=low_snr,drift_fast,strong_signal``              13% bit errors (Eb/N0 1.8 dB), delays ramping       R7
                                                                    11 samples per frame with a block whose first tap
                                                                    lies before address 0, and gains that clip the
                                                                    samples and saturate the amplitude ``A``
``+test=settings +case=loop_settings``                              ``LOOP_GAIN`` with ``KP`` = 12 and ``KI`` = 3,      none
                                                                    ``TRELLIS_C0`` = 0x7000 and ``TRELLIS_C1`` =
                                                                    0x2000, whose sums saturate the expected values
``+test=block_write +case=gain_change``                             ``LOOP_GAIN``, ``TRELLIS_C0`` and ``TRELLIS_C1``    none
                                                                    written 20 bytes into the first block, which
                                                                    keeps the reset values, while the second block
                                                                    uses the new ones
==================================================================  ==================================================  ========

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
prefix of the expected ones. The access must be acknowledged, and
``SCRATCH`` must read zero or the written value afterwards. Valids with a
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

2.3 Noise, delay and register settings
--------------------------------------

The cases near 20 dB Eb/N0 decide every bit with a wide margin, so a change
of a few LSB in the interpolated samples or a delay step of 1/256 sample
never changes a byte. ``low_snr`` is therefore played at 1.8 dB (noise
sigma 0.4 per component), where 13% of the bits are in error against the
transmitted ones and the output is still bit-exact to the model. There the
trellis decisions depend on the loop's remainders and on every bit of the
interpolator, which the mutants of section 7 showed. At 5 dB (about 7% bit
errors) a remainder left over from the previous block changed no byte in
most trials of the model, so the lower value was chosen.

``drift_fast`` ramps both delays between -6 and +5 samples in every frame
(about 0.43/256 sample per sample), with an extra 0.15 sample per frame on
antenna 1 and noise at 9.6 dB, so the integral path carries the tracking.
Its marks start at sample 260, which places the base of its second block at
address 4 with a delay of -6 samples, so the first tap wraps below address
0. ``wrap_high`` places a block base at address 7,164 with a delay of +5
samples, so the first tap wraps past address 7,167. ``strong_signal``
scales both gains by 3.5. The samples clip, the estimated gains give
``|G0|^2 + |G1|^2`` of about 1.08, so the amplitude ``A`` saturates, and the
projected errors ``w`` reach their saturation.

``mark_abort`` places an abnormal mark 166 samples after a mark, right
after the first pass over that mark's pilot has started. The pilot is
abandoned, while the buffer still delivers the rest of the pass. The new
sequence's first estimate must be bit-exact, so samples of the abandoned
pass must not reach the lanes.

``loop_settings`` is generated with the register values in ``settings.hex``
and played by ``+test=settings``, at 13.6 dB with delays ramping from -2 to
+2 samples over the case. It is the only case that starts with a loop gain
other than the default, and its coefficients saturate two of the four
expected-value bases.

``gain_change`` is played by ``+test=block_write`` at 4.1 dB with delays
ramping from -2 to +2 samples and an extra 0.1 sample per frame on antenna
1, which gives 7.5% and 8.8% bit errors in its two blocks. Once 20 bytes of
the first block have been received, ``LOOP_GAIN`` is written with ``KP`` =
11 and ``KI`` = 3, ``TRELLIS_C0`` with 0x7000 and ``TRELLIS_C1`` with
0x1000, and the three are read back. The writes must end before the block's
last byte, or the run fails. The first block's bytes come from the model
with the reset values and the second block's with the new ones, so both
halves of the rule of ``doc/interface.rst`` section 7 are checked bit for
bit. The writes start at about sample 413 of the first block. When the
model takes the new ``KI`` from sample 420 of that block on, 43 of its
bytes change through the common path and 9 through the differential path.
The new ``KP`` changes 29 and 14 bytes, and the new values change 118 bytes
of the second block.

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
Acknowledge 6 to 12 ``reg_clk`` cycles             every access outside a reset
=================================================  ==========================================

The acknowledge time is counted as for a requester that raises ``reg_req``
just after a rising edge of ``reg_clk``, from that edge to the edge that
raises ``reg_ack``.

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

``signoff run --only coverage`` over the runs of section 2 gives 99.3% of
lines (1,858 of 1,872) and 97.8% of branches (745 of 762), against 90% for
each, on the RTL of commit fead2bf, with or without ``block_write``. It takes
about 45 s and runs in CI (``make ci``) beside the mutants. The points not
reached are listed below with the reason.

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
=====================================================  ===============  ===============

``low_snr`` catches the mutants of the loop's error path, its remainders
and the interpolator's coefficients. The cut of a waiting request by
``reg_rst_n`` (section 2.2) catches a ``clk`` side that the port reset does
not clear, and ``mark_abort`` catches lanes that take samples outside a
pass. ``block_write`` catches ``start`` stuck at 1 in the load of ``ki`` in
``delay_tracking_loop``, with which the loop takes a new ``LOOP_GAIN``
within a block instead of from the next block on. Its first wrong byte is
byte 39 of the first block of ``gain_change``, as the model predicts
(section 2.3).

The draw on the RTL of commit fead2bf is the same with and without
``block_write``, and its six survivors are described in section 7.1.
``signoff run --only bench,mutants`` takes 4 to 5 minutes, of which the
bench takes 30 s.

7.1 Surviving mutants
---------------------

The mutants below survived a draw, and no test at the ports can catch
them, for the reasons given. They stay listed as survivors.

- ``delay_tracking_loop``, bit 0 of ``w2_scaled`` stuck at 1 in the test
  ``w2_scaled != 0``. The test only selects the rounding offset of the error
  product. When ``w2_scaled`` is zero the product is zero, and both offsets
  (127 and 128) round it to zero.
- ``delay_tracking_loop``, bit 13 of ``common_step`` inverted in the sum of
  ``delay_step0``. Only bits 9 to 0 of a delay step reach the fraction and
  the sample count of a path, and bits 23 to 8 of ``delay0`` drive nothing,
  so a change in bit 13 reaches no output.
- ``estimate_solver``, ``numerator_negative`` not reset. It is written at
  every solve start before it is used. One run proved it equivalent, and
  another, on a loaded machine, ran out of time.
- ``gain_interpolator``, polarity of the saturation in the combiner's
  instance. For Alamouti blocks 0 to 799 the accumulator lies between the
  two estimates, so the rounded gain never leaves 16 bits, and the combiner
  does not advance past block 799.
- ``trellis_detector``, ``expected_issue`` not reset. It is a shift register
  of ``first_of_block``, which is low during a reset of the specified width,
  so it is empty after four cycles. A stale bit would only write an expected
  value that is written again before it is used.
- ``trellis_detector``, ``sample_odd`` not reset. Every block starts with
  ``block_start``, which clears it before the block's first combined
  sample.
- ``frame_sequencer``, ``sequence_stop`` stuck at 0 in the clear of
  ``estimating``. A stop comes 6,665 samples after a placed mark, while the
  placed mark's estimate is complete within 1,200 cycles of its position
  255, so ``estimating`` is already low at every stop.
- ``estimate_solver``, ``solving`` held at 1 after the solve. The extra
  ``done`` cycles come while the estimator is no longer in its solve state,
  which alone passes ``done`` on, and the next start clears them.
- ``pilot_estimator``, the position test of ``position_reached`` inverted.
  The first pass then starts at the mark instead of position 165, and the
  buffer holds each read until its sample is written, so only the timing of
  the pass changes, not its sums.

The draw on commit fead2bf left one further survivor in control logic.

- ``pilot_estimator``, the start test ``written_position >= START_POSITION``
  inverted. As for ``position_reached`` above, only the timing of the first
  pass changes, since the buffer holds each read until its sample is
  written.

Two survivors were not fully analysed. The combiner's ``emit_parity``
toggled at every sample feeds the trellis the amplitude of the previous
Alamouti block in odd blocks. A trial case at 1.8 dB with a 10 dB fade
across each frame did not catch it and was not kept. ``phase2`` stuck at 1
in the enable of the interpolator's product clock gate adds loads in the
strobe cycle, which may be overwritten before use.

8 Layout Checks
===============

Three checks of the project's own judge the layout where sign-off does not.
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
``check-outline``               die exactly 1.6:1, core 10 um inside it     a die trimmed by 12 um
                                on the row and site grid, starting          (``tests/cases/outline_wrong_aspect.tcl``)
                                utilization at 53% or just below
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
