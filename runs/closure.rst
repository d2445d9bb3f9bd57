Closure of the misses of f72a1a6
================================

The sign-off run of f72a1a6 ended in SIGNOFF OPEN with setup, slew,
capacitance, port buffers, clock slew at the typical corner and 31
overflowed global cells open. This record gives the cause found for each
class, the runs that tested a fix, and the figures before and after.
Setup figures are at the slow corner with 5% OCV. Trial runs were made in
build folders of their own from the stage that a change touched.

1. The bank mux and the estimates
---------------------------------

The worst path of f72a1a6 ran from ``buffer/c_select_low[4]`` to
``buffer/read_data[6]`` through five weak cells on long nets::

   3  166.8 fF  1.052  1.048  ^ buffer/c_select_low[4]$_DFF_PN0_/Q (sdfrbpq_1)
   8  352.3 fF  2.210  1.824  ^ fanout56894/X (sg13g2_buf_1)
   1  172.2 fF  2.574  2.314  ^ buffer/_06595_/Y (sg13g2_o21ai_1)
   1  305.9 fF  1.069  1.124  ^ buffer/_06601_/Y (sg13g2_nand2_2)
                                 -2.068 slack (VIOLATED)

The cells stood at x 102, 456, 603 and 882 um in the lower channel and at
(883, 1170) um in the column gap, and ``read_data[6]`` at (1989, 1244) um.
Synthesis had mixed the AND-OR terms of banks in different channels, so the
mux's nets ran between the channels. The SRAM LEF leaves no vertical track
over a bank, so such a net is routed round the rows. On the sign-off SPEF,
measured over all 92,610 signal nets against placement estimates on the
same placement, nets under 400 um carried 3 to 5% more capacitance than
estimated and nets over 400 um 12 to 16% more. The mux's nets carried two
to four times more (0.30 to 0.46 pF against 0.08 to 0.13 pF), and the
estimated worst slack on the final placement was -0.469 ns against
-2.068 ns extracted. Repair before routing therefore sized these cells for
nets a third of their length.

The repair on the routed database had reached -0.014 ns, then removed 176
of its 245 rebuffer cells as chains (every rebuffer cell that drove only
another), and reported no timing after the removal. Sign-off found
-2.068 ns on the paths those chains had repaired, so the removal had undone
the repair of the mux. The removal now takes only chains of more than six
cells; in the trial runs it removed 8 to 27 such chains with the worst
slack within 0.012 ns of its value before the removal.

Three fixes were tried, each judged at global routing:

1. Repair on the routed database with sign-off's SPEF (f72a1a6, recorded
   in ``route.rst``): 62 endpoints, -2.068 ns, the chains removed as above.
2. Repeaters every 300 um on every net before routing, a fifth of each
   slew and capacitance limit kept in hand, and 0.3 ns of setup margin
   (trial 1, flow of 6780612 with ``-max_wire_length 300``, RTL of
   fead2bf): 11,782 buffers went into 3,341 nets, and the repeaters between
   the channels drew their nets across the banks. Global routing gave 4,657
   overflow, 3,922 of it vertical over banks 3, 4, 5 and 6, and
   ``read_data[1]`` still missed by 2.39 ns on global routes.
3. The mux ORs the two banks that face each other across a pin channel
   first, into four kept partial words (``upper_west_data`` and so on), and
   only those leave the channels; each capture register is placed beside
   the SRAM output pin that feeds it (trial 3, commit 6780612): no net of
   the mux crosses a row, and the worst path on global routes moved to the
   combiner and the estimator.

=======================================  ============  ============  ============
Figure                                   f72a1a6       Trial 1       Trial 3
=======================================  ============  ============  ============
Design area after the tree (um2)         not noted     2,607,704     2,539,595
Worst setup slack after the tree (ns)    -0.110        -0.351        -0.172
Global route overflow                    31            4,657         0
Global wire length (um)                  7,082,884     7,368,487     6,894,619
Worst setup slack, global routes (ns)    -2.549        -2.386        -0.810
Total setup slack, global routes (ns)    -318.0        -290.5        -242.8
Worst path on global routes              read_data     read_data     combiner
=======================================  ============  ============  ============

The RTL change came after the freeze, with the setup miss as its reason. It
changes neither the function nor the access schedule, and the bench, run on
the changed RTL, passed 16 of 16 items.

2. Overflow at the channel mouths
---------------------------------

The 31 overflowed cells of f72a1a6 all lay in the column of global cells
from x 777.6 to 784.8 um, under the TopMetal1 strap at x 779.6 um, in both
channels. Their capacity was 21 horizontal tracks where the cells beside
them had about 30. Each strap drops a via stack to every Metal1 rail, whose
2.2 x 0.44 um pads on Metal2 to Metal5 take about a third of the Metal3 and
Metal5 tracks across the strap, and every net from the west half of a
channel into the column gap crosses that strap. The pin escape of the
banks lies further in and was not the cause. Stacks within 30 um of a
bank's side edge in the pin channels are now taken out (729 vias and pads
on five straps), and the channel rails are fed by the straps either side.
With the mux kept in its channels as well, trial 3 routed with no overflow
on any layer.

3. Clocks
---------

One leaf of bank 3's capture clock reached four capture registers 465 um
from its buffer, which the placer had pulled toward the bank mux, and its
slew at the typical corner was 511 ps. With every capture register beside
its SRAM pin, and each bank's capture clock gate among them, no capture
register is far from its leaf. A copy of the leaf buffer for far registers
was tried in trials 1 and 2 and removed: with the capture registers at
their pins only loop registers were left for it, and one copy serving five
registers 300 um apart raised the latest arrival to 2.798 ns at the slow
corner (placement estimate).

The SRAM clock chains are built at the capture gate. In trial 2, with the
gate left where the placer had put it, bank 5's chain grew to 11 buffers and
arrived 0.43 ns after its capture registers; the gate now moves with its
registers, and a late chain loses buffers until it leads.

The tree of the closing run (770def6) is built as follows. ``clk`` enters
at the west edge, 100 um above the south-west corner, and its root buffer
drives two trees that the builder balances. The register tree takes the
6,285 register clock pins and gate-tree roots, clustered by eight within
50 um into 935 leaf buffers, under an H-tree of depth 5 to 6 whose
repeaters stand 500 um apart, so that a ``buf_16`` stage is mostly its own
delay. The macro tree takes the 107 clock gates (one a bank for the
capture registers, the rest in the interpolators, loop, combiner and
trellis) and, while it is built, the seven SRAM clock pins, in an H-tree of
depth 4 with 29 leaf buffers, and each gate drives a small tree of its
own. The builder put 83 delay buffers on the shorter branches to balance
the register tree against the gated trees. Each SRAM clock pin hangs on its bank's
capture gate net behind a chain of six ``buf_8`` cells, so that it leads
that bank's capture registers. Every tree buffer is a ``buf_16``; the
kit's fanout limit of 8 holds on clock nets too, so 43 leaf copies split
larger loads. The latest clock pin arrives at 2.631 ns and the earliest at
2.230 ns at the slow corner on placement estimates, against the limits of
2.7 ns and 0.6 ns.

4. Electrical limits and ports
------------------------------

- The SRAM's input slew limit is 0.595 ns at slow, 0.476 ns at typical and
  0.38 ns at fast. The flow's copy of the slow view holds the inputs to
  0.45 ns, since fast slews on these nets run at about 0.7 of slow ones.
- Hold repair puts its buffer at the driver, and in f72a1a6 one such buffer
  drove 409 fF across a channel. The routed repair repairs the limits again
  after hold repair.
- Scan ports and ``test_mode`` get a buffer beside their pin once the chains
  are stitched, because ``buffer_ports`` ran before the scan inputs had
  loads.

5. Closing run
--------------

``make signoff`` ran at commit 770def6 (RTL of ff4f742) in a build folder
that began empty, with the flow on four threads and the sign-off run on
eight. It built the level from synthesis to GDS, the repair on the routed
database included, and the sign-off run (``runs/signoff.txt``, figures in
``runs/signoff.csv``) ended in SIGNOFF OPEN with 25 checks passed and
setup, clock slew and the electrical limits open. DRC (the kit's main
rules), LVS, routing, antennas, hold, recovery and removal in both modes at
every corner, IR drop, power, equivalence, crossings, gate-level simulation,
mutants and coverage passed.

The table below follows the stages of that run. Slack before routing is
from placement estimates, at global routing from global routes, in the
repair from sign-off's SPEF of the routed database, and at sign-off from
sign-off's own extraction of the final database.

=====================================  ==============  ==============
Figure                                 f72a1a6         770def6
=====================================  ==============  ==============
Logic cells, synthesis                 79,173          79,013
Design area, routed (um2)              2,557,237       2,562,199
Worst setup slack after the tree (ns)  -0.110          -0.170
Global route overflow                  31              0
Worst setup slack, global routes (ns)  -2.549          -0.811
Worst setup slack before repair (ns)   -3.933          -0.565
Worst setup slack after repair (ns)    -0.014          -0.107
Setup at sign-off, slow (ns)           -2.068          -0.207
Endpoints missing, total (ns)          62, -16.6       48, -5.1
Hold at sign-off (ns)                  +0.052          +0.046
Slew and capacitance pins over, slow   17 and 56       43 and 2
Clock slew at typical (ps)             511 at 6 pins   168 at 4 pins
Ports without a buffer                 12              0
IR drop                                0.11%           0.15%
Power from the workload (mW)           87.9            87.8
=====================================  ==============  ==============

The own checks of the run passed: the scan flush through all nine chains,
the four-state simulation, the outline, the hand-off views' read-back, and
the clock check on sign-off's SPEF at every corner, given below with the
same check on f72a1a6. The latest clock pin is now a capture register of
bank 2, 26 ps inside the 2.7 ns limit at the slow corner, where f72a1a6 had
88 ps; the skew fell by 50 ps.

==========  =======================  =======================  ================
Corner      Insertion, f72a1a6 (ns)  Insertion, 770def6 (ns)  Skew (ns)
==========  =======================  =======================  ================
slow        2.065 to 2.612           2.177 to 2.674           0.547 to 0.497
typical     1.362 to 1.800           1.393 to 1.830           0.438 to 0.437
fast        0.957 to 1.314           0.958 to 1.322           0.357 to 0.365
==========  =======================  =======================  ================

Each SRAM clock pin leads its bank's first capture register by 0.048 to
0.087 ns at the slow corner, 0.043 to 0.072 ns at typical and 0.024 to
0.046 ns at fast.

Chains of more than six rebuffer cells were removed four times, with the
worst slack before and after each removal as follows: placement -0.593 and
-0.593 ns (8 chains), -0.176 and -0.142 ns (28), clock tree -0.133 and
-0.145 ns (37), repair on the routed database -0.093 and -0.107 ns (11).
No removal cost more than 0.014 ns. The repair of f72a1a6 reported no
slack after its removal, and sign-off found it 2.05 ns worse.

The 48 endpoints that still miss are 43 in the estimator's solver and
lanes, 3 in the loop and 2 in the trellis, none in the buffer. The worst,
``loop/error_negative[1]`` to ``loop/mode[0].mode_value[14]``, misses by
0.207 ns. These are arithmetic paths that the repair on the routed
database left up to 0.11 ns short on its own estimates, and sign-off's
extraction adds about 0.1 ns.

The slew misses at the slow corner lie on the bank mux's last OR level.
The placer put the four-input OR gates of several bits in the upper
channel, beside two of their inputs, and the lower channel's partial word
reaches them across the SRAM rows: an ``o21ai_1`` at (1227, 900) um drives
an ``or4_1`` at (1223, 1373) um through 0.26 pF, at 3.8 ns of slew. The
next fix places these gates beside the read-data registers east of the
stack, as the capture registers are placed beside their pins, so that all
four partial words run along their channels. The SRAM ``A_DIN`` pins are
over their slew limits at the typical and fast corners (0.705 ns against
0.476 ns), since each write-data bit drives the same pin of all seven
banks in both channels. The loop's ``take0`` and ``take1`` registers stand
up to 1,333 um from the leaf buffer of the loop's phase2 clock, which is
the clock slew miss at the typical corner.

Three attempts count only where they were aimed at a miss's present cause,
and this record first counted two that were not. The repair on sign-off's
SPEF of f72a1a6 and trial 1 (repeaters and margins) both aimed at the bank
mux, not at the estimator's arithmetic or the SRAM inputs. At release 1.0
the attempts at each open miss's present cause were few.
The table gives them, with the cause in short.

=======================================  ========  ===========================================
Miss (cause)                             Attempts  Aimed by
=======================================  ========  ===========================================
Setup (estimator and loop arithmetic)    1         closing run (0.3 ns margin, chain rule)
Slew (mux OR level in a channel)         0         none, the cause appeared in the closing run
SRAM input slew (one bit, seven banks)   1         closing run (slow view held to 0.45 ns)
Clock slew (loop registers, far leaf)    2         f72a1a6 (nearer leaf), trial 2 (copies)
=======================================  ========  ===========================================

6. Closure toward release 1.1
-----------------------------

Each open miss of release 1.0 got a fix aimed at its cause, and clock
gating was carried through the design (specification, section 7.4). The
fixes are listed below.

=============================  ================================================================
Miss (cause)                   Fix
=============================  ================================================================
Setup (solver select)          RTL 33e45d8: operands registered per antenna, one carry chain
                               a divider step
Setup (repair)                 ``repair_setup`` sizes gates before it buffers, and the routed
                               database is repaired in rounds on sign-off's extraction,
                               aiming at 0.1 ns
Slew (mux OR level)            ``flow/channels.tcl``: the OR level moves to its read-data
                               register, and partial words get a buffer at their channel's
                               mouth
SRAM input slew                a buffer per channel at the channel's mouth, and repair at
                               slow, typical and fast with each SRAM view's own limit
Clock slew (far leaf)          a leaf of its own for far registers without a nearer leaf
Dead tree cells                no dummy loads, and clock cells that reach no clock pin are
                               removed (``make check-tree``)
=============================  ================================================================

Two trials tested the flow's part of these fixes before the closing run.

Trial 4 ran the new placement, scan and clock tree stages on the
synthesized netlist of 770def6 (RTL ff4f742) up to global routing. The
channel script placed 150 SRAM input buffers and 164 partial-word buffers
and moved 64 OR cells to their registers. The tree gave 12 far-register
leaves and removed 35 clock cells without a load. Global routing had no
overflow. The setup misses at global routing lay in the estimator's lanes
and solver and in the loop, as in 770def6, and none in the buffer.

==========================================  ==============  ==============
Figure (placement estimates at the tree)    770def6         Trial 4
==========================================  ==============  ==============
Insertion at slow (ns)                      2.230 to 2.631  2.137 to 2.548
Skew at slow (ns)                           0.401           0.411
Worst setup after the tree (ns)             -0.145          -0.162
Global route overflow                       0               0
Worst setup on global routes (ns)           -0.811          -1.201
==========================================  ==============  ==============

Trial 5 ran the new repair rounds on the routed database of 770def6. The
first round read -0.565 ns on sign-off's extraction of its input; sizing
alone reached -0.473 ns, and buffering -0.127 ns, or -0.141 ns after the
long rebuffer chains were removed. Sign-off's extraction of that round's
database then read -0.266 ns, 0.125 ns worse than the repair's own
estimate, with hold met (0.049 ns) and 38 slew and capacitance misses. The
second round's sizing reached -0.190 ns before the trial was stopped to
free the machine for the closing run. A round took 47 minutes, most of it
in three passes of antenna repair and detailed routing, so the closing run
allows two rounds.

7. Closing runs toward release 1.1
----------------------------------

The first ``make signoff`` toward 1.1, at commit 182b5a8 from an empty build
folder, was stopped in its clock tree stage. Scan chain 3 ended on
``trellis/metric[3]``, and the buffer of ``scan_out[3]`` stood at the pin,
so the port's wire joined that register's functional net (0.361 pF): the
trellis metrics missed setup by 0.67 ns after the scan stage, where
placement had ended at +0.195 ns. From ef64913 a scan output's buffer
stands beside its chain's last flop and drives the port alone, and trial 7
ran the scan stage again on the same placement: +0.047 ns.

The second, ``make signoff`` at commit ef64913 (RTL of 33e45d8), began in
an empty build folder with the flow on four threads. Its stages are listed
below, with slack on placement estimates up to the tree, on global routes
at global routing, and on sign-off's extraction in the repair rounds.

=======================================  ==============================
Figure                                   make signoff at ef64913
=======================================  ==============================
Logic cells (buffers aside), flops       76,209, 9,294
Worst setup after placement              +0.195 ns
Worst setup after scan                   +0.047 ns
Insertion at slow after the tree         2.165 to 2.833 ns
Skew at slow after the tree              0.668 ns
Worst setup after the tree               -0.057 ns
Global route overflow                    0
Worst setup on global routes             -1.026 ns
Detailed route violations, antennas      0, 0
Round 1 input (sign-off's extraction)    -0.708 ns setup, -0.203 ns hold,
                                         42 slew and capacitance misses
Round 1 repair (its own estimate)        -0.231 ns
Round 2 input (sign-off's extraction)    -0.592 ns setup, -0.027 ns hold,
                                         4 slew and capacitance misses
=======================================  ==============================

The second round stopped with ``GRT-0703`` (no segment at a pin position)
as it removed two rebuffer chains from the database of the first round, so
``make signoff`` ended in an error after 147 minutes. The first round's
database was then copied to ``build/flow/eco.odb`` by hand, and ``make
signoff`` was started again in the same build folder. It found every stage
up to the repair current, and went on from the final views: GDS, layout
picture, sign-off run and own checks. The sign-off figures below are those
of the first round's database.

The setup misses of both rounds are set by the clock tree, not by the
logic. On sign-off's extraction of the first round's database, the worst
path runs inside ``estimator/lanes[3]`` from ``k2[26]`` to ``carry[4]``,
both behind the lane's clock gate, with the launch clock at 2.617 ns and
the capture clock at 2.225 ns: the leaves of that gate's tree differ by
0.39 ns, because its fourth-level buffers stand 500 to 880 um from their
loads. The next 120 failing endpoints are the combiner's result stores,
whose gates' trees arrive 0.25 ns before the free registers' tree that
launches ``sum_imag`` and ``sum_real``. The tree builder balances the 140
gated trees and the free registers' tree to within 0.67 ns, against 0.50
ns with 107 gates in release 1.0.

8. Clock tree trials on the gated design
----------------------------------------

With clock gating throughout, the tree stage of ef64913 gave 2.165 to
2.833 ns at the slow corner on placement estimates, skew 0.668 ns, where the
limits are 2.7 ns and 0.6 ns. Four trials ran the tree stage on the scan
database of trial 7 (same placement as the closing run).

===========================================  ==============  =========
Trial                                        Insertion (ns)  Skew (ns)
===========================================  ==============  =========
6: tree stage of ef64913                     2.165 to 2.833  0.668
6b: gates moved, macro clusters              1.988 to 2.712  0.724
6d, 6e: ``-no_insertion_delay``              1.483 to 2.649  1.166
8: 6b and a trim after the tree              1.988 to 2.500  0.512
===========================================  ==============  =========

Trial 6b moves each gate to its registers' median and has the builder
cluster gates by eight within 500 um (it had joined them by four within
1,569 um). Trials 6d and 6e add ``-no_insertion_delay`` with and without
6b's changes, and trial 8 adds ``flow/clock_trim.tcl`` to 6b.

In 6b the latest pins were the trellis decision stores, 48 gates of four
registers each, whose clock passed seven delay buffers that the builder put
above the gate and two buffer levels below it. The earliest were the
estimator's taps behind the large pipeline gate, with no delay buffer. Without
the builder's insertion delay the gated trees were not balanced at all (6d
and 6e). Trial 8 keeps 6b and then, before the SRAM chains, gives the 82
gates that drive several root buffers ``buf_8`` roots, lets the 48 gates of
eight registers or fewer drive their registers directly, removes seven
delay buffers above late pins where the earliest pin stays first, and moves
12 late registers to a leaf of the same root within 200 um. After the SRAM
chains and repair the tree stage ended at 1.988 to 2.500 ns (typical 1.319
to 1.694, fast 0.929 to 1.236), skew 0.512 ns, no clock cell without a
load, fanout within 8, worst setup -0.008 ns and hold +0.098 ns. On
placement estimates 58 clock pins still exceed 150 ps of slew at the
typical corner, on long branch nets of the free registers' tree and on the
fourth level of the lanes' trees. Trial 8 was not routed. Its scripts are
committed after the closing run's record and are not in ef64913.

9. Sign-off of ef64913
----------------------

The sign-off run of ``make signoff`` at ef64913, on the first round's
database, ended in SIGNOFF FAIL with 26 checks passed (``signoff.txt``).
Three checks did not pass:

=====================================  ==============================  ==============================
Item                                   770def6                         ef64913
=====================================  ==============================  ==============================
Setup, slow                            -0.207 ns, 48 endpoints         -0.591 ns, 129 endpoints
Hold, every corner                     +0.046 ns                       -0.027 ns at fast, 2 endpoints
Slew, every corner                     43 pins at slow, SRAM inputs    none
                                       at typ and fast
Capacitance                            2 pins at slow, 1 at typ        4 pins at slow (330 fF)
Clock slew, typical                    168 ps at 4 pins                234 ps at 6 pins
Power, workload                        87.825 mW                       41.420 mW
IR drop                                0.15%                           0.13%
=====================================  ==============================  ==============================

The slew misses of release 1.0 are gone: the bank mux and the SRAM inputs
run along the channels, and repair judged the SRAM inputs at each corner's
own limit. The hold misses are the write data of banks 1 and 3 at the fast corner
(``sram_write_data[28]`` to ``A_DIN[28]``), and the four capacitance pins
are a capture register of bank 3 and tag registers of the buffer (worst
``bank_slice[3].captured[30]``, 330 fF), all of which the first round's
own check had left (4 slew and capacitance misses before the second
round). The clock slew misses stand on leaves of the buffer's tag
registers (worst ``c_select_low[3]``, 234 ps). Setup is set by the skew of
section 7.

The own checks were started by hand with ``make own-checks``, because
``make signoff`` stopped at the sign-off run's FAIL. The scan flush through
all nine chains, the four-state simulation, the outline (52.12% for this
netlist), the tree check (no clock cell without a clock pin), the views'
read-back, the pin access run and the power breakdown passed. The clock
check failed at the slow corner on skew (0.611 ns against 0.6 ns), with
the latest pin 33 ps inside 2.7 ns and each SRAM 0.066 to 0.087 ns ahead of
its capture registers.

Attempts at each miss's present cause, counted as in section 5, now stand
as follows. Setup by skew inside and between gated trees has had one
(trial 8, not routed); hold and capacitance left by the stopped second
round none; clock slew on long leaf nets one (trial 8's moves to near
leaves); the clock skew limit two (trials 6b and 8).

Trial 9 ran the second repair round by hand on the first round's database
with the fix of 8315e35 (chains counted, not removed), on sign-off's
extraction of that database, and then sign-off's parasitics, slack,
electrical and clocks checks on the result. The round did not stop. Its
repair reached -0.304 ns on its own estimate with hold at +0.051 ns at the
fast corner. Sign-off's extraction then read setup -0.570 ns at 131
endpoints (-0.591 ns before), with hold met at every corner. The four
capacitance pins stayed (330.9 fF at ``bank_slice[3].captured[30]``), and
so did clock slew at typical (234 ps at 6 pins): the round does not touch
the tree, and its electrical repair left those four nets as they were. It
was not found why. A second round thus
mends hold and gains 0.02 ns of setup, which was read here as showing
that setup is set by the tree. Section 10 shows that reading to be wrong.

10. Extraction fixes in the repair rounds
-----------------------------------------

The worst paths of trial 9, read again in sign-off's setup report at the
slow corner, each hold one weak gate on a long routed net. Their skew is
0.26 to 0.39 ns, but this gate costs far more:

================================================  ====================================
Path (slack on sign-off's extraction)             Gate on the path
================================================  ====================================
``lanes[3].lane/k2[26]`` to ``carry[4]``          ``nand3_1`` driving 157 fF, slew
(-0.570 ns)                                       2.11 ns, 1.70 ns of delay
``combiner/sum_imag[9]`` to                       ``o21ai_1`` driving 143 fF, slew
``result_store[5].value[2]`` (-0.421 ns)          2.13 ns, 1.72 ns of delay, and a
                                                  ``buf_8`` behind it 0.55 ns
================================================  ====================================

The repair times each net it changes on its placement estimate, which for
these nets is a fraction of the routed wire, so it saw nothing to mend at
these gates. The four capacitance pins have the same cause: repair_design
found them on the extraction and changed nothing, since it places buffers
along the estimated tree. ``bank_slice[3].captured[30]`` drives a scan
connection 450 um across the die (331 fF), and ``b_zero_high`` drives three
antenna diodes still standing where its loads were before a later repair
buffered them (314 fF).

From e6baf15 each repair round mends these from the extraction itself,
before its repair (``flow/eco.tcl``, "Nets that the extraction reads longer
than the estimates"):

- a signal driver with more than 0.75 ns of slew at the slow corner on a
  path with less than 0.5 ns of setup slack gets a ``buf_8`` beside it for
  all its loads (a ``buf_1`` to ``buf_4`` becomes a ``buf_8``);
- a driver over its capacitance limit loses the antenna diodes on its net
  (antenna repair places them again where the new routes need them), and
  its loads over 100 um away get a ``buf_4`` beside it;
- register clock pins over 140 ps of slew at the typical corner get a
  buffer of their own near them (below).

Trial 10 ran a third round with these fixes, by hand, on trial 9's
database and sign-off's extraction of it, and then sign-off's parasitics,
slack, electrical and clocks checks on the result.

==========================================  ====================  ====================
Figure                                      Trial 9 (round 2)     Trial 10 (round 3)
==========================================  ====================  ====================
Weak drivers given a ``buf_8``              none                  66, and 1 buffer
                                                                  made a ``buf_8``
Repair's own estimate after sizing          -0.353 ns             +0.101 ns
Setup, slow (sign-off's extraction)         -0.570 ns             +0.060 ns
Hold, every corner                          +0.016 ns (fast)      +0.030 ns (fast)
Slew and capacitance misses, all corners    4 capacitance pins    none
Clock slew at typical                       234 ps at 6 pins      262 ps at 3 pins
Clock skew at slow (sign-off's figure)      0.611 ns (ef64913)    0.687 ns
==========================================  ====================  ====================

Setup, hold, slew and capacitance are met on sign-off's extraction. The
cause of the setup miss was the weak drivers, not the tree. Clock slew got
worse: the trial's clock fix put one ``buf_8`` below a leaf, at the centre
of that leaf's hot pins, and took loads within 150 um of that centre. The
leaf of ``c_select_low[3]`` spans 600 um (the buffer's per-bank control
registers stand beside their SRAMs), so its two hot pins lay 600 um apart
and the buffer took neither of them. The added level also clocked the
pins it took later, and the skew rose to 0.687 ns. From fc804f8 hot pins
within 150 um of each other form a group, and each group gets a copy of
its leaf's buffer beside it, on the leaf buffer's own input net, so that no
level is added; a leaf driven by a clock gate, or whose input net has
eight loads already, gets a ``buf_8`` below it instead. Trial 10's
database was not used further, and the trial ran no own check.

Trial 11 ran a fourth round, by hand, on trial 10's database with the clock
fix of fc804f8, its convergence stop lifted (the input met every figure
that the stop reads, and clock slew is not among them), and then the same
sign-off checks.

==========================================  ====================  ====================
Figure                                      Trial 10 (round 3)    Trial 11 (round 4)
==========================================  ====================  ====================
Far pins given a copy of their leaf buffer  none                  5 in 4 groups, on one
                                                                  leaf
Repair's own estimate after repair          +0.101 ns             +0.088 ns
Setup, slow (sign-off's extraction)         +0.060 ns             -0.079 ns, 2 endpoints
Hold, every corner                          +0.030 ns (fast)      +0.028 ns (fast)
Slew and capacitance misses, all corners    none                  none
Clock slew at typical                       262 ps at 3 pins      128 ps (met)
Clock skew at slow (sign-off's figure)      0.687 ns              0.609 ns
==========================================  ====================  ====================

Clock slew is met at every pin. The two setup misses are new: the round's
repair, aiming at 0.1 ns, resized cells on ``estimator/read_count[5]`` to
``delay_line[0].tap_input[34]``, whose path runs through a fanout tree of
``buf_1`` cells at 0.29 to 0.59 ns of slew and 0.35 to 0.53 ns a stage
after routing. From d95942c a buffer on a path with less than 0.5 ns of
slack becomes a ``buf_8`` from 0.4 ns of slew on, and other cells still get
a ``buf_8`` from 0.75 ns. Trial 11 ran no own check.

11. Third closing run
---------------------

``make signoff`` began at 0de6d60 in an empty build folder, with the flow
on eight threads. While it placed and routed, the extraction fixes of
section 10 were committed, and the checkout moved to each new commit before
the routed database was done; those commits changed ``flow/eco.tcl`` and the
pending list only, so every stage up to routing has the same inputs at
f496c50. The first repair round stopped twice. At fc804f8 it
crashed in the antenna repair after detailed routing (signal 11 in
``RepairAntennas::setDiodeLoc``), since the capacitance fix destroyed
antenna diodes; from d95942c the diodes are moved beside their driver
instead. Then it stopped with ODB-0359, since a LOCKED diode cannot move;
f496c50 unlocks it first. Each time ``make signoff`` was started again in
the same folder and went on from the repair stage. Its figures below are
those of f496c50 (RTL of 33e45d8).

=======================================  ==============================  ==============================
Figure                                   ef64913                         f496c50
=======================================  ==============================  ==============================
Logic cells (buffers aside), flops       76,209, 9,294                   76,209, 9,294
Worst setup after placement, scan        +0.195 ns, +0.047 ns            +0.195 ns, +0.047 ns
Insertion at slow after the tree         2.165 to 2.833 ns               1.988 to 2.500 ns
Skew at slow after the tree              0.668 ns                        0.512 ns
Worst setup after the tree               -0.057 ns                       -0.008 ns
Global route overflow                    0                               0
Worst setup on global routes             -1.026 ns                       -0.702 ns
Detailed route violations, antennas      0, 0                            0, 0
Round 1 input (sign-off's extraction)    -0.708 ns setup, -0.203 ns      -0.668 ns setup, -0.437 ns
                                         hold, 42 slew and capacitance   hold, 49 slew and capacitance
                                         misses                          misses
Round 1 extraction fixes                 none                            19 capacitance misses, 124
                                                                         buffers made ``buf_8``, 85
                                                                         weak drivers given a
                                                                         ``buf_8``, 2 leaf buffer
                                                                         copies and 1 ``buf_8``
                                                                         below a gated leaf
Round 1 repair (its own estimate)        -0.231 ns                       +0.114 ns, hold +0.051 ns
Round 2 input (sign-off's extraction)    -0.592 ns setup, -0.027 ns      -0.009 ns setup, -0.018 ns
                                         hold, 4 misses                  hold, 3 capacitance misses
Round 2 repair (its own estimate)        stopped (GRT-0703)              +0.101 ns, hold +0.050 ns
=======================================  ==============================  ==============================

The sign-off run ended in SIGNOFF FAIL with 27 checks passed
(``signoff.txt``). Slack failed on hold alone:

::

    fail hold/func/fast_1p32V_m40C: -0.066079 ns (at least 0), buffer/sram_address[6]$_DFFE_PN0P_/Q
         to buffer/bank_slice[1].memory/memory/A_ADDR[6]; 2 of 19161 endpoints miss, by 0.1299 ns in all
    fail hold/func/typ_1p20V_25C: -0.010376 ns (at least 0), ...; 2 of 19161 endpoints miss

=====================================  ==============================  ==============================
Item                                   ef64913                         f496c50
=====================================  ==============================  ==============================
Setup, slow                            -0.591 ns, 129 endpoints        +0.045 ns
Hold, every corner                     -0.027 ns at fast, 2 endpoints  -0.066 ns at fast, 2 endpoints
Slew and capacitance, every corner     4 capacitance pins (330 fF)     met
Clock slew, typical                    234 ps at 6 pins                met
Power, workload                        41.420 mW                       40.239 mW
=====================================  ==============================  ==============================

Setup, the electrical limits and clock slew are met. The hold misses are
``A_ADDR[6]`` of the SRAMs of banks 1 and 3 at the typical and fast
corners (-0.066 and -0.064 ns at fast). Those SRAMs, with bank 5's, are
clocked 0.45 ns later than the other four (own clock check below), so
their inputs need that much more hold, and the second
round's repair, which read +0.050 ns at fast on its estimates of the nets
it changed, left them 0.066 ns short on the extraction.

``make signoff`` then ran the own checks, which all passed except the clock
check: the scan flush through all nine chains, the four-state simulation,
the tree check (no clock cell without a clock pin), the outline (52.12%
for this netlist), the views' read-back, the pin access run and the power
breakdown (40.239 mW, equal to sign-off's). The clock check failed at the
slow and typical corners:

==========  =================  ==========  ==========================
Corner      Insertion (ns)     Skew (ns)   SRAM ahead of capture (ns)
==========  =================  ==========  ==========================
slow        1.889 to 2.832     0.944       0.025 to 0.084
typical     1.220 to 1.928     0.708       0.025 to 0.057
fast        0.836 to 1.387     0.551       0.009 to 0.027
==========  =================  ==========  ==========================

The same check on the routed database, before any repair round, read 1.905
to 2.833 ns at slow, so the rounds did not cause it. The latest pins are
the capture registers of banks 1 and 3, and the SRAMs of banks 1, 3 and 5
are clocked at 2.72, 2.72 and 2.53 ns against 2.24 to 2.27 ns for the
others. Sign-off's timing report shows why:

::

     5    0.862    0.209    0.212    1.369 ^ delaybuf_65_clk/X (sg13g2_buf_16)
     4    0.048    0.078    0.844    2.214 ^ clkbuf_leaf_5_clk/X (sg13g2_buf_16)
     2    0.020    0.139    0.245    2.459 ^ buffer/bank_slice[1].capture_gate/gate/GCLK

One ``buf_16`` drives the leaves of the capture gates over 862 fF of wire,
and the extraction reaches bank 1's leaf 0.84 ns after it (0.39 ns for bank
0's). The tree stage had timed this net on its estimate, 1.988 to 2.500 ns
at slow for the whole tree. No fix has been aimed at this cause yet; a
repeater per far leaf on that net, or a top tree that the builder clusters
by bank, are the next steps.

Trial 12 ran a third round, by hand, on the closing run's database and
sign-off's extraction of it, with the hold repair aiming at 0.15 ns in
place of 0.05 ns, and then sign-off's parasitics, slack, electrical and
clocks checks on the result.

==========================================  ====================  ====================
Figure                                      f496c50 (round 2)     Trial 12 (round 3)
==========================================  ====================  ====================
Hold endpoints under the margin, buffers    not read              1,454, 161 buffers
Repair's own estimate, hold at fast         +0.050 ns             +0.150 ns
Setup, slow (sign-off's extraction)         +0.045 ns             +0.028 ns
Hold, every corner                          -0.066 ns (fast)      +0.096 ns (fast)
Slew and capacitance, clock slew            met                   met (clock slew
                                                                  136 ps)
Clock skew at slow (sign-off's figure)      0.944 ns              0.946 ns
==========================================  ====================  ====================

Slack, electrical and clocks all pass on trial 12's database, so the hold
miss is a margin of the repair, not a limit of the design. From the commit
after this record the repair rounds aim hold at 0.15 ns; that change has
not yet run through ``make signoff``. The clock insertion and skew are as
before, since the round does not touch the tree. Trial 12 ran no own check.

A full sign-off run (``signoff run signoff/stc_detector.toml -j 8``, no
``--record``) on trial 12's database then ended in SIGNOFF FAIL with 28
checks passed, DRC, LVS, slack, electrical, clocks, gate-level simulation
and mutants among them. Only ``record`` failed, since that checkout's
``runs/signoff.csv`` still held the figures of ef64913 (setup -0.591 ns
recorded, +0.028 ns read; power 41.42 mW recorded, 40.394 mW read). This
run was by hand on a trial database and is not a sign-off of the design.

Attempts at each open miss's present cause now stand as follows. Hold at
the SRAM inputs of the late banks: three (the closing run's two rounds at
0.05 ns, and trial 12 at 0.15 ns, which met it). Clock insertion and skew
from the long net above the bank capture gates: none.

12. The clock net above the bank capture gates
----------------------------------------------

The cause of section 11's clock check failure was read on the third closing
run's databases. On sign-off's extraction of its final database at slow,
``delaynet_65_clk`` (driven by ``delaybuf_65_clk``, a ``buf_16``) carries
782 fF of wire and 862 fF in all; the placement estimate of the same net,
with the tree's Metal4 figure, was 335 fF of wire and 416 fF in all. Its
five loads are the leaf of banks 1 and 3, the leaf of banks 0 and 2, the
leaf of banks 4 and 6, the buffer that leads to bank 5's leaf and the leaf
of the loop's phase gate. The routed net is 3,966 um long: 441 um on
Metal2, 132 on Metal3, 1,136 on Metal4 and 2,257 on Metal5. Its global
route guide holds one Metal2 segment 418 um long (x 820.8 to 828.0 um, y
928.8 to 1,346.4 um), up the 150 um channel between the two SRAM columns.
Global routing run again by hand on the tree stage's database, with the
stage's settings, gave the same guides. The net is a clock net whose loads
are all buffers, which the router holds to the clock layers (Metal4 and
Metal5, ``set_routing_layers -clock``); why it left this segment on Metal2
was not found. Metal4 was 15.4% used over the block.

Slew at the net's loads at slow, on that extraction: 0.938 ns at the leaf of
banks 1 and 3, 0.501, 0.392, 0.389 and 0.354 ns at the others. The slowest
input of any other tree cell had 0.280 ns. The 594 clock pins below this
buffer were clocked 2.240 to 2.832 ns after the clock port at slow, the
other 8,612 at 1.889 to 2.425 ns, so the net set both the latest pin and
the skew.

The fix works from the extraction, in each repair round before the clock
leaves are mended (``flow/eco.tcl``, ``clock_trunks``, dfb4708): each
input of a tree buffer over 0.3 ns of slew at slow, slowest first, gets a
copy of its net's driver beside that driver, on the driver's own input net,
so that no level is added and each far cluster has a wire of its own. The
driver keeps at least one load and its input net no more than eight. The
rounds' convergence stop now also reads clock slew: a round's input
converges only with no register clock pin over 0.140 ns at typical and no
tree input over 0.3 ns at slow.

Trial 13 ran the first repair round of dfb4708 on the third closing run's
routed database and its first extraction, the same inputs as that run's
first round (the round read the same -0.668 ns setup, -0.437 ns hold and
49 misses), then the final views, sign-off's parasitics, slack, electrical
and clocks checks and ``make check-clock`` on sign-off's SPEF at each
corner. The round gave four copies of ``delaybuf_65_clk`` on its input net,
for the leaves of banks 1 and 3, of banks 0 and 2, of the loop's phase gate
and for the buffer ahead of bank 5; the leaf of banks 4 and 6 stayed on
the net.

==========================================  ====================  ====================
Figure                                      f496c50, round 1      Trial 13, round 1
==========================================  ====================  ====================
Repair's own estimate, setup and hold       +0.114 ns, +0.051 ns  +0.114 ns, +0.150 ns
Setup, slow (sign-off's extraction)         -0.009 ns             -0.021 ns, 2 endpoints
Hold, every corner                          -0.018 ns             +0.012 ns
Capacitance misses (slow)                   3                     2 (311.8, 307.4 fF)
Clock slew (sign-off's clocks check)        not read              passed
==========================================  ====================  ====================

The f496c50 column is that run's second-round input (section 11). The
clock check of trial 13's database on sign-off's extraction:

==========  =================  ==========  ==========================
Corner      Insertion (ns)     Skew (ns)   SRAM ahead of capture (ns)
==========  =================  ==========  ==========================
slow        1.889 to 2.402     0.513       0.027 to 0.088
typical     1.222 to 1.556     0.334       0.026 to 0.060
fast        0.838 to 1.088     0.250       0.009 to 0.028
==========  =================  ==========  ==========================

The check passed at all three corners: the latest pin at slow is 0.298 ns
inside 2.7 ns, against 2.832 ns in the closing run, and each SRAM leads
its capture registers. The SRAMs of banks 1, 3 and 5 are now clocked at
2.146 to 2.152 ns at slow against 2.017 to 2.066 ns for the others (0.45
ns apart before). The setup and capacitance misses are those that a second
round mends; trial 13 ran only the first. One attempt at the clock
insertion and skew's present cause, and it met them on the trial.
