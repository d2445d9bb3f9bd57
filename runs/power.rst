Workload power of f72a1a6
=========================

1. Run
------

The sign-off run of the routed database of f72a1a6 reported 87.93 mW on
the workload test (``test=workload``, 548.9 us of simulated time) at the
typical corner (1.20 V, 25 C), with every clock at its signed-off period.
The plan had estimated 15 to 25 mW. ``make power-breakdown`` repeats that
power analysis cell by cell and sorts the result by unit, by group and by
clock gate. It was run as follows, in 1 min 29 s on two threads::

   make power-breakdown POWER_FLOW_DIR=build/flow_b POWER_SIGNOFF_DIR=build/signoff_b \
       POWER_OUT_DIR=build/power_dev/breakdown POWER_LABEL="the sign-off run of f72a1a6"

``scripts/power_breakdown.tcl`` reads the database, the typical Liberty of
the cells, the sign-off run's copy of the SRAM Liberty, the run's typical
SPEF and the run's gate-level activity, and checks that every connected
signal pin carries the workload's activity. ``scripts/power_breakdown.py``
makes the tables and fails when its total is more than 0.5 % from the
sign-off figure. The split into leakage, internal and switching power and
the use of a simulated workload on the gate-level netlist, in place of a
vectorless toggle rate, follow "Fully power optimization flow from RTL to
GDS" (Gu et al., 2022), sections 1 and 2. The output is in
``runs/power.txt``. Its opening lines are::

   Figure               mW
   ---------------  ------
   This breakdown   87.934
   Sign-off report  87.934
   Difference       -0.000

``make power-breakdown-fails`` runs the script without an activity file,
then runs the tables on a cell report that was cut before its SRAM
section. Both stop, as intended::

   FAIL: build/power_dev/breakdown/fails/missing_activity.tcl can't be read
   FAIL: build/power_dev/breakdown/fails/power_cells.txt: sections missing: srams, totals, end

2. Where the power goes
-----------------------

The groups below match the sign-off report's own groups to the microwatt.
The clock network holds every buffer, inverter and gate from a clock port to
the clock pins.

=============  ========  =========  =======  =========  ======
Group          Internal  Switching  Leakage  Total      Share
=============  ========  =========  =======  =========  ======
Clock network  28.145    13.563     0.004    41.712 mW  47.4 %
Registers      32.683    1.042      0.006    33.731 mW  38.4 %
Combinational  3.316     7.061      0.011    10.388 mW  11.8 %
SRAM macros    2.091     0.009      0.003    2.103 mW   2.4 %
Total          66.235    21.675     0.024    87.934 mW  100 %
=============  ========  =========  =======  =========  ======

By unit, each clock network cell is shared out over the registers and SRAMs
below it. The trunk, which no unit can switch off, is therefore spread over
all of them.

========================  ======  =========  =====  =====  =========  ======
Unit                      Clock   Registers  Comb.  SRAM   Total      Share
========================  ======  =========  =====  =====  =========  ======
Pilot estimator           17.613  14.614     1.056         33.284 mW  37.9 %
Sample buffer with SRAMs  8.066   5.341      1.496  2.103  17.007 mW  19.3 %
Alamouti combiner         3.765   3.813      3.306         10.884 mW  12.4 %
Delay tracking loop       2.702   2.306      1.542         6.550 mW   7.4 %
Delay interpolators (2)   2.230   1.998      2.214         6.443 mW   7.3 %
Trellis detector          2.151   1.116      0.560         3.827 mW   4.4 %
The rest                  5.184   4.542      0.214         9.940 mW   11.3 %
========================  ======  =========  =====  =====  =========  ======

The rest is mainly the frame sequencer (5.10 mW), the register file
(1.87 mW), the register port (0.80 mW), the sample input (0.77 mW), the
output registers (0.69 mW) and the repair buffers on the input ports
(0.67 mW).

3. Clock gating
---------------

A register counts as gated when one of the 107 ``sg13g2_slgcp_1`` gates lies
on its clock path. The share of clock edges that reach a unit's registers
follows from each gate's output toggle rate over that of ``clk``.

========================  =========  =====  ===========  ===========
Unit                      Registers  Gated  Gated share  Edges taken
========================  =========  =====  ===========  ===========
Pilot estimator           2,976      0      0 %          100 %
Sample buffer with SRAMs  1,619      448    27.7 %       73.3 %
Delay interpolators (2)   748        744    99.5 %       34.0 %
Delay tracking loop       1,161      1,105  95.2 %       28.8 %
Alamouti combiner         1,178      751    63.8 %       38.1 %
Trellis detector          488        331    67.8 %       40.1 %
The rest                  1,009      0      0 %          100 %
Total                     9,179      3,379  36.8 %       69.8 %
========================  =========  =====  ===========  ===========

The gates that exist work as intended. The strobe gates of the
interpolators and the loop are open 32.4 % of the cycles (one in three, less
the input's pauses), the product gates 64.9 %, the SRAM capture gates 2.9 to
4.1 %, the combiner's store gates 1.3 to 2.5 % and the trellis decision
store 0.2 %. Each gate's open share equals the duty of its enable. The
whole table is in ``runs/power.txt``.

4. Why the block is above the plan
----------------------------------

The clock network alone draws 41.7 mW, more than the plan's upper figure.
Two causes add up. First, 5,800 of the 9,179 registers (63.2 %) have no
clock gate, so their leaf buffers and clock pins toggle in every cycle
whether or not they load. Second, 2,431 of the network's 2,585 buffers are
``sg13g2_buf_16`` (39.7 mW), and a buffer that drives clock pins has about
five of them (9,293 clock pins under 1,865 such buffers).

The register group is mainly the clock pins' internal power of the same
free-running registers. The estimator's 2,976 registers draw 14.6 mW, while
their outputs toggle 0.018 times a cycle on average. Its state register
(``estimator/state[1]``, high during the passes and the solve) has a duty of
7.8 % and ``estimator/state[0]`` 3.5 %, so the estimator works in at most
11.3 % of the cycles. The SRAMs are not the cause. They draw 2.1 mW, less
than the plan's 4.3 mW, with ``A_MEN`` high in 4.5 to 6.5 % of the cycles.

The activity comes from a simulation without cell delays, so glitch power
is left out, and the real figure is, if anything, higher.

5. Findings for power recovery after release 1.0
------------------------------------------------

The findings are listed below with their figures from this run. Each saving
is an estimate from these figures and has not been run. It counts the
registers' own power and the clock cells whose sinks are all such
registers, scaled by the share of cycles in which the new gate would stay
shut. The trunk above them is not counted.

====  ============================================  ==========================================  ==============
No.   Finding                                       Figure                                      Saving
====  ============================================  ==========================================  ==============
1     The estimator has no clock gate and is        2,976 registers, 33.3 mW, at most 11.3 %    about 24 mW
      clocked in every cycle while idle.            of cycles busy (14.6 mW own, 12.2 mW in
                                                    its own clock subtrees)
2     The buffer's prefetch ring, estimator         1,171 registers, 5.2 mW own and 4.8 mW      up to 10 mW
      entries, read and write data registers run    in own subtrees, 0.032 toggles a cycle
      free (``path_ring`` 512, ``est_entry`` 256).
3     The sequencer, register file, the register    922 registers on ``clk``, 4.4 mW own and    up to 6.6 mW
      port's ``clk`` side, sample input and output  2.3 mW in own subtrees, 0.013 toggles a
      registers run free, and most of them load     cycle
      once a frame or less.
4     Operands toggle into idle multipliers. The    393 registers at 0.255 toggles a cycle,     not estimated
      combiner's operand, partial product and sum   2.6 mW own, combiner logic 3.3 mW,
      stages load in every cycle, and idle slots    ``operand_valid`` high in 48.1 % of
      select path 0's operands.                     cycles
5     The clock tree is built of ``buf_16``.        2,431 cells, 39.7 mW, about five clock      not estimated
                                                    pins a leaf driver
6     Tree cells with no clock pin below them       751 dummy loads with open outputs,          about 2.6 mW
      toggle at the full clock rate.                2.21 mW, and 23 cells in chains that
                                                    end in no clock pin (22 of them
                                                    ``buffer/delaybuf_*`` off three
                                                    leaves), 0.43 mW
====  ============================================  ==========================================  ==============

Findings 1 to 3 are the largest. A gate for the estimator, enabled while its
state is not idle, and gates for the buffer's and the sequencer's register
groups on their load enables, would be placed like the existing ones. The
ungated tree sits behind six delay buffers that balance it against the gated
branches, so a gate in their place should not lengthen the insertion delay.
This was not tried. Finding 4 needs the operand registers to hold when no
operation is issued. Finding 5 trades against the insertion limit, which
leaves 0.09 ns of margin at the slow corner, so smaller leaf drivers must be
tried with the clock check. Finding 6 needs the skew checked again once the
loads and chains are removed. "Fully power optimization flow from RTL to
GDS" (Gu et al., 2022), section 3.2, repeats the workload's activity at
every stage of the flow, and each change above should likewise be judged by
this breakdown on a new sign-off run.

Even the savings of findings 1 to 3 and 6 together (about 43 mW, which do
not overlap) would leave about 45 mW, so the plan's 15 to 25 mW also depends
on findings 4 and 5.

6. Not checked
--------------

Only the typical corner was analysed, as sign-off does. The savings above
are estimates and no changed design was run. The clock tree's share per
unit is a division by sink count, not a measurement. OpenSTA reports an
instance's internal power as one figure, so the clock pin's part of a
register's power was not separated. The duties it prints have three
decimals.
With the kit's own SRAM Liberty in place of the run's copy, 1,231 pins
lost their activity (the first one reported was a bank's capture register
input) and the script stopped, so the run's copy is read.

7. Closing run
--------------

``make signoff`` at 770def6 runs the breakdown on its own sign-off run
(default folders). It matched the sign-off figure of 87.825 mW to the
microwatt, with the same split as above within 0.3 mW a group: clock
network 41.568 mW, registers 33.663 mW, combinational logic 10.499 mW and
the SRAMs 2.096 mW. Its output is in ``power_closing.txt``. The findings
above stand for that database too, since the changes after f72a1a6 touched
the bank mux's routing and no clock gate.

8. Clock gating throughout
--------------------------

The RTL of 33e45d8 puts the estimator, the buffer's rings, entries and data
registers, the sequencer, the register file, both sides of the register
port and the sample input and output registers behind clock gates on their
load enables (specification, section 7.4). The sign-off run of ``make
signoff`` at ef64913 gave 41.420 mW for the workload at the typical corner,
that of the third closing run at f496c50, on the same RTL, 40.239 mW, and
that of the fourth closing run at dfb4708 (release 1.1, same RTL)
40.413 mW, which ``make power-breakdown`` on that run matched. The closing
run of release 1.2 at e10ab16 (RTL of 1fdb1b7, detector 1.2) gave
35.637 mW, and ``make power-breakdown`` on that run matches it to the
microwatt (``power_gated.txt``, now the report generated by that run). The
table compares them with the closing run of release 1.0 by group.

=============  ===============  ===============  ===============  ===============  ===============
Group          770def6 (mW)     ef64913 (mW)     f496c50 (mW)     dfb4708 (mW)     e10ab16 (mW)
=============  ===============  ===============  ===============  ===============  ===============
Clock network  41.568 (47.3%)   16.157 (39.0%)   14.971 (37.2%)   15.019 (37.2%)   12.755 (35.8%)
Registers      33.663 (38.3%)   12.963 (31.3%)   12.947 (32.2%)   12.940 (32.0%)   10.797 (30.3%)
Combinational  10.499 (12.0%)   10.205 (24.6%)   10.225 (25.4%)   10.359 (25.6%)   9.985 (28.0%)
SRAM macros    2.096 (2.4%)     2.096 (5.1%)     2.096 (5.2%)     2.096 (5.2%)     2.099 (5.9%)
Total          87.825           41.420           40.239           40.413           35.637
=============  ===============  ===============  ===============  ===============  ===============

dfb4708 differs from f496c50 in its repair rounds only (four copies of one
clock buffer, hold repaired to 0.15 ns and the rounds' other cells), which
add 0.17 mW. The clock network of f496c50 draws 1.2 mW less than that of ef64913. Its
tree on ``clk`` holds 2,225 ``sg13g2_buf_16`` and 125 ``sg13g2_buf_8``,
against 2,496 and 42 (``make check-tree``). By unit, from 770def6 to ef64913, the estimator fell from 33.538 to
4.939 mW (4.884 mW at f496c50, 4.908 mW at dfb4708), the sample buffer with its SRAMs from
16.673 to 7.660 mW (7.375 and 7.418 mW) and the rest (sequencer, register file,
port, sample input and output registers) from 10.001 to 1.534 mW. The
interpolators, loop, combiner and trellis were already gated and stayed
within 0.5 mW of their figures. The clock tree check counts 8,432 of 9,286
registers behind a gate (90.8%), against 3,379 of 9,179 in release 1.0, and
the gate open share measurement gives 8.72% as the mean share of workload
cycles in which a gate is open (``gate_share.txt``). The remaining
free-running groups are listed with their load share in the
specification, section 7.4.

Release 1.2 draws 4.776 mW less than release 1.1 (35.637 against
40.413 mW). The clock network accounts for 2.264 mW of the drop, the
registers for 2.143 mW and the combinational cells for 0.374 mW, and the
SRAMs moved by 0.003 mW. By unit, the combiner fell from 9.976 to 5.548 mW, the
trellis from 3.601 to 3.061 mW, the interpolators from 6.548 to 6.240 mW
and the loop from 6.509 to 6.326 mW, while the sample buffer with its SRAMs
rose from 7.418 to 7.866 mW and the estimator from 4.908 to 5.035 mW. The
registers behind a clock gate, as the two reports count them, are listed
below for the units that changed most.

=================  ===============  ===============  ============  ============
Unit               Gated, dfb4708   Gated, e10ab16   Edges taken,  Edges taken,
                                                     dfb4708       e10ab16
=================  ===============  ===============  ============  ============
Alamouti combiner  751 of 1,178     1,014 of 1,038   38.1%         19.2%
Trellis detector   331 of 488       645 of 658       40.1%         16.0%
All units          8,432 of 9,286   9,050 of 9,341   18.7%         14.8%
=================  ===============  ===============  ============  ============

The combiner's and trellis's registers on ``clk`` without a gate fell from
427 and 157 to 24 and 13, and their own power with their share of the clock
network from 5.265 and 1.900 mW to 0.467 and 0.237 mW. The clock network of
e10ab16 holds 2,232 ``sg13g2_buf_16`` (11.310 mW), 139 ``sg13g2_buf_8``
(0.968 mW) and 157 clock gates (0.478 mW), against 2,261 (13.844 mW), 125
(0.776 mW) and 144 (0.399 mW) in release 1.1.

9. Clock tree sized by load
---------------------------

The tree of release 1.2 is ``sg13g2_buf_16`` at every level. Its 1,848
leaf buffers drive five clock pins each on a median net of 75 um, and each
one's input is 17.0 fF against 2.6 fF for ``sg13g2_buf_2``, with four
times the internal energy of ``sg13g2_buf_4`` per edge. The trials below
were judged at the clock tree stage with ``scripts/tree_power.tcl``, which
reads the tree database with placement parasitics and the workload activity
of the 1.2 sign-off run. On 1.2's own tree database it reads 13.11 mW for
the clock network, against 12.755 mW from sign-off on the routed database,
so its figures are compared with each other only. Insertion and skew are
those of the slow corner on placement parasitics, where 1.2's tree reads
2.149 to 2.617 ns and 0.467 ns.

The first trial gave the tree builder ``sg13g2_buf_4`` for its sink
clusters. It kept 1,389 ``sg13g2_buf_16`` in the levels above them and
balanced the slower leaves with more levels, so the latest pin moved to
2.848 ns. The other experiments resized 1.2's tree database in place and
read it again in a fresh session. A first pass that chose each size from
the timer's slew after every swap was unusable, because a swap drops the
net's estimated parasitics and the timer then reads the net without wire.
The same tree read afresh clocked its latest pin at 5.3 ns.

The table gives the experiments. Leaf nets are measured by the half
perimeter of their pins.

=====================================================  ========  ==============  =====  ========
Tree                                                   Clock mW  Insertion (ns)  Skew   Kept
=====================================================  ========  ==============  =====  ========
Release 1.2, every level ``buf_16``                    13.11     2.149 to 2.617  0.467  -
Builder with ``buf_4`` sink clusters (trial 1)         10.88     2.279 to 2.848  0.569  no
Leaves up to 200 um made ``buf_4``                     9.10      2.107 to 2.621  0.514  no
Leaves up to 200 um made ``buf_2``                     8.52      2.101 to 2.608  0.507  no
Longer leaves and inner nets to 300 um ``buf_8``       7.51      2.107 to 2.649  0.542  yes
Every inner level ``buf_8``                            not read  2.250 to 2.993  0.743  no
=====================================================  ========  ==============  =====  ========

The kept rule is ``clock_trim::size_by_load`` in ``flow/clock_trim.tcl``,
which the tree stage runs before its clock trim. Leaves on nets up to
100 um take ``buf_2``, up to 200 um ``buf_4`` and beyond that ``buf_8``,
since a ``buf_2`` leaf on a long net raised the clock slew. The second
trial ran the tree stage with it on 1.2's scan database. Its tree holds
1,412 ``buf_2``, 354 ``buf_4``, 458 ``buf_8`` and 128 ``buf_16``, and the
clock network reads 7.58 mW against 13.11 mW. Two further steps on that
tree were rejected. Inner nets up to 450 um as ``buf_8`` moved the latest
pin to 2.730 ns, and ``buf_8`` inner buffers on nets up to 100 um made
``buf_4`` moved it to 2.885 ns.

===========================  ==================  ==================
Stage figure                 Release 1.2 (slow)  Trial 2 (slow)
===========================  ==================  ==================
Tree, insertion after trim   2.149 to 2.617 ns   2.107 to 2.677 ns
Tree, skew (slow/typ/fast)   0.467/0.435/0.428   0.570/0.419/0.404
Tree, setup after repair     -0.864 ns           -0.750 ns
Tree, hold (fast)            +0.100 ns           +0.099 ns
Global route, setup          -0.816 ns           -0.847 ns
Global route, overflow       0                   0
===========================  ==================  ==================

At global routing the second trial has one slew and capacitance miss, on
``buffer/upper_east_data[40]``. Its ``sg13g2_o21ai_1`` drives the channel
mouth buffer ``mux_mouth_109`` 715 um away, and reads 0.38 pF against the
0.30 pF limit with 5.7 ns of slew. The stage does not repair it, so it is
left to the first repair round. Trial 2 was not routed.

The tree stage of the closing run at 85c0106, on the power RTL, ended at
2.072 to 2.758 ns and 0.686 ns of skew at the slow corner. The latest pins
are the loop's ``delay1`` registers under the step gate, whose 181
registers span the die. Their last leaf (``clock_far_leaf_11``) hangs on a
single-load net of 1,225 um and was sized ``buf_2`` before the clock
trim moved registers onto it. A third trial on that closing run's scan
database sized the tree again after the trim (branch ``clock-sizing``,
not merged). It resized 17 cells, and the latest pin moved only from
2.758 to 2.754 ns, because the 1,225 um wire above the leaf, not the
leaf, takes most of the 0.3 ns. The cause is the spread of the step
gate's registers, which the placement does not hold together.

10. Closing run of 85c0106
--------------------------

``make signoff`` at 85c0106 built the tree sized by load (section 9) and
the power RTL (``runs/power_rtl.rst``) from an empty build folder. Its
sign-off run passed and gave 26.833 mW for the workload at the typical
corner, and ``make power-breakdown`` on that run matches it to the
microwatt (``power_85c0106.txt``). The table compares it with release 1.2
by group.

=============  ===============  ===============  ==========
Group          e10ab16 (mW)     85c0106 (mW)     Change
=============  ===============  ===============  ==========
Clock network  12.755 (35.8%)   6.356 (23.7%)    -6.399
Registers      10.797 (30.3%)   9.240 (34.4%)    -1.557
Combinational  9.985 (28.0%)    9.138 (34.1%)    -0.847
SRAM macros    2.099 (5.9%)     2.099 (7.8%)     0.000
Total          35.637           26.833           -8.804
=============  ===============  ===============  ==========

The clock network meets its budget of 7.5 mW, and the block misses its
budget of 25 mW by 1.833 mW. The tree's cells are listed below by master.

================  ===============  ===============
Cell              e10ab16          85c0106
================  ===============  ===============
``buf_16``        2,232, 11.310    134, 1.943
``buf_8``         139, 0.968       504, 2.512
``buf_4``         none             328, 0.622
``buf_2``         none             1,459, 0.854
``slgcp_1``       157, 0.478       158, 0.425
================  ===============  ===============

Counts are followed by milliwatts. The sizing accounts for most of the
clock network's fall: on release 1.2's netlist it took the tree stage's
figure from 13.11 to 7.58 mW (section 9). The rest of that fall and the
fall of the registers and logic come from the RTL's gates. The share of
clock edges that reach the registers fell from 14.8% to 11.5%, and the
interpolators' from 34.0% to 24.0%, the loop's from 27.2% to 16.0% and
the estimator's from 8.3% to 5.5%, with every one of the estimator's
3,082 registers now behind a gate. By unit the figures are as follows.

========================  ============  ============  ==========
Unit                      e10ab16 (mW)  85c0106 (mW)  Change
========================  ============  ============  ==========
Pilot estimator           5.035         3.125         -1.910
Sample buffer with SRAMs  7.866         6.932         -0.934
Delay interpolators (2)   6.240         4.657         -1.583
Delay tracking loop       6.326         4.318         -2.008
Alamouti combiner         5.548         4.230         -1.318
Trellis detector          3.061         2.350         -0.711
The rest                  1.561         1.222         -0.339
========================  ============  ============  ==========

The sample buffer and the combiner changed no RTL beyond the combiner's
selects, so their fall (2.3 mW together) is mainly that of their clock
trees. The estimator, loop and interpolators fell by 5.5 mW together,
against the RTL-level estimate of 0.7 to 3.0 mW for their changes, so
their trees took the larger part there too. The units' shares of the
clock network are divided by sink count, so this split is approximate.

The 1.833 mW that remain lie in the registers (9.240 mW, of which 8.384
internal) and the logic (9.138 mW, of which 6.048 switching). Two kinds
of attempt were made at the power as a whole, the tree's sizing and the
RTL's gates. For the datapath stages that feed most of the logic's
switching (the combiner's operand, product and sum stages, the loop's
coefficients and products and the estimator's lanes), a finer enable was
judged from the gate share measurement not to pay (``runs/power_rtl.rst``),
and no change was made there, so the remaining cause has had one attempt.

11. What the remaining 1.8 mW is made of
----------------------------------------

The cells of 85c0106's power breakdown (``power_cells.txt`` of its own
checks, the typical corner on the workload) were summed by master and, for
buffers, by the name that the step which made them gives. The registers
are 9,241 ``sg13g2_sdfrbpq_1`` and 103 ``sg13g2_sdfrbpq_2``, which draw
8.980 and 0.260 mW. Their internal power is 8.384 mW although only 11.5%
of the clock edges reach them, because a register's data pin and its
master latch switch with every change of its input while its gate is shut
(0.020 pJ a ``D`` transition in the Liberty). The buffers that repair put
on data nets draw 3.07 mW of the logic's 9.138 mW, as listed below.

============================  =====  ======  ======================================
Buffers                       Cells  mW      Made by
============================  =====  ======  ======================================
``fanout*`` ``buf_1``         5,924  1.065   placement's repair, fanout limit of 8
``fanout*`` ``buf_2/4/8/16``  2,704  0.667   placement's repair
``wire*`` ``buf_8/16``        339    0.749   long-wire repair
``sram_input*`` ``buf_8``     150    0.309   SRAM input slew
``hold*`` ``dlygate4sd3_1``   1,878  0.279   hold repair, 0.1 and 0.15 ns margins
============================  =====  ======  ======================================

The fanout trees follow from the kit's fanout limit of 8, which sign-off
holds, and the long-wire and SRAM input buffers from its slew limits, so
none of them can be taken out without a limit being missed. The SRAM
clock chains are the one group in the clock network that sees every
clock edge whatever the workload does: 35 ``buf_8`` at 0.354 mW, five in
front of each SRAM to let its clock lead the bank's capture registers.

12. Third attempt: SRAM clock chains of ``buf_2``
-------------------------------------------------

The chains were built of ``buf_2`` instead (``flow/cts.tcl``, b5db0d6).
Trial 16 ran the tree stage of b5db0d6's scripts with and without the
change on the scan database of 85c0106, and read each tree database with
``scripts/tree_power.tcl`` and 85c0106's sign-off activity. Figures are
on placement parasitics.

===========================  =================  =================
Figure                       ``buf_8``          ``buf_2``
===========================  =================  =================
Clock network                6.718 mW           6.461 mW
Whole block                  27.17 mW           26.92 mW
Buffers in each chain        5                  5
SRAM clock slew at slow      not read           52 to 59 ps
SRAM lead over its capture   0.077 to 0.090 ns  0.074 to 0.091 ns
===========================  =================  =================

The lead is that of the slow corner on the tree stage's estimates. A
lightly loaded ``buf_2`` is about as fast as a ``buf_8`` driving the next
``buf_8``, so each chain kept its length.

The change takes 0.26 mW, about a seventh of the miss. It is the third
recorded attempt at the block's power after the tree's sizing (section 9)
and the RTL's gates (``runs/power_rtl.rst``). The closing run's figure is
given in section 13.

13. Closing run of 383d144, release 1.3
---------------------------------------

``make signoff`` at 383d144 built the SRAM clock chains of ``buf_2`` and
the skew fixes of ``runs/closure.rst``, sections 18 and 19, from an empty
build folder. Its sign-off run gave 26.587 mW for the workload at the
typical corner, and ``make power-breakdown`` matches it
(``power_383d144.txt``). The table compares it with release 1.2 and with
85c0106 by group.

=============  ==============  ==============  ==============  ==========
Group          e10ab16 (mW)    85c0106 (mW)    383d144 (mW)    From 1.2
=============  ==============  ==============  ==============  ==========
Clock network  12.755          6.356           6.113           -6.642
Registers      10.797          9.240           9.232           -1.565
Combinational  9.985           9.138           9.143           -0.842
SRAM macros    2.099           2.099           2.099           0.000
Total          35.637          26.833          26.587          -9.050
=============  ==============  ==============  ==============  ==========

The clock network fell by 0.243 mW from 85c0106, about what the tree
stage read for the chains (0.26 mW, section 12). Its ``buf_8`` cells fell
from 504 to 471 (2.512 to 2.154 mW), while the skew repair's stronger
leaves and ``buf_2`` delays added 17 ``buf_4`` and 32 ``buf_2``. By unit
the figures are as follows.

========================  ============  ============  ============
Unit                      e10ab16 (mW)  85c0106 (mW)  383d144 (mW)
========================  ============  ============  ============
Pilot estimator           5.035         3.125         3.127
Sample buffer with SRAMs  7.866         6.932         6.688
Delay interpolators (2)   6.240         4.657         4.668
Delay tracking loop       6.326         4.318         4.302
Alamouti combiner         5.548         4.230         4.236
Trellis detector          3.061         2.350         2.348
The rest                  1.561         1.222         1.218
========================  ============  ============  ============

The clock network meets P2 with 6.113 mW. The block misses P1 by
1.587 mW after three recorded attempts: the tree's sizing (12.755 to
6.356 mW of clock network), the RTL's gates, and the SRAM clock chains
(0.246 mW). What remains is the registers' data-pin and latch power and
the repair buffers of section 11, which the kit's limits hold in place.
