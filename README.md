# stc_detector

`stc_detector` is the space-time coded SOQPSK-TG detector of a two-antenna
aeronautical telemetry ground receiver, built as a hard macro on IHP SG13G2.
It buffers each frame in seven 512 x 64 SRAMs, estimates both channel gains
and delays from every 128-bit pilot by least squares, tracks both delays with
two fractional-delay interpolators, combines the Alamouti blocks and decides
the bits on a four-state trellis. It runs on one 115.2 MHz clock at
38.4 Msample/s, with a 50 MHz register port.

![Routed design, cells coloured by unit](runs/final.png)

The picture shows the routed and repaired database of `make signoff` at
commit 2c25242 (the chain drain's RTL, signed off from a clean build, not
released): the SRAM rows at the north-west with the 150 um column gap
between them, each bank's capture registers in a row along its pins, the
estimator (green) in the middle, and the buffer's channel logic (yellow)
in the channels and the gap.

**The chain drain's RTL (04651ba) is signed off at 2c25242, from a clean
build, but not released.** Commit 04651ba changes the RTL so that a block
ends without further input: in releases up to 1.4 the chain behind the
buffer advanced only on input strobes, so a stream that ended or paused
within 16 samples of a block's 6,400th strobe kept the block's last five
bytes and its `BLOCK_COUNT` back. The RTL now runs the chain on its own
three-cycle tick from that strobe (specification 5.1), and the cases
`stream_end_0` and `stream_end_15` test it. The change was made by a new
run of the flow, not by an ECO on release 1.4's layout, so no ECO script
or metal patch belongs to it. `make signoff` ran at 2c25242 in a clean
checkout, from an empty build folder, at 8 threads, and ended in
**SIGNOFF PASS** with 29 checks passed (`runs/signoff.txt`, figures in
`runs/signoff.csv`). Setup was +0.022 ns at slow, hold +0.029 ns, and
clock slew 133 ps at typical. Every project check passed: scan flush,
four-state, the clock check at every corner (skew 0.497 ns and insertion
2.045 to 2.543 ns at slow), outline, tree, views with their read-back,
pin access and the power breakdown (`runs/closure.rst`, section 27). The
main bench is the locked one of 06b19f2, which also times every byte
against the block's strobes; it catches 26 of 30 mutants and 16 of 20
alone. `signoff run --release` on the same build ended in **SIGNOFF
PASS** with 30 checks passed (`runs/release_2c25242.txt`). The block
draws **26.944 mW** on the workload (clock network 6.282 mW). That is
over release 1.4's 26.587 mW, which a release of this change must not
exceed, so no release 1.5 is made. Release 1.4 below
remains the latest release, with the RTL before this change.

The design of release 1.4 is **signed off**: **release 1.4 is commit
195d50d**. `make signoff` built it from an empty build folder, with the
checkout at 195d50d from the start of the make to the end of the release
run, and its sign-off run ended in **SIGNOFF PASS** with 29 checks passed
(`runs/signoff.txt` and `runs/signoff.csv` at 195d50d). `signoff run
--release` on the same build then ended in **SIGNOFF PASS** with 30
checks passed (`runs/release.txt`). Release 1.4 is release 1.3 (383d144)
built with global routing's fitted estimate and the route start:
detailed routing started at -0.196 ns of setup on that estimate, within
the route start's limit of 0.2 ns at the time, and the first repair round's input read -0.229 ns on
sign-off's extraction. Every database up to detailed routing is identical
byte for byte to 383d144's, the GDS holds the same layout (only its
dates differ), and all 93 figures of the sign-off report are 383d144's
(`runs/closure.rst`, section 22). Its figures are therefore those of
release 1.3 below and in the 383d144 column of the targets table.

Release 1.3 was signed off the same way at 383d144. Setup at the slow corner (+0.027 ns), hold at every
corner (+0.079 ns at fast), every slew and capacitance limit, clock slew
(134 ps at typical), DRC (the kit's main rules), LVS, equivalence,
crossings, gate-level simulation of all twelve runs on both netlists,
mutants, coverage, IR drop (0.16%) and power passed, and so did every one
of the project's own checks: the latest clock pin at the slow corner is
2.553 ns against 2.7 ns, the skew 0.550 ns at slow, 0.319 ns at typical
and 0.210 ns at fast against 0.6 ns, and no clock cell is left without a
load. The repair rounds met their stop on sign-off's extraction at the
input of the third round (`runs/closure.rst`, section 20). The kit's
extra DRC rules passed on that layout in a run of their own
(`runs/closure.rst`, section 21).

Releases 1.3 and 1.4 draw 26.6 mW on the workload, of which 6.1 mW is the clock
network, against 35.6 mW in release 1.2. It meets the clock network's
budget of 7.5 mW (P2) and misses the block's budget of 25 mW (P1) by
1.6 mW after three recorded attempts (section Power work toward release
1.3).

Releases 1.2 to 1.4 carry detector 1.2 (next section): it detects at every gain
phase between the two antennas, and its model needs 10.69 dB of Eb/N0 at a
bit error rate of 1e-4 in the worst of four phases, where release 1.1
needed about 15 dB at 0 degrees and lost the link near 90 degrees. Two of
the detector's targets are still missed in the model (the delay difference
F2 and the spread of F3, under Status).

## Detector 1.2

Detector 1.2 changes the function so that the block detects at every gain
phase between the two antennas and comes within 2.5 dB of coherent OQPSK.
The model changed first (1081f53, d7172ee) and the RTL follows it bit for
bit (8b4e12e): a nine-tap rail filter on each interpolated path, a combiner
that forms only the observed samples, a four-state trellis over two bit
chains with linear branch metrics, and a timing error taken on the
Alamouti-combined samples in the tracking loop (specification, sections
4.3 and 4.5 to 4.7). The cases were regenerated and five new ones added
(dc22ad5); all twelve bench runs pass bit-exact at RTL.

The model's figures (`model/detection_limits.py`, specification
section 4.11) are listed below.

| Target | Limit | 1.1 (dfb4708) | 1.2 model (2dac963 onward) |
|---|---|---|---|
| F1 gain phase 0 to 345 degrees, ratios 1:1, 2:1, 1:2, each antenna alone, noiseless | no bit error | 448 errors at 90 degrees | no bit error in 120 frames |
| F2 delay difference -1 to +1 sample, every 45 degrees, noiseless | no bit error | errors beyond 50 degrees | none within 0.5 sample; 6 to 66 a frame at 0.75 and 1 sample near 90 and 270 degrees |
| F3 Eb/N0 at 1e-4, equal gains, 0/45/90/135 degrees | <= 10.9 dB, spread <= 0.5 dB | about 15 dB at 0 degrees, no lock at 90 | 10.69 / 10.25 / 9.92 / 10.26 dB (one antenna 10.02), spread 0.76 dB |
| F4 drift, drift_fast, gain_change at 90 and 135 degrees, noiseless | no bit error | not met | no bit error |

F1 and F4 are met. F2 and the spread of F3 are open (Status, below).

On the 1.2 RTL of e10ab16 the sign-off run passed the bench (all twelve
runs bit-exact, 16 of 16 items), gate-level simulation of the same runs on
both netlists (24 of 24), the mutant draw (27 of 30 and 17 of 20) and
coverage (99.01% of lines, 97.71% of branches). `make ci` passed at
a77a29b from an empty CI folder (6 passed, 0 failed), the gate hold test
caught all 149 clock gates (`runs/gate_hold.txt`), and the four-state
check passed 4 of 4 in the closing run's own checks
(`doc/verification.rst`, sections 7 and 10).

Six closing runs of `make signoff` were started, each from an empty build
folder in a checkout of its own (`runs/closure.rst`, section 14). The
sixth made release 1.2.

| Start | Ended | Cause |
|---|---|---|
| ca7a1ed | stopped in placement | mutant draw 23 of 30; two cases added |
| 769b4f9 | stopped in synthesis | loop step of 277/256 sample in one strobe; step held to half a sample |
| 2dac963 | error in the clock tree stage | clock trim on an empty list; placement -0.336 ns on the filter's one-stage sum |
| 83982b2 | stopped in the third repair round | -0.638, -0.288, -0.727 ns on sign-off's extraction, trellis add-compare-select |
| 1fdb1b7 | error in the first repair round | clock leaf fix named a pin already moved (fixed at 5bd872a) |
| e10ab16 | SIGNOFF PASS, release SIGNOFF PASS | repair rounds met their stop at the fourth round's input (+0.057 ns setup, +0.108 ns hold) |

The build of 1fdb1b7 was resumed at 5bd872a from its routed database as a
trial, which cannot make a release since its checkout moved and its folder
was not empty. The machine stopped in its third repair round. The closing
run at e10ab16 has the same RTL, flow scripts and constraints as that
trial, with four repair rounds in place of three, and repeated the trial's
figures up to the third round's input (-0.028 ns).

## Power work toward release 1.3

Release 1.2 draws 35.6 mW on the workload, against the block's budget of
25 mW and the clock network's 7.5 mW (specification section 11.4). Three
changes were made for power, with the same function and schedule. The
first two are described here, the third (SRAM clock chains of `buf_2`)
below with the skew fixes.

- The clock tree is sized by load after the tree builder
  (`clock_trim::size_by_load`): leaf buffers become `buf_2`, `buf_4` or
  `buf_8` by the length of their net, and inner buffers on nets up to
  300 um `buf_8`, where release 1.2 used `buf_16` at every level. On
  release 1.2's netlist it took the tree's power at the tree stage from
  13.11 to 7.58 mW (`runs/power.rst`, section 9).
- Six RTL changes gate more of the clock (RTL freeze section, below, and
  `runs/power_rtl.rst`), among them the loop's path addresses, which ran
  free against the gating rule.

Beside them, global routing holds clock trunk nets to Metal4 and Metal5
(`runs/closure.rst`, section 15), a schedule bench catches mutant 106 of
the 1.2 draw (`runs/mutants.rst`), `make clock-layers` reports every clock
net's wire by layer, `runs/clock_tree.png` draws the tree on the layout,
and `runs/route.rst`, section 8, compares global routing's estimate with
sign-off's extraction.

`make signoff` at 85c0106 ran from an empty build folder with the
checkout at that commit throughout. Its sign-off run ended in **SIGNOFF
PASS** with 29 checks passed (`runs/signoff_85c0106.txt`, figures in
`runs/signoff_85c0106.csv`, written by `--record`), at 26.833 mW for the
workload, of which 6.356 mW is the clock network (`runs/power_85c0106.txt`).
Setup is +0.064 ns at slow and hold +0.102 ns at fast, the repair rounds
met their stop at the third round's input, and the clock slew at typical is
137 ps. Two of the project's own checks failed, so the make ended with
status 2 and the run is **not a release**:

- The clock skew at the slow corner is 0.689 ns against 0.6 ns (typical
  0.480 ns, fast 0.345 ns, insertion 1.942 to 2.631 ns at slow). The
  latest pins are the loop's `delay1` registers under its step gate, whose
  registers span the die (`runs/closure.rst`, section 16).
- One clock cell drives nothing: the first repair round moved every load
  of a far leaf to copies of it. The repair now removes such a leaf, which
  no flow run has exercised yet.

`signoff run --release` on the same build then ended in **SIGNOFF PASS**
with 30 checks passed (`runs/release_85c0106.txt`). It does not judge the
project's own checks, so the skew miss and the dead clock cell stand.
The clock network meets P2, and the block misses P1 by 1.8 mW
(`runs/power.rst`, section 10).

The skew's cause was a leaf that the tree stage hangs one level below
another for registers far from the rest of their gate's, here 1.1 mm
from its driver (`runs/closure.rst`, section 18). Since b5db0d6 the tree
stage moves each leaf that comes more than 0.5 ns after the tree's
earliest pin one level up, or gives it a stronger buffer (skew 0.686 to
0.522 ns at slow on the tree's estimates, trial 14), and the repair
rounds go on until the skew at slow on sign-off's extraction is within
0.55 ns, moving late leaves up, sizing them up and putting a `buf_2` in
front of early ones. A far-pin group that would empty a leaf now gets a
`buf_8` below it, so no leaf is left without a load. The SRAM clock
chains are `buf_2` (0.26 mW less at the tree stage, trial 16), the third
recorded attempt at P1 (`runs/power.rst`, sections 11 and 12).

The first closing run at b5db0d6 read a skew of 0.612, 0.606 and
0.576 ns at the inputs of its first three repair rounds, and the third
round stopped with EST-0104, because one buffer swap after the
parasitics estimate was its only fix (`runs/closure.rst`, section 19).
383d144 estimates the parasitics again after the fixes and delays the
early leaves from the latest pin.

The closing run at 383d144 is release 1.3 (top of this file). Its rounds
read a skew of 0.612, 0.552 and 0.550 ns and met their stop at the third
round's input, and its clock check gives 2.003 to 2.553 ns at slow
(`runs/closure.rst`, section 20, `runs/clock_383d144.txt`). Its workload
power is 26.587 mW, with 6.113 mW in the clock network
(`runs/power_383d144.txt`, `runs/power.rst`, section 13).

## Releases

Release 1.4 is commit 195d50d, described above: release 1.3's design and
layout, built by a flow whose global-route stage reads the fitted
estimate and whose detailed routing starts only within 0.2 ns of met on
it. Its verdict lines are in `runs/signoff.txt` at 195d50d and in
`runs/release.txt`, and `doc/integration.rst` describes it.

Release 1.3 is commit 383d144. Its verdict lines are in `runs/signoff.txt`
and `runs/release.txt` at 383d144. It has the function,
pins, outline, supply straps, clocks and modes of release 1.2, with the
clock tree and gating of the power work. Its hand-off views (`make
views`) passed their read-back and the chip-level pin access run in its
own checks, and `doc/integration.rst` gives the chip team its outline,
pins, budgets, clocks, power and unchecked rules.

Release 1.2 is commit e10ab16. Its sign-off run ended in SIGNOFF PASS
with 29 checks passed and its release run in SIGNOFF PASS with 30
(setup +0.057 ns, 35.6 mW); the verdict lines are in `runs/signoff.txt`
and `runs/release.txt` at e10ab16, and its datasheet is
`doc/integration.rst` at that commit. Its hand-off views passed their
read-back and the chip-level pin access run (`runs/views.rst`, section
10). Its outline, pins, supply straps, clocks and modes are those of
release 1.1.

Release 1.1 is commit dfb4708. `make signoff` built it from an empty build
folder and its sign-off run ended in SIGNOFF PASS with 29 checks passed;
`signoff run --release` on the same build then ended in SIGNOFF PASS with
30 checks passed (setup +0.0097 ns, 40.4 mW). The make was started at
fed8a4d and the checkout moved to dfb4708 while the routed database was
being made; the two commits differ only in the repair script, which no
stage up to routing reads (`runs/closure.rst`, section 13). Its verdict
lines are in `runs/signoff.txt` and `runs/release.txt` at dfb4708, and its
datasheet is `doc/integration.rst` at that commit. Its detector cancels the
second antenna only for gain phases within about 50 degrees of 0 or 180
degrees (specification section 4.11 at dfb4708).

Release 1.0 is commit 770def6, the commit that `make signoff` built from an
empty build folder. It is **not signed off**. `signoff run --release` on
that build ended in SIGNOFF FAIL, since the release bars admit no open
item: 26 checks passed, and setup, clock slew and the electrical limits
failed (-0.207 ns of setup at the slow corner, 43 slew and 2 capacitance
pins over at slow, the SRAM inputs' slew at the typical and fast corners,
168 ps of clock slew at typical). Its verdict lines were in
`runs/release.txt` at 770def6; the datasheet of release 1.0 is
`doc/integration.rst` at that commit.

## RTL freeze

The RTL was frozen at commit fead2bf (files under `rtl/` and the RTL list
of `design.json`). Synthesis of the frozen RTL gives 79,173 logic cells
(buffers aside) and 1,130,106 um2 of cells with the synthesis buffers,
which with the seven SRAMs (1,050,717 um2) at 53% utilization and a 1.6:1
die give a die of 2,602.4 x 1,626.5 um (4,232,804 um2) and a core of
2,582.4 x 1,606.5 um (4,148,626 um2) 10 um inside it. This outline is now
fixed in `flow/config.mk`, and the floorplan no longer sizes it from the
netlist.

Three RTL changes followed the freeze. Function, access schedule and
latency are unchanged by each, and the bench passes bit-exact after each.
A fourth, after release 1.4, mends the function (04651ba, the chain
drain at the end of a block; specification 3.2 and 5.1).

- ff4f742, with the setup miss of the bank mux as its reason
  (`runs/closure.rst`, section 1): the mux ORs the banks that face each
  other across a pin channel first, so that only four partial words leave
  the channels.
- 33e45d8, clock gating throughout, with the workload power breakdown of
  release 1.0 as its reason (`runs/power.rst`, findings 1 to 3): only 3,379
  of 9,179 registers were behind a clock gate and the estimator's 2,976
  had none. The estimator, the buffer's rings, entries and data registers,
  the sequencer, the register file, both sides of the register port and
  the sample input and output registers now load through clock gates on
  their enables (specification, section 7.4).
- 33e45d8, with the solver's setup miss in the sign-off run of 770def6 as
  its reason (`runs/closure.rst`, section 5): the solver registers each
  antenna's operands when that antenna's fraction starts, so the antenna
  select no longer fans out into the divider, and each divider step is one
  carry chain.

The functional change of detector 1.2 changed the RTL again, each part with
its cause measured on the model (specification, sections 4.5 and 4.11):

- 8b4e12e, tracking loop: at 90 degrees with equal gains each path's timing
  error has no gain on the common delay, and the 1.1 loop let the delays
  drift by 2.6 samples over a noiseless block. The Alamouti-combined timing
  error joins the common error, and the delay difference follows the two
  pilots' estimates. The loop's gain shifts now load through a clock gate.
- 8b4e12e, combiner: one sample a bit missed 4.4 dB of the rail pulse's
  energy, and the cross term of the staggered rails gave 448 bit errors in
  a noiseless block at 90 degrees. A nine-tap rail filter per path takes
  the loss to 0.24 dB, the cross term of each Alamouti block replaces the
  amplitude, and only the observed samples are formed, so the eight
  odd-pair stores are gone.
- 8b4e12e, trellis: the cross term couples each bit to its two chain
  neighbours, which the four states over the two bit chains now hold, with
  linear branch metrics in place of |o - e|. The branch metrics, minimum
  and walk registers load through clock gates.
- 8b4e12e, sequencer: it passes the change of the delay difference between
  a block's two pilots to the loop.
- 2dac963, loop: the common step is held to half a sample, since a strong
  signal asked for 277/256 of a sample in one strobe, more than the
  interpolators can take, and the RTL left the model.
- 83982b2, combiner: the placement of the closing run at 2dac963 ended at
  -0.336 ns on the filter's 17-term sum, so the eight older taps are summed
  a cycle ahead and the last stage adds carry-save rows, with the same
  outputs in the same cycles.
- b4fb92b, trellis: the run at 83982b2 ended its repair rounds at
  -0.727 ns on the path from a path metric through the add, cap, compare
  and select into the decision stores (45 cells, 7.9 ns of logic in one
  cycle). The candidate sums are now registered before the cap, compare
  and select, with the same outputs in the same cycles.
- f40ef75, loop: after global routing at 83982b2 the worst path was the
  Alamouti error's shared multiplier with the rounding bias added in the
  same stage. The stage now holds the bare product, and the rounding carry
  enters the next stage's sum, with the same results and schedule.

The power release 1.3 changes the RTL again, each change with the same
outputs in the same cycles and the workload figure of release 1.2
(35.6 mW, `runs/power.rst`, section 8) as its reason. The savings are
RTL-level estimates from toggle counts of the workload run
(`runs/power_rtl.rst`), not results of the flow. The closing run at
85c0106 carries all six, with the tree sized by load, and measured
26.833 mW in all (`runs/power.rst`, section 10).

- 1.3, loop: the two path addresses (26 bits), which load once a block,
  take their clock from the loop's start gate and no longer run free, for
  0.07 to 0.29 mW.
- 1.3, loop and interpolators: the gates of their datapath open only in
  a run window from the loop's start state until the block's last samples
  have left the pipeline, since the workload opened them on every strobe
  between blocks too, for 0.41 to 1.76 mW.
- 1.3, estimator: its control (98 bits) takes its clock from a gate that
  opens on a clear, the flush or a busy state, since outside them every one
  of these registers loads its own value, for 0.22 to 0.96 mW.
- 1.3, combiner: the 16 path selects of the history sums rise only in the
  cycle in which a filter event takes path 1's sums, since they flipped
  the sums' inputs after every strobe, for 0.08 mW in the selects and a
  quarter fewer toggles at the sums' outputs.
- 1.3, loop: the Alamouti factors and their product load only while a
  non-zero value may enter or leave them, tracked by two flags, with a gate
  of its own for the product, for 0.04 to 0.19 mW.
- 1.3, trellis: the walk's bits are split into an 8-bit head, which every
  walk shifts, and a 32-bit tail, which only the block's final walk and its
  releases shift, since the other walks release only the head, for 0.13 to
  0.26 mW.

## Targets and results

The targets of the specification are listed below with the results of
five runs of `make signoff`, each from its sign-off run and its own
checks: at 770def6 (release 1.0, RTL ff4f742), at dfb4708 (release 1.1,
RTL 33e45d8, clock gating throughout), at e10ab16 (release 1.2,
detector 1.2), at 85c0106 (clock tree sized by load and the power RTL,
not a release) and at 383d144 (release 1.3, with the skew fixes), whose
figures `make signoff` at 195d50d (release 1.4) repeated, and at
2c25242 (the chain drain's RTL of 04651ba, signed off from a clean build and not released). The
runs between them are recorded in `runs/closure.rst`, sections 9, 11,
14, 16, 19, 20 and 26 (f093f5f, the first clean build of that RTL, 27.121 mW). P1
and P2 are the power budgets of specification section 11.4, set for
release 1.3. Rows F1 to F3 are the detector's targets, from the
model (`model/detection_limits.py`, specification section 4.11), which the
RTL follows bit for bit.

| Target | Limit | 770def6 (1.0) | dfb4708 (1.1) | e10ab16 (1.2) | 85c0106 (closing run) | 383d144 (1.3) | 2c25242 (chain drain, not released) | Run |
|---|---|---|---|---|---|---|---|---|
| F1 gain phase 0 to 345 degrees, ratios 1:1, 2:1, 1:2, one antenna alone, noiseless | no bit error | 448 errors at 90 degrees | 448 errors at 90 degrees | no bit error (120 frames) | as 1.2 (same function) | as 1.2 | as 1.2 | `detection_limits.py phase` |
| F2 delay difference -1 to +1 sample, every 45 degrees, noiseless | no bit error | errors beyond 50 degrees of phase | errors beyond 50 degrees of phase | 6 to 66 errors a frame at 0.75 and 1 sample near 90 and 270 degrees | as 1.2 | as 1.2 | as 1.2 | `detection_limits.py delay` |
| F3 Eb/N0 at 1e-4, equal gains, 0, 45, 90, 135 degrees | <= 10.9 dB, spread <= 0.5 dB | about 15 dB at 0 degrees, no lock at 90 | about 15 dB at 0 degrees, no lock at 90 | 10.69 dB worst, spread 0.76 dB | as 1.2 | as 1.2 | as 1.2 | `detection_limits.py rate` |
| Sample rate over two frames | >= 38.4 Msample/s | 38.402 | 38.402 | 38.402 | 38.402 | 38.402 | 38.402 | `signoff` bench, `+test=workload` |
| Dropped samples | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `signoff` bench |
| Estimate latency after the pilot | <= 1,200 cycles | 958 | 958 | 958 | 958 | 958 | 958 | `signoff` bench |
| Bench runs, bit-exact against the model | 12 of 12 pass | 12 of 12, both netlists | 12 of 12, both netlists | 12 of 12, both netlists | 12 of 12, both netlists | 12 of 12, both netlists | 12 of 12, both netlists, with the `stream_end` cases | `signoff` bench, gatesim |
| Mutants caught | 26 of 30 all, 14 of 20 control | 28 of 30, 16 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 (16 of 20 by the own bench) | 26 of 30, 17 of 20 (16 of 20 by the own bench) | 26 of 30, 17 of 20 with the extra benches (26 of 30 and 16 of 20 by the locked bench alone) | `signoff` mutants |
| Coverage of lines and branches | 90% | 99.25%, 97.77% | 99.27%, 97.77% | 99.01%, 97.71% | 98.92%, 97.60% | 98.92%, 97.60% | 98.9%, 97.6% | `signoff` coverage |
| Synthesized cells (buffers aside) | <= 96,000 | 79,013 | 76,174 | 79,486 | 79,091 | 79,091 | 79,433 | `signoff` size |
| Registers behind a clock gate | gating throughout | 3,379 of 9,179 | 8,432 of 9,286 (90.8%) | 9,050 of 9,341 (96.9%) | 9,178 of 9,344 (98.2%) | 9,178 of 9,344 (98.2%) | 9,111 of 9,273 (98.3%) | `make check-tree` |
| Die aspect ratio, starting utilization | 1.6:1, 53% | 1.6:1, 52.57% (frozen RTL) | 1.6:1, 52.57% (frozen RTL), 52.12% this netlist | 1.6:1, 52.57% (frozen RTL), 52.91% this netlist | 1.6:1, 52.57% (frozen RTL) | 1.6:1, 52.57% (frozen RTL) | 1.6:1, 52.57% (frozen RTL), 53.01% this netlist | `make check-outline` |
| Placed utilization, SRAMs included | none set | not recorded | not recorded | 62.49% | 60.58% | 60.59% | 61.09% | `signoff` figures |
| Global route overflow | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make grt` |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | `signoff` routing, antenna |
| DRC (kit's main rules), LVS | pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | `signoff` drc, lvs |
| Clock insertion, slow | <= 2.7 ns | 2.177 to 2.674 ns | 1.889 to 2.402 ns | 2.065 to 2.532 ns | 1.942 to 2.631 ns | 2.003 to 2.553 ns | 2.045 to 2.543 ns | `make check-clock` on sign-off SPEF |
| Clock skew, SRAMs included | <= 0.6 ns | 0.497 ns (slow) | 0.513 ns slow, 0.336 ns typ, 0.251 ns fast | 0.467 ns slow, 0.322 ns typ, 0.268 ns fast | **0.689 ns slow (over)**, 0.480 ns typ, 0.345 ns fast | 0.550 ns slow, 0.319 ns typ, 0.210 ns fast | 0.497 ns slow, 0.345 ns typ, 0.273 ns fast | `make check-clock` |
| SRAM clock ahead of its capture registers | >= 0 ns | 0.024 to 0.087 ns | 0.027 to 0.088 ns at slow, 0.009 to 0.028 ns at fast | 0.031 to 0.083 ns at slow, 0.010 to 0.025 ns at fast | 0.071 to 0.157 ns at slow, 0.021 to 0.047 ns at fast | 0.043 to 0.100 ns at slow, 0.018 to 0.032 ns at fast | 0.035 to 0.097 ns at slow, 0.014 to 0.034 ns at fast | `make check-clock` |
| Clock cells that reach no clock pin | none | 763 | 0 | 0 | **1** (a leaf emptied by the first repair round) | 0 | 0 | `make check-tree` |
| Clock slew, typical corner | <= 150 ps | 168 ps at 4 pins | 137 ps | 138 ps | 137 ps | 134 ps | 133 ps | `signoff` clocks |
| Setup slack, slow | >= 0 ns | -0.207 ns (48 endpoints) | +0.0097 ns | +0.057 ns | +0.064 ns | +0.027 ns | +0.022 ns | `signoff` slack |
| Hold slack, every mode and corner | >= 0 ns | +0.046 ns | +0.099 ns (fast) | +0.102 ns (fast) | +0.102 ns (fast) | +0.079 ns | +0.029 ns | `signoff` slack |
| Recovery and removal slack | >= 0 ns | pass | pass | pass | pass | pass | pass | `signoff` slack |
| Slew at every corner | Liberty, SDC and SRAM limits | 43 pins (slow), SRAM inputs at typ and fast | pass | pass | pass | pass | pass | `signoff` electrical |
| Capacitance at every corner | Liberty and SDC limits | 2 pins | pass | pass | pass | pass | pass | `signoff` electrical |
| A buffer at each switching port | every port | pass | pass | pass | pass | pass | pass | `signoff` electrical |
| P1 power from the workload, typical corner | <= 25 mW | 87.8 mW | 40.4 mW | 35.6 mW | **26.8 mW (over)** | **26.6 mW (over)** | **26.9 mW (over)** | `signoff` power |
| P2 clock network power (breakdown group) | <= 7.5 mW | 41.568 mW | 15.019 mW | 12.755 mW | 6.356 mW | 6.113 mW | 6.282 mW | `make power-breakdown` |
| IR drop | <= 3% | 0.15% | 0.15% | 0.19% | 0.15% | 0.16% | 0.10% | `signoff` ir |
| Scan flush through every chain | 9 chains | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | `make scan-flush` |
| Clock gates held shut, caught | every gate | not run | 132 of 140 (RTL) | 149 of 149 (RTL) | 152 of 152 (RTL) | 152 of 152 (RTL, as 85c0106) | 153 of 153 (RTL 04651ba) | `make gate-hold` |

## Status

Figures below are from `make signoff` at 383d144 (release 1.3) unless
named otherwise; `make signoff` at 195d50d (release 1.4) repeated them.

Closed:

- Specification, interface, review table and bit-exact reference model.
- Full RTL of every unit at full size, with `LANES` = 4, frozen at fead2bf
  and changed after it as listed in the RTL freeze section. Clock gating
  throughout: 149 gates in the RTL of release 1.2, each caught by the
  gate hold test; 152 in the RTL of release 1.3 (`runs/power_rtl.rst`),
  each caught too; 153 at 04651ba, each caught (`runs/gate_hold.txt`).
- Detector 1.2 in the model and the RTL: F1 (every gain phase and ratio)
  and F4 (tracking at 90 and 135 degrees) are met, and the RTL matches the
  model bit for bit on the twelve bench runs at RTL and on both netlists.
- Self-checking testbench, mutants and coverage, all in CI (`make ci`
  passed at 2917a28 from an empty CI folder, 8 passed, 0 failed, with
  the locked bench of 06b19f2, the `stream_end` cases and the timing
  bench). Each reset is
  tested alone in mid-traffic with an access in the first cycle after it
  (`doc/verification.rst`, section 2.3).
- Floorplan on the fixed outline, power grid, placement, scan, clock tree,
  global and detailed routing, repair rounds on sign-off's parasitics,
  filler and GDS, each a Tcl stage with a content stamp.
- Sign-off in both modes on the routed GDS: SIGNOFF PASS, with setup and
  hold at every corner, DRC (main rules), LVS, routing, antennas, recovery
  and removal, every slew and capacitance limit at every corner, clock
  slew, power, IR drop, equivalence, crossings and gate-level simulation;
  and the release run's SIGNOFF PASS on the same build.
- Clock insertion, skew and SRAM clock order at the slow, typical and fast
  corners on sign-off's extraction, within the specification's limits.
- The repair rounds mend from sign-off's extraction what the estimates
  hide: weak gates on long routed nets, capacitance misses, far clock pins
  and slow clock tree nets (`runs/closure.rst`, sections 10 and 12), and
  stop only when that extraction meets setup by 0.02 ns, hold, the
  electrical limits, the register clock slew limit, a skew of 0.55 ns and
  an insertion of 2.65 ns at slow (from cd01777). From f093f5f a late
  leaf's weaker branch buffers become `buf_16` before any leaf moves, and
  one `buf_2` delays a branch whose leaves are all early; from c817955 a
  clock gate that drives its registers itself gets that delay after the
  gate, not in front of its clock input. A clock clean
  stage (`flow/clock_clean.tcl`, from 131d347) then removes any clock
  buffer that the rounds left driving no clock pin.
- No global-route overflow, and every port behind a buffer.
- Scan flush, four-state, tree, outline, floorplan, pin access and clock
  gate checks, each seen to fail on a bad input.
- Hand-off views (`make views`) with their read-back (`runs/views.rst`)
  and a chip-level run that routes every signal pin of the abstract, the
  integration datasheet (`doc/integration.rst`) and the workload power
  breakdown (`runs/power.rst`, 26.6 mW against release 1.2's 35.6 mW).
- P2, the clock network's power budget: 6.113 mW against 7.5 mW.
- Clock skew within 0.6 ns at every corner after the skew fixes (0.550 ns
  at slow), with every clock cell driving a clock pin.
- Detailed routing starts only with setup at the slow corner within
  0.2 ns of met on global routing's fitted estimate: -0.196 ns in the
  closing run of release 1.4, whose first repair round read -0.229 ns on
  sign-off's extraction, 0.03 ns apart (the kit's estimate read -0.761
  ns). The route start refuses a missed setup (`make route-start-fails`).
- The kit's extra DRC rules, which the sign-off run leaves out in a design
  of over 10,000 cells, on release 1.3's GDS in a configuration of their
  own (`signoff/stc_detector_extra.toml`): `drc` passed, 862 rules with no
  marker, in 9,106 s; the slowest deck, extra4, took 147 minutes
  (`runs/extra_drc_383d144.txt`, `runs/closure.rst`, section 21).

Open:

- The chain drain's RTL has no release. `make signoff` at 2c25242, from
  a clean checkout and an empty build folder, ended in SIGNOFF PASS with
  every own check passed, but its layout draws 26.944 mW on the workload
  against release 1.4's 26.587 mW, which a release of this change must
  not exceed (`runs/closure.rst`, section 27). The clock network reads
  6.282 mW against 6.113 mW, the registers 9.271 against 9.232 mW and the
  logic 9.292 against 9.143 mW. The tree stage's excess over release 1.4
  was found and mended (c817955, 2c25242): the main reset synchronizer at
  the die's left edge had widened the tree builder's box for `clk`'s free
  registers and given their tree 12 more cells at full rate; without it,
  and with `buf_8` above the leaves up to 400 um and delay chains of
  `buf_4`, the tree stage reads 6.284 mW against 6.720 mW at f093f5f and
  6.452 mW at 195d50d on placement parasitics. The first repair round
  then gave back part of it: it made the free registers' root buffer and
  the access clock's branch buffer `buf_16` for two late far leaves, and
  in the same round delayed 472 early leaves against those leaves' old
  time. A trial that judges early leaves against the leaves not mended
  above them put 88 delays and read skew 0.537 ns at the next round's
  input; it is not committed, and on its own it would leave the block
  near 26.87 mW. `signoff run --release` on 2c25242's build passed, 30
  checks (`runs/release_2c25242.txt`).
- The repair stage is not reproducible from run to run in every case: a
  re-run of the stage at cd01777 from the same routed database parted
  from the first run at the first round's detailed routing (9,897 and
  9,937 violations) with the same thread count, and the cause was not
  found (`runs/closure.rst`, section 25). At c817955 the third round
  stopped in `repair_design` with RSZ-0074 (no tree from the global
  routes of one net) and the make with it (section 27); the cause was not
  looked into. The clean run at 2c25242 is one run of `make signoff`, and
  its database is the one signed off.
- The rounds' reads of sign-off's SPEF after their own clock and
  extraction fixes warn that over 1,000 pins are not on the nets the SPEF
  names: they are the nets those fixes changed, whose extraction predates
  the change, and the round's repair then times them on the SPEF without
  their moved pins. The round inputs that decide the stop come from the
  first read, which gives no warning and equals sign-off's own timing of
  the same views (-1.4689 and -2.2333 ns in section 23's run). Not mended.
- The rounds' setup repair no longer buffers (`runs/closure.rst`, section
  24): its buffering pass strung rebuffer chains (52 `buf_1` cells within
  60 um on one path), whose removal on the routed database stops the
  incremental global route with GRT-0703. Long wires get their buffers
  from the extraction fixes and `repair_design` only.
- Banks 1 and 3 share one leaf buffer whose input net from the tree
  stage's delay buffer routes 1.8 mm around the SRAMs (0.40 pF against
  0.12 pF estimated); the repair rounds move that leaf one level up
  (`runs/closure.rst`, section 24). The tree stage itself still builds
  that branch.
- F2 is missed in the model of release 1.2. Delay differences of 0.75
  and 1 sample near 90 and 270 degrees give 6 to 66 bit errors in a
  noiseless frame: the remainder of the combiner then couples bits 4m and
  4m + 3 as well as 4m + 1 and 4m + 2 (0.32 of a bit's level), and a
  four-state trellis holds one of the two pairs (specification 4.11.2).
  Attempts: the chain trellis with a three-tap and with a nine-tap filter,
  38 to 81 and 14 to 66 errors at one sample
  (`runs/detection_limits_3taps_delay.txt`, `runs/detection_limits.txt`).
  A third attempt, a model option that adds the missing trellis terms from
  the paths' delay difference, has no bit error from -1 to +1 sample with
  F1 and F4 still met (`runs/detection_limits_difference.txt`). With
  noise it still misses 1e-4 by 12 dB at one sample (1.8e-4 and 2.3e-4 at
  45 and 90 degrees, against 3.5e-3 and 2.0e-2 without it;
  `runs/detection_limits_rate_delay*.txt`, specification 4.11.2), and it
  adds a multiplier and adders to the trellis's branch cycle, so it is not
  in the 1.2 RTL. The 1.2 detector itself loses margin with noise at differences
  that a noiseless frame passes: at 0.5 sample it needs 11.84 dB at 45
  degrees and does not reach 1e-4 by 12 dB at 90 degrees (3.4e-4).
- F3's spread between gain phases is 0.76 dB against 0.5 dB (worst phase
  10.69 dB, within its 10.9 dB limit), from the nonlinear part of the
  SOQPSK-TG waveform that the linear combiner leaves near 0 and 180
  degrees. Attempts: filters of 3, 9 and 11 taps, spreads 0.93, 0.76 and
  0.50 dB, the last by losing 0.24 dB at 90 degrees while gaining 0.03 dB
  at 0 degrees, so the nine taps are kept (specification 4.11.5).
- The trellis starts a block from non-zero metrics if `block_start` comes
  in the cycle that takes the previous block's minimum. The sequencer
  never starts a block while one is detected, so no stream reaches it, and
  it was seen only in a unit comparison that cuts blocks at random cycles.
- The skew at slow (0.550 ns) is held within its limit by the repair
  rounds, which delay early leaves and size up late ones on sign-off's
  extraction; the tree stage alone left 0.612 ns on that extraction.
  Holding each gate's registers together in placement, which the tree's
  cost also asks for, has not been tried.
- P1 is missed: 26.587 mW against 25 mW. Three attempts are recorded:
  the tree sized by load (clock network 12.755 to 6.356 mW), six RTL
  gating changes, and SRAM clock chains of `buf_2` (0.246 mW,
  `runs/power.rst`, section 13). The rest lies in the
  registers (9.240 mW), whose data pins switch while their gates are
  shut, and the logic (9.138 mW), of which 3.07 mW are repair buffers
  that the kit's fanout and slew limits call for (`runs/power.rst`,
  section 11). A finer enable for the multipliers' and adders' operand
  stages was judged from the gate share figures not to pay and was not
  made.
- Global routing's fitted estimate (`flow/estimate_rc.tcl`, after
  release 1.3) still differs from sign-off's extraction path by path:
  `make check-estimate` fails, with 12 of the 31 worst endpoints more
  than 0.2 ns apart (33 of 39 on the kit's estimate), and on release
  1.2's database it read -0.359 ns where the extraction read -1.018 ns
  (a weak gate on 740 um of Metal4 that the fit reads at half its
  capacitance; `runs/route.rst`, section 9). Its figures were fitted on
  383d144's build. On the fitted estimate the stage ends with two slew
  and two capacitance misses that the kit's estimate did not show and
  that the extraction confirms (a `nand2_1` on a 213 fF channel net); the
  repair rounds mend them after routing, and the stage does not.
- `make clock-layers` fails: the detailed router leaves 61 short trunk
  pieces below Metal4 beside pins (1,221.9 um, the longest 56.0 um at
  85c0106; 1.2 had one run of 357.6 um), and it has no setting that holds
  a net to its layers. Global routing's trunk hold made one net again at
  85c0106 and its guides stayed 295.2 um below Metal4
  (`runs/closure.rst`, sections 15 and 16). On the database of 383d144
  it finds 62 trunk pieces below Metal4 (1,208.6 um, the longest 42.9 um,
  `runs/clock_layers.txt`).
- Mutants 3, 11 and 109 of the draw at 85c0106 and 383d144 (the same RTL), and 10, 19, 31, 92 and
  100 of release 1.2, survive with reasons from reading the RTL and no
  formal proof (`runs/mutants.rst`). Mutant 106 is caught by the schedule
  bench, which a release run does not count.
- `make check-outline` judges the starting utilization only. Its figure
  for the present design counts the filler cells (98.49% at e10ab16),
  while sign-off's placed utilization without them is 62.49%.
- The kit's density rules were not run (no metal fill is inserted).

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command (`signoff help`).
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, and Yosys with
  `read_slang`.
- Verilator and Icarus Verilog.
- The IHP SG13G2 kit (`$PDK_ROOT`).
- Python 3 with numpy, for the reference model.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/stc_detector.toml --only
lock,design,bench,coverage,mutants`, the model's self-check, the four-state
simulation and its deliberate failure, the estimate schedule bench and its
deliberate failure, the flow through global placement
with the floorplan and outline checks and their deliberate failures, and
`signoff run --early` on that placed database.

The level is built and judged by one command, at a pinned thread count
(`NUM_CORES` = 8 for the flow, `SIGNOFF_JOBS` = 8 for the sign-off run):

    make signoff

It builds the routed database (`make route`), whose detailed routing
starts only with setup at slow within 1.0 ns of met on global routing's
fitted estimate, and repairs it in rounds
(`make eco`): each round has the sign-off command extract its input,
mends on those parasitics what the estimates hide (weak gates on long
nets, capacitance misses, far clock pins, slow clock tree nets) and repairs, and the rounds stop
once that extraction meets setup by 0.02 ns with hold, the electrical
limits and the clock slew limits met, or after four repairs, whose
output is then extracted and read once more. It then streams the GDS (`make gds`), draws `runs/final.png`, runs
`signoff run signoff/stc_detector.toml --record` into
`build/signoff/stc_detector`, and then the project's own checks (`make
own-checks`): the scan flush through every chain, the four-state
simulation, clock insertion, skew and SRAM clock order at the slow, typical
and fast corners on the sign-off SPEF, the clock tree's cells, the outline
and utilization, the hand-off views with their read-back, the chip-level
pin access run, and the power breakdown. Every own check runs before the
target fails.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and `runs/cell_count.txt` |
| `make place`, `scan`, `cts`, `grt`, `route` | the stages up to the routed database |
| `make eco`, `final`, `gds` | repair rounds on the routed database (`build/eco` holds each round's extraction), final views and GDS |
| `make scan-flush`, `scan-flush-fails` | flush of every scan chain of `final.odb` |
| `make check-clock`, `check-clock-fails` | insertion, skew and SRAM clock order per corner |
| `make check-tree`, `check-tree-fails` | clock tree as built, and clock cells that reach no clock pin |
| `make check-outline`, `check-outline-fails` | outline and starting utilization |
| `make views`, `views-check`, `views-check-fails` | hand-off views in `build/flow/views` and their read-back |
| `make pin-access`, `pin-access-fails` | chip-level routing of every signal pin of the abstract |
| `make power-breakdown`, `power-breakdown-fails` | workload power by unit, group and clock gate |
| `make gate-hold`, `gate-hold-fails` | each clock gate held shut in the bench must fail a run |
| `make gate-share`, `gate-share-fails` | open share of each gate and load share of free-running groups |
| `make clock-layers`, `clock-layers-fails` | routed length of every clock net by layer, and trunk wire below Metal4 |
| `make check-estimate`, `check-estimate-fails` | worst setup paths on global routing's estimate, the kit's and the fitted one, against sign-off's extraction |
| `make fit-estimate` | the fitted estimate's wire figures from a build's extraction (`runs/estimate_fit.txt`) |
| `make route-start-fails` | the route start refusing a global-route setup 0.35 ns short of met |
| `make schedule`, `schedule-fails` | estimate schedule bench (first pilot at the full rate and after a pause) |
| `make runs/clock_tree.png` | picture of the clock tree on the final layout |
| `make -f model/model.mk cases` | test cases from the reference model |

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, case and table generators |
| `tests/cases/` | generated test inputs and expected outputs, check cases |
| `tests/unit/` | unit benches of the RTL |
| `tests/fourstate/`, `tests/scan/`, `tests/gating/` | four-state reset, scan flush and clock gate simulations |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl stages |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | specification, interface, review table, verification plan |
| `runs/` | run table, run records and the layout pictures |
