# stc_detector

`stc_detector` is the space-time coded SOQPSK-TG detector of a two-antenna
aeronautical telemetry ground receiver, built as a hard macro on IHP SG13G2.
It buffers each frame in seven 512 x 64 SRAMs, estimates both channel gains
and delays from every 128-bit pilot by least squares, tracks both delays with
two fractional-delay interpolators, combines the Alamouti blocks and decides
the bits on a four-state trellis. It runs on one 115.2 MHz clock at
38.4 Msample/s, with a 50 MHz register port.

![Routed design, cells coloured by unit](runs/final.png)

The picture shows the routed design of commit c639685 (RTL of fead2bf): the
SRAM rows at the north-west with the 150 um column gap between them, the
estimator (green) in the middle, and the buffer's channel logic (yellow)
between the SRAM rows.

The design is **not signed off**. The first pass has reached a routed GDS
with no routing violation, and the sign-off run on it passes function,
equivalence, crossings, power, IR drop, placement, routing and LVS, but
misses setup and recovery timing, slew and capacitance, clock slew and
antennas (`signoff/pending`). One of the kit's DRC decks did not finish
within the run's 180-minute time-out (`runs/signoff_pre.txt`), so DRC has
no verdict yet.

## RTL freeze

The RTL is frozen at commit fead2bf (files under `rtl/` and the RTL list
of `design.json`). Synthesis of the frozen RTL gives 79,173 logic cells
(buffers aside) and 1,130,106 um2 of cells with the synthesis buffers,
which with the seven SRAMs (1,050,717 um2) at 53% utilization and a 1.6:1
die give a die of 2,602.4 x 1,626.5 um (4,232,804 um2) and a core of
2,582.4 x 1,606.5 um (4,148,626 um2) 10 um inside it. Later changes that
the open timing misses call for are listed under Open.

## Targets and results

The targets of the specification are listed below with the results and the
run that gave them. Layout figures are those of the database that `make gds`
builds at commit c639685, judged by `signoff run` on it.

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
| Global route overflow | 0 | 32 (detailed routing clean) | `make grt` |
| Routing violations, antennas | 0 | 0, 11 nets | `make eco`, `signoff` antenna |
| Clock insertion, slow | <= 2.7 ns | 2.080 to 2.605 ns | `make check-clock` on sign-off SPEF |
| Clock skew, SRAMs included, slow | <= 0.6 ns | 0.525 ns | `make check-clock` |
| SRAM clock ahead of its capture registers | >= 0 ns | 0.037 to 0.179 ns | `make check-clock` |
| Setup slack, slow | >= 0 ns | -2.891 ns (394 endpoints) | `signoff` slack |
| Recovery slack, slow | >= 0 ns | -4.123 ns (1,046 endpoints) | `signoff` slack |
| Hold slack, every mode and corner | >= 0 ns | pass | `signoff` slack |
| Scan flush through every chain | 9 chains | 9 of 9 pass | `make scan-flush` |

## Status

Closed:

- Specification, interface, review table and bit-exact reference model.
- Full RTL of every unit at full size, with `LANES` = 4, frozen at fead2bf.
- Self-checking testbench, mutants and coverage, all in CI.
- Floorplan, power grid, placement, scan, clock tree, global and detailed
  routing, filler and GDS, each a Tcl stage with a content stamp.
- Clock insertion delay, skew and SRAM clock order on the routed and
  extracted design at every corner.
- Scan flush, four-state, clock, outline and floorplan checks, each seen
  to fail on a bad input.

Open (each in `signoff/pending` with its figure):

- Setup: the buffer's bank-mux read path and the loop miss by up to 2.9 ns
  at the slow corner. The select registers of the bank mux sit in the south
  band and drive both SRAM channels through the column gap, which repair
  could not buffer. The next RTL change is a copy of the select registers
  for each channel.
- Recovery: repair on the routed database buffered the reset tree on
  wire-load estimates, and the reset now misses recovery by up to 4.1 ns.
- Slew and capacitance on long nets out of the SRAM channels, and clock
  slew at the typical corner on leaf nets that the tree builder spread
  across the SRAM stack.
- 11 antenna nets after the repair's last route, and one net whose
  antenna diodes have no parasitics.
- 32 global-route overflows at the mouths of the SRAM channels.
- DRC: one of the kit's decks ran past the 180-minute time-out, and no run
  has been recorded in `runs/signoff.csv`. The configuration now allows
  twice the time (`patience = 6`).

The records of these runs are in `runs/route.rst`.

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

The layout is built in this order, since the repair on the routed database
reads sign-off's parasitics of that database:

    make route
    make eco-parasitics
    make gds
    signoff run signoff/stc_detector.toml

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and `runs/cell_count.txt` |
| `make place`, `scan`, `cts`, `grt`, `route` | the stages up to the routed database |
| `make eco-parasitics` | sign-off's parasitics of the routed database, in `build/signoff_pre` |
| `make eco`, `final`, `gds` | repair on the routed database, final views and GDS |
| `make scan-flush`, `scan-flush-fails` | flush of every scan chain of `final.odb` |
| `make check-clock`, `check-clock-fails` | insertion, skew and SRAM clock order per corner |
| `make check-outline`, `check-outline-fails` | outline and starting utilization |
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
