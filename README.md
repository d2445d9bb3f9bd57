# stc_detector

`stc_detector` is the space-time coded SOQPSK-TG detector of a two-antenna
aeronautical telemetry ground receiver, built as a hard macro on IHP SG13G2.
It buffers each frame in seven 512 x 64 SRAMs, estimates both channel gains
and delays from every 128-bit pilot by least squares, tracks both delays with
two fractional-delay interpolators, combines the Alamouti blocks and decides
the bits on a four-state trellis. It runs on one 115.2 MHz clock at
38.4 Msample/s, with a 50 MHz register port.

![Routed design, cells coloured by unit](runs/final.png)

The picture shows the routed and repaired design of commit f72a1a6 (RTL of
fead2bf): the SRAM rows at the north-west with the 150 um column gap
between them, the estimator (green) in the middle, and the buffer's
channel logic (yellow) between the SRAM rows.

The design is **not signed off**. A full sign-off run on the GDS that
`make gds` builds at commit f72a1a6 ended in SIGNOFF OPEN: every check that
failed is on the pending list (`signoff/pending`), and all the others,
DRC and LVS among them, passed (`runs/signoff.txt`, main figures in
`runs/signoff.csv`). The misses are setup timing at the slow corner, slew
and capacitance on long nets out of the SRAM channels, 12 scan ports
without a buffer, and clock slew at the typical corner on one leaf net.
DRC runs the kit's main rules; its extra rules are left out, as a release
of this size leaves them out, since one of their decks had not finished in
180 minutes on this die.

## RTL freeze

The RTL was frozen at commit fead2bf (files under `rtl/` and the RTL list
of `design.json`). Synthesis of the frozen RTL gives 79,173 logic cells
(buffers aside) and 1,130,106 um2 of cells with the synthesis buffers,
which with the seven SRAMs (1,050,717 um2) at 53% utilization and a 1.6:1
die give a die of 2,602.4 x 1,626.5 um (4,232,804 um2) and a core of
2,582.4 x 1,606.5 um (4,148,626 um2) 10 um inside it. This outline is now
fixed in `flow/config.mk`, and the floorplan no longer sizes it from the
netlist.

One RTL change followed the freeze, at ff4f742, with the setup miss of the
bank mux as its reason (`runs/closure.rst`, section 1): the mux ORs the
banks that face each other across a pin channel first, so that only four
partial words leave the channels. Function and access schedule are
unchanged.

## Targets and results

The targets of the specification are listed below with the results and the
run that gave them. Layout figures are those of the database that `make gds`
builds at commit f72a1a6, judged by `signoff run` on it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sample rate over two frames | >= 38.4 Msample/s | 38.402 | `signoff` bench, `+test=workload` |
| Dropped samples | 0 | 0 | `signoff` bench |
| Estimate latency after the pilot | <= 1,200 cycles | 958 | `signoff` bench |
| Bench runs, bit-exact against the model | 12 of 12 pass | 12 of 12, and on both netlists | `signoff` bench, gatesim |
| Mutants caught | 26 of 30 all, 14 of 20 control | 28 of 30, 16 of 20 | `signoff` mutants |
| Coverage of lines and branches | 90% | 99.25%, 97.77% | `signoff` coverage |
| Synthesized cells (buffers aside) | <= 96,000 (1.5 x 64,000 planned) | 79,173 | `make synth` |
| Die aspect ratio, starting utilization | 1.6:1, 53% | 1.6:1, 52.57% | `make check-outline` |
| Global route overflow | 0 | 31 (detailed routing clean) | `make grt` |
| Routing violations, antennas | 0 | 0, 0 | `make eco`, `signoff` routing and antenna |
| DRC (kit's main rules), LVS | pass | pass, pass | `signoff` drc, lvs |
| Clock insertion, slow | <= 2.7 ns | 2.065 to 2.612 ns | `make check-clock` on sign-off SPEF |
| Clock skew, SRAMs included, slow | <= 0.6 ns | 0.547 ns | `make check-clock` |
| SRAM clock ahead of its capture registers | >= 0 ns | 0.038 to 0.144 ns | `make check-clock` |
| Clock slew, typical corner | <= 150 ps | 511 ps at 6 of 9,179 pins | `signoff` clocks |
| Setup slack, slow | >= 0 ns | -2.068 ns (62 endpoints, -16.6 ns in all) | `signoff` slack |
| Recovery slack, slow | >= 0 ns | pass | `signoff` slack |
| Hold slack, every mode and corner | >= 0 ns | pass | `signoff` slack |
| Slew, capacitance, slow | Liberty and SDC limits | 17 and 56 pins over | `signoff` electrical |
| A buffer at each switching port | every port | 12 scan ports without | `signoff` electrical |
| Power from the workload, IR drop | IR drop <= 3% | 87.9 mW, 0.11% | `signoff` power, ir |
| Scan flush through every chain | 9 chains | 9 of 9 pass | `make scan-flush` |

## Status

Closed:

- Specification, interface, review table and bit-exact reference model.
- Full RTL of every unit at full size, with `LANES` = 4, frozen at fead2bf.
- Self-checking testbench, mutants and coverage, all in CI.
- Floorplan, power grid, placement, scan, clock tree, global and detailed
  routing, repair on sign-off's parasitics, filler and GDS, each a Tcl
  stage with a content stamp, rebuilt from an empty build folder.
- A full sign-off run in both modes on the routed GDS, recorded in
  `runs/signoff.csv`: DRC (main rules), LVS, routing, antennas, hold and
  recovery at every corner, power and IR drop pass.
- Clock insertion delay, skew and SRAM clock order on the routed and
  extracted design at every corner.
- Scan flush, four-state, clock, outline and floorplan checks, each seen
  to fail on a bad input.

Open (each in `signoff/pending` with its figure, from the sign-off run of
f72a1a6):

- Setup: the buffer's bank-mux read path misses by up to 2.07 ns at the
  slow corner, at 62 endpoints.
- Slew and capacitance at the slow corner on the bank mux's gates in the
  SRAM channels, on a hold buffer and on the bank capture registers; SRAM
  address pins over by up to 30 ps at the typical and fast corners.
- 12 scan ports (`scan_in[2]` to `scan_in[6]` and 7 more) meet logic
  with no buffer between.
- Clock slew at the typical corner: one leaf of bank 3's capture clock
  reaches four registers 465 um away (511 ps against 150 ps).
- 31 global-route overflows at the mouths of the SRAM channels; detailed
  routing ends clean.
- Not checked: the kit's extra DRC rules (left out, as above) and its
  density rules (no metal fill is inserted).

The causes of these misses and the fixes now in the flow and RTL are in
`runs/closure.rst`. In trial runs the fixes routed with no overflow and
moved the worst path on global routes off the bank mux; the table keeps
the figures of f72a1a6 until a sign-off run of the new flow is recorded.

The records of these runs are in `runs/route.rst` (section 7 for this
pass).

The detector cancels the second antenna only for gain phases within about
50 degrees of 0 or 180 degrees (specification section 4.11). This is a
limit of the sample-domain combiner against the staggered SOQPSK rails, not
of the implementation.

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
simulation and its deliberate failure, the flow through global placement
with the floorplan and outline checks and their deliberate failures, and
`signoff run --early` on that placed database.

The level is built and judged by one command, at a pinned thread count
(`NUM_CORES` = 4 for the flow, `SIGNOFF_JOBS` = 8 for the sign-off run):

    make signoff

It builds the routed database (`make route`), has the sign-off command
extract it (`make eco-parasitics`), repairs it on those parasitics and
streams the GDS (`make gds`), draws `runs/final.png`, runs `signoff run
signoff/stc_detector.toml --record` into `build/signoff/stc_detector`, and
then the project's own checks (`make own-checks`): the scan flush through
every chain, the four-state simulation, clock insertion, skew and SRAM
clock order at the slow, typical and fast corners on the sign-off SPEF, the
outline and utilization, the hand-off views with their read-back, and the
power breakdown. Every own check runs before the target fails.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and `runs/cell_count.txt` |
| `make place`, `scan`, `cts`, `grt`, `route` | the stages up to the routed database |
| `make eco-parasitics` | sign-off's parasitics of the routed database, in `build/signoff_pre` |
| `make pre-gds` | GDS of the routed database before repair, for `signoff run -D flow=flow_pre` |
| `make eco`, `final`, `gds` | repair on the routed database, final views and GDS |
| `make scan-flush`, `scan-flush-fails` | flush of every scan chain of `final.odb` |
| `make check-clock`, `check-clock-fails` | insertion, skew and SRAM clock order per corner |
| `make check-outline`, `check-outline-fails` | outline and starting utilization |
| `make views`, `views-check`, `views-check-fails` | hand-off views in `build/flow/views` and their read-back |
| `make power-breakdown`, `power-breakdown-fails` | workload power by unit, group and clock gate |
| `make -f model/model.mk cases` | test cases from the reference model |

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, case and table generators |
| `tests/cases/` | generated test inputs and expected outputs, check cases |
| `tests/unit/` | unit benches of the RTL |
| `tests/fourstate/`, `tests/scan/` | four-state reset and scan flush simulations |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl stages |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | specification, interface, review table, verification plan |
| `runs/` | run table, run records and the layout pictures |
