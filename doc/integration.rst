..
   ----------------------------------------------------------------------------
   integration.rst
   Placement, connection and timing data for the chip
   ----------------------------------------------------------------------------

=================================
stc_detector Integration Notes
=================================

1 Design
========

``stc_detector`` is the space-time coded SOQPSK-TG detector of the receiver,
delivered as a flat hard macro on IHP SG13G2. It holds seven 512 x 64 SRAMs,
runs on ``clk`` at 115.2 MHz and on ``reg_clk`` at 50 MHz, and takes its
supply on TopMetal1 straps that the chip's grid joins from TopMetal2. The
ports and registers are specified in ``doc/interface.rst`` and the design in
``doc/specification.rst``.

Release 1.4 has the RTL before 04651ba. In it, a stream that ends or
pauses within 16 samples after a block's 6,400th strobe holds back that
block's last five bytes and its ``BLOCK_COUNT`` until further samples
come, and a main reset in that pause loses them. The interface document
describes the RTL from 04651ba on. Its layout of commit 2c25242 is signed
off (``make signoff`` from a clean build, SIGNOFF PASS with every own check
passed, and ``signoff run --release`` passed on it), but it is not a release: it draws 26.944 mW on the workload
against release 1.4's 26.587 mW.

The block is signed off: this datasheet describes release 1.4, the database
of ``make signoff`` at commit 195d50d. Its sign-off run ended in SIGNOFF
PASS with 29 checks passed, and ``signoff run --release`` on the same
build folder ended in SIGNOFF PASS (``runs/release.txt``). Release 1.4 is
release 1.3 (383d144: detector 1.2 with the power RTL, the clock tree
sized by load and the skew fixes) built again with the route start: its
databases up to detailed routing are 383d144's byte for byte, its final
DEF and netlist are 383d144's, its GDS holds the same layout with other
dates, and its sign-off figures and own check reports equal 383d144's
(``runs/closure.rst``, section 22). The figures below are those of
383d144's runs, which 195d50d's repeated. The kit's extra DRC rules passed
on this layout in a run of their own (``runs/closure.rst``, section 21).
For 383d144 itself, the sign-off run ended in SIGNOFF PASS with 29 checks
and its release run in SIGNOFF PASS with 30. Setup
(+0.027 ns at the slow corner), hold (+0.079 ns), the electrical limits,
clock slew, DRC, LVS and IR drop passed. The project's own checks passed: the scan flush, the four-state
simulation, the clock check at the slow, typical and fast corners, the
outline, the tree check, the views' read-back, the pin access run and the
power breakdown. Section 11 lists the rules that were not checked. Release
1.0 (``make signoff`` at 770def6, RTL of ff4f742), release 1.1 (dfb4708, RTL
of 33e45d8), release 1.2 (e10ab16), release 1.3 (383d144) and the closing runs since were built on the same outline,
floorplan and power grid scripts, and the pin and supply strap tables of
sections 3 and 4 are the same for all of them.

Every figure below comes from one of the runs listed here, all steps of
``make signoff`` at commit 383d144 in a build folder that began empty and a
checkout that stayed at 383d144 from synthesis to the release run. A later
run replaces the tables that name it.

=========================  ===============================================  ================================
Run                        Content                                          Record
=========================  ===============================================  ================================
Database of 383d144        routed database after two repair rounds, whose   ``runs/closure.rst``, section 20
                           third input met the stop (setup +0.027 ns,
                           hold +0.079 ns, skew 0.550 ns on sign-off's
                           extraction), which ``make gds`` builds
Sign-off run of 383d144    ``signoff run signoff/stc_detector.toml`` on     ``runs/signoff.txt``,
                           that database                                    ``runs/signoff.csv`` at 383d144
Clock check of 383d144     ``make check-clock`` at the slow, typical and    ``runs/clock_383d144.txt``
                           fast corners on the sign-off run's parasitics
Scan flush of 383d144      ``make scan-flush`` on that database             ``runs/closure.rst``, section 20
Release run of 383d144     ``signoff run --release`` on the same build      ``runs/release.txt``
Power of 383d144           ``make power-breakdown`` on the sign-off run's   ``runs/power.rst``, section 13,
                           workload power                                   ``runs/power_383d144.txt``
=========================  ===============================================  ================================

2 Outline and Placement
=======================

2.1 Outline
-----------

The outline and area of the database of 383d144 are listed below.
Coordinates in this document count from the die's south-west corner.

=================  ==============================================================
Item               Value
=================  ==============================================================
Die                2,602.4 x 1,626.5 um (4,232,804 um\ :sup:`2`), 1.6:1
Core               2,582.4 x 1,606.5 um, 10 um inside the die on every side
Rows               425 rows of ``CoreSite`` (0.48 x 3.78 um), 5,380 sites wide,
                   211 of them cut by the SRAMs
SRAMs              seven ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the north-west
Placed cells       95,741 (1,462,855 um\ :sup:`2`), filler and SRAMs aside
Utilization        52.57% at the start, 60.59% as built, filler aside
Filler             ``sg13g2_fill_1`` and ``sg13g2_fill_2``,
                   no decoupling cells
=================  ==============================================================

2.2 Placement in the chip
-------------------------

The block is placed in R0 beside the ADC front end and the clock generator,
which face its west edge. The clock and sample input sit there within
310 um of the south-west corner. Data and estimates leave the east edge in
its south quarter, and the register port and scan ports enter the south edge.
The north edge has no pin. Any other orientation moves the pins off the
sides that the front end and the register bus expect, and a rotation would
turn the TopMetal1 straps parallel to the chip's TopMetal2 straps.

The chip must keep a halo of 10 um around the die free of its own cells. It
matches the block's own margin between die and core, and leaves room for the
chip's router to reach the closely spaced pins straight on their own layer.

The pins lie on the block's tracks, which run from 0.40 um at a 0.48 um
pitch in x (Metal2 and Metal4) and from 0.34 um at a 0.42 um pitch in y
(Metal3 and Metal5), counted from the die's origin. The chip places the
origin where these tracks meet its own.

3 Pins
======

The signal pins are listed below by edge. A bus is written in the order of
its bits along the edge, so ``smp_data[0:31]`` has bit 0 at the first
position. Positions are pin centres, northward on the west and east edges and
eastward on the south edge. The table is generated from the database of
383d144 by ``scripts/pin_table.tcl``, and is that of release 1.2::

    PIN_DB=build/flow/final.odb PIN_TABLE=build/flow/pins.rst \
        openroad -exit -no_init scripts/pin_table.tcl

=====  ===================  =====  ======  ==========  =========  =======  ==========
Edge   Pins                 Count  Layer   Shape (um)  From (um)  To (um)  Pitch (um)
=====  ===================  =====  ======  ==========  =========  =======  ==========
west   ``clk``              1      Metal3  0.8 x 0.3   99.88      99.88
west   ``rst_n``            1      Metal3  0.8 x 0.3   120.04     120.04
west   ``smp_valid``        1      Metal3  0.72 x 0.2  277.96     277.96
west   ``smp_sof``          1      Metal3  0.72 x 0.2  278.80     278.80
west   ``smp_data[0:31]``   32     Metal3  0.72 x 0.2  279.64     305.68   0.84
south  ``scan_en``          1      Metal2  0.2 x 0.72  40.24      40.24
south  ``test_mode``        1      Metal2  0.2 x 0.72  41.20      41.20
south  ``scan_in[0:8]``     9      Metal2  0.2 x 0.72  42.16      49.84    0.96
south  ``scan_out[0:8]``    9      Metal2  0.2 x 0.72  50.80      58.48    0.96
south  ``reg_wdata[0:31]``  32     Metal2  0.2 x 0.72  1342.00    1371.76  0.96
south  ``reg_addr[0:15]``   16     Metal2  0.2 x 0.72  1372.72    1387.12  0.96
south  ``reg_clk``          1      Metal2  0.2 x 0.72  1388.08    1388.08
south  ``reg_rst_n``        1      Metal2  0.2 x 0.72  1389.04    1389.04
south  ``reg_req``          1      Metal2  0.2 x 0.72  1390.00    1390.00
south  ``reg_we``           1      Metal2  0.2 x 0.72  1390.96    1390.96
south  ``reg_ack``          1      Metal2  0.2 x 0.72  1391.92    1391.92
south  ``reg_rdata[0:31]``  32     Metal2  0.2 x 0.72  1392.88    1422.64  0.96
east   ``out_valid``        1      Metal3  0.72 x 0.2  270.40     270.40
east   ``out_byte[0:7]``    8      Metal3  0.72 x 0.2  271.24     277.12   0.84
east   ``est_valid``        1      Metal3  0.72 x 0.2  277.96     277.96
east   ``est_data[0:63]``   64     Metal3  0.72 x 0.2  278.80     331.72   0.84
=====  ===================  =====  ======  ==========  =========  =======  ==========

Every input is timed as driven by an ``sg13g2_buf_4`` and every output as
loaded with 20 fF. A stronger load on an output is timed by the Liberty
views of section 7.

4 Power Grid
============

The supply pins are the block's TopMetal1 straps, which run upright from the
south die edge to the north one. The same script generates their table from
the database of 383d144.

===  =========  =========  ======  ==========  ==========  =========  ==========
Net  Layer      Direction  Straps  Width (um)  First (um)  Last (um)  Pitch (um)
===  =========  =========  ======  ==========  ==========  =========  ==========
VDD  TopMetal1  vertical   34      2.20        61.40       2556.20    75.60
VSS  TopMetal1  vertical   34      2.20        23.60       2518.40    75.60
===  =========  =========  ======  ==========  ==========  =========  ==========

Below the straps, via stacks reach the Metal1 rails, and Metal5 straps
over each SRAM join its supply pins (``doc/specification.rst``, section
10.4). Where a strap crosses an SRAM channel within 30 um of a bank's side
edge, its stack is left out to free routing tracks (729 vias and pads in
all), and those channel rails are fed by the straps on either side. Both
SRAM supplies are tied to ``VDD``. There is no ring and no shape on
TopMetal2.

The chip's grid runs horizontal straps on TopMetal2 across the block and
joins every TopMetal1 strap with TopVia2 wherever the two cross. Every one of
the 68 straps must be joined, since the block's IR drop in section 10 was
computed with each strap held at the supply along its whole length. The
drop along the straps between the chip's TopMetal2 crossings therefore
belongs to the chip's share of the limit.

5 Keep-outs
===========

The block uses every layer up to TopMetal1 over its whole area, as listed
below. The chip routes over it on TopMetal2 alone.

==================  ==============================================  ========================
Layers              Use in the block                                Use by the chip
==================  ==============================================  ========================
Metal1              rails, cell wiring, SRAM obstructions           none
Metal2 to Metal4    signal routing over the whole core, pins on     none, pins reached from
                    the die edges, SRAM obstructions                outside the die
Metal5              signal routing, SRAM supply straps              none
TopMetal1           supply straps, which are the supply pins        TopVia2 landings only
TopMetal2           none                                            free, chip grid
==================  ==============================================  ========================

The LEF abstract that ``make views`` writes blocks every layer that the
block uses over the whole outline.

6 Clocks
========

``clk`` enters the west edge and drives 9,264 clock pins
(9,257 registers and the seven SRAMs). ``reg_clk`` enters the south edge and
drives 87 registers. Of these registers, 9,097 on ``clk`` are clocked
through its 156 clock gates and 81 on ``reg_clk`` through its two. Each
tree is the block's own, and ``doc/specification.rst`` (section 10.5)
describes it.

The insertion delay and skew from the block's clock pins, taken midway between early
and late arrival, are listed below from the clock check of 383d144. The
chip balances the front end's clock against these arrivals, and the port
budgets of section 7 count from the mean.

===========  ======  =================  =========  =========
Clock        Corner  Insertion (ns)     Mean (ns)  Skew (ns)
===========  ======  =================  =========  =========
``clk``      slow    2.003 to 2.553     2.220      0.550
``clk``      typ     1.291 to 1.610     1.431      0.319
``clk``      fast    0.872 to 1.082     0.976      0.210
``reg_clk``  slow    0.800 to 0.888     0.851      0.088
``reg_clk``  typ     0.502 to 0.564     0.537      0.062
``reg_clk``  fast    0.333 to 0.376     0.358      0.042
===========  ======  =================  =========  =========

The limits are 2.7 ns of insertion and 0.6 ns of skew, SRAM clock pins
included, and both are met at every corner. At the slow corner the earliest
pin is ``loop/delay1[4]`` and the latest ``buffer/sram_write_data[32]``,
and each SRAM is clocked 0.043 to 0.100 ns ahead of its capture registers.
The sign-off run of 383d144 found every register on a port path within
0.154 ns of the mean.

7 Port Budgets and Timing Views
===============================

7.1 Budgets
-----------

Each port budget counts from the mean clock arrival at the block's registers,
at every corner. A chip register clocked at that same arrival therefore sees
the budget as it stands. If the front end's launch registers are clocked
earlier than the block's mean, the difference adds to the sample input's
setup budget and is taken from its hold margin, and the reverse if later.

The input budgets in mode ``func`` are listed below with the times at the
pins that follow from the mean arrivals of section 6 (clock check of
383d144). Times count from the clock edge at the block's clock pin. An
input must be valid by its "valid by" time, and the next value may arrive
from its "changes from" time.

===========  ==================================  =========  ==========================  ==========================
Clock        Inputs                              Max / min  Valid by (ns),              Changes from (ns),
                                                 (ns)       slow / typ / fast           slow / typ / fast
===========  ==================================  =========  ==========================  ==========================
``clk``      ``smp_data``, ``smp_valid``,        3.5 / 0.0  5.720 / 4.931 / 4.476       2.220 / 1.431 / 0.976
             ``smp_sof``
``reg_clk``  ``reg_req``, ``reg_we``,            9.0 / 0.0  9.851 / 9.537 / 9.358       0.851 / 0.537 / 0.358
             ``reg_addr``, ``reg_wdata``
===========  ==================================  =========  ==========================  ==========================

The output budgets are listed below in the same way. An output is valid at
the latest from its "valid from" time after the edge that launches it, and
holds until its "changes from" time after the next edge.

===========  ==================================  =========  ==========================  ==========================
Clock        Outputs                             Max / min  Valid from (ns),            Changes from (ns),
                                                 (ns)       slow / typ / fast           slow / typ / fast
===========  ==================================  =========  ==========================  ==========================
``clk``      ``out_byte``, ``out_valid``,        4.3 / 0.0  6.600 / 5.811 / 5.356       2.220 / 1.431 / 0.976
             ``est_data``, ``est_valid``
``reg_clk``  ``reg_rdata``, ``reg_ack``          9.0 / 0.0  11.851 / 11.537 / 11.358    0.851 / 0.537 / 0.358
===========  ==================================  =========  ==========================  ==========================

In ``func`` the scan ports carry no function. ``scan_in[0:7]``, ``scan_en``
and ``test_mode`` take the sample budget, ``scan_out[0:7]`` the data budget,
and ``scan_in[8]`` and ``scan_out[8]`` the register port's. In mode
``shift`` both clocks run at 25 MHz and every port has 20 ns each way from
the mean arrival of its clock. ``rst_n`` and ``reg_rst_n`` have no budget.
Each is bounded to 8.68 ns from its pin to the registers it reaches, and
section 8 gives their sequence.

7.2 Liberty views
-----------------

``make views`` builds the hand-off views: GDS, LEF abstract, netlist, SPEF
and SDC by mode, and a Liberty model at each corner below. Each model is
written by OpenROAD's ``write_timing_model`` from the final database with
the sign-off extraction of that corner and the ``func`` constraints, without
the driving cells. It holds the block as one cell with every pin, the setup
and hold arcs of each clocked input against its clock pin, and the
clock-to-output arcs of each output. All are counted at the block's pins, so
they contain the insertion delay of section 6 and the block's own input and
output paths.
The chip times the block with these models, and the budgets above are the
targets they were built against. This document quotes no figure from them.

==================  ============================  ================================
Model corner        Cells                         SRAM view
==================  ============================  ================================
slow_1p08V_125C     slow, 1.08 V, 125 C           slow, 1.08 V, 125 C
typ_1p20V_25C       typical, 1.20 V, 25 C         typical, 1.20 V, 25 C
fast_1p32V_m40C     fast, 1.32 V, -40 C           fast, 1.32 V, -55 C
==================  ============================  ================================

The kit's SRAM has no fast view at -40 C, so the fast model rests on its
view at -55 C. The models cover mode ``func`` only. The scan shift mode is
given by its SDC.

8 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage ``reset_synchronizer`` clocked by that domain's clock.
What each reset does at the ports is specified in ``doc/interface.rst``,
section 6. The sequence at the pins is listed below.

==============================  ================================================
Step                            Requirement
==============================  ================================================
Power-up                        ``rst_n`` and ``reg_rst_n`` low together for at
                                least three cycles of each clock while both
                                clocks run
Reset of one domain             its reset low for at least three cycles of its
                                own clock
Assertion                       takes effect without a clock edge
Release of ``rst_n``            the main domain leaves reset on the second
                                ``clk`` edge after ``rst_n`` rises, and the
                                first sample is accepted at the third
Release of ``reg_rst_n``        a request may be made in the first ``reg_clk``
                                cycle after the release
==============================  ================================================

``reg_rst_n`` also clears the ``clk`` side of the register port's
handshake, through a two-flop ``synchronizer`` in ``clk``, which is why the
power-up reset needs both clocks running. ``rst_n`` holds off the start of a
register access, through a two-flop synchronizer of its own, until the main
domain is out of reset. A request that ``reg_clk`` samples at least two
``clk`` periods (17.36 ns) before ``rst_n`` falls is acknowledged within the
normal access time, one sampled later may wait for the end of the reset,
and a waiting request is acknowledged at most 8 ``reg_clk`` cycles after
the release (``doc/interface.rst``, section 6.1). Neither reset has a
clock-relative budget, and the chip may
drive them from any clock, but each must be free of glitches. With
``test_mode`` high both resets bypass their synchronizers and act directly
on the registers.

9 Scan
======

Test uses full scan with muxed scan flops and nine chains, each inside one
clock domain. ``scan_en`` selects shift, and ``test_mode`` opens every clock
gate and bypasses the reset synchronizers. Both must be low in normal
operation. The chains of the database of 383d144, as traced by the scan
flush of 383d144, are listed below.

======================  ===========  ==========  =============
Chains                  Clock        Flops each  Flops in all
======================  ===========  ==========  =============
0 to 6                  ``clk``      1,158       8,106
7                       ``clk``      1,151       1,151
8                       ``reg_clk``  87          87
Total                                            9,344
======================  ===========  ==========  =============

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]`` with no inverter in
it. Shift runs at 25 MHz on both clocks, with ``scan_en`` and ``test_mode``
high and both resets held high, so the longest chain loads in 1,158 cycles
(46.32 us). The scan flush of 383d144 shifted a pattern through every chain
and passed on all nine. In the sign-off run of 383d144 mode ``shift`` met
setup with 5.883 ns, recovery with 5.281 ns and hold with 0.108 ns to
spare.

10 Power and IR Drop
====================

The power below comes from the sign-off run of 383d144, at the typical
corner, with the activity of the testbench's workload run (548.9 us of
samples at the full rate). The static IR drop of the same run was computed
with each TopMetal1 strap held at the supply.

==============================  ==============
Figure                          Value
==============================  ==============
Total power                     26.6 mW
Clock network                   6.1 mW
Registers                       9.2 mW
Combinational cells             9.1 mW
SRAMs                           2.1 mW
Leakage, included above         0.02 mW
Mean supply current at 1.2 V    22 mA
IR drop, VDD                    0.16% (1.91 mV)
IR drop, VSS                    0.10% (1.24 mV)
==============================  ==============

The activity comes from a simulation without cell delays, so glitch power is
left out. The limit of 3% of the supply per rail covers the chip's drop and
the block's together, since they add, so the chip's grid may drop at most
2.81% (33.7 mV at 1.2 V) down to the block's TopMetal1 straps.

11 Open Items and Unchecked Rules
=================================

The sign-off run of 383d144 passed every check, and
``signoff run --release`` on the same build folder ended in SIGNOFF PASS.
No item was listed in ``signoff/pending``. The project's clock check passed
at every corner (section 6).

The following were not checked, and the chip's own checks must cover them.

- The kit's extra DRC rules in the sign-off run, which ran the main rules
  only. They passed on this layout in a run of their own (862 rules, no
  marker, ``runs/extra_drc_383d144.txt``).
- Density. No metal fill is inserted on any layer, and the TopMetal1 straps
  cover 5.7% of the area against the kit's minimum of 25%. The chip's fill
  must cover the block's area on every layer, on the merged layout.
- The inside of the SRAMs, which DRC and LVS took as black boxes.
- Scan capture. Only the shift mode is timed for test, so a capture cycle
  with ``test_mode`` high and ``scan_en`` low is timed by neither mode.
- Equivalence with ``scan_en`` or ``test_mode`` high.
- Dynamic IR drop. The IR drop of section 10 is static.
