# ----------------------------------------------------------------------------
# stc_detector.toml
# Sign-off configuration of the detector
# ----------------------------------------------------------------------------

include = "signoff/stc_detector.limits.toml"
design = "design.json"

# Every tool gets six times its default time-out on this large design.
patience = 6

# The kit's extra DRC rules are left out, as a release of over 10,000 cells
# leaves them out: their slowest deck (extra4) needs about 150 minutes on
# this die. They run in a configuration of their own
# (stc_detector_extra.toml), which passed on release 1.3's GDS
# (runs/extra_drc_383d144.txt). The kit's main rules run here.
[decks]
extra_rules = false

# Another flow folder can be judged with -D flow=NAME.
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth.v"
odb   = "build/$flow/final.odb"
gds   = "build/$flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/stc_detector.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stc_detector_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, below any cell's input; the SDC holds these pins to 0.064 pF"

# ============================================================================
# Extra bench
# ============================================================================

# Plays the first pilot of each case at the full rate and again with a
# pause inside the first pass. The first pass must start at position 165,
# which only the order of the two est_valid latencies shows at the ports.
[[extra_bench]]
top       = "estimate_schedule_tb"
files     = ["tests/schedule/estimate_schedule_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=workload,mark_odd,mark_after_reset,drift_fast"]

# Plays cases below the full input rate and times each byte against the
# block's strobes (interface section 3). The main bench compares values
# only, and a block that ran ahead of its input would pass it.
[[extra_bench]]
top       = "stc_detector_timing_tb"
files     = ["tests/timing/stc_detector_timing_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=stream_end_15 +gap=4", "+case=workload +gap=5"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer in every domain it reaches"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both resets past their synchronizers, and the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["port.request"]
reason = "request level of the four-phase handshake, into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["port.acknowledge_level"]
reason = "acknowledge level of the four-phase handshake, into reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["port_reset.second_stage"]
reason = "the register port's reset, released in reg_clk and brought into clk through a two-flop synchronizer to clear the clk side of the handshake"

[[crossing]]
scheme = "qualified"
from   = ["port.held_write", "port.held_address", "port.held_wdata", "port.access_rdata_held"]
reason = "address, write data and read data are held stable while the handshake runs and are loaded across only after the synchronized request or acknowledge"

# ============================================================================
# Scan
# ============================================================================

# In mode func the chains are idle, and the constraints give their ports the
# sample and data budgets of the clock that shifts them.
[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 9.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after placement; the RTL declares the scan ports and ties scan_out low"
