#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Scan flush simulation of a database in Icarus
# ----------------------------------------------------------------------------

# Arguments: database, build folder. SCAN_CASE may name a Tcl file that
# alters the design before tracing. Runs from the project root.
database=${1:-build/flow/final.odb}
out=${2:-build/scan_flush/check}
chains=9

stop() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Tools and kit models
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || stop "$tool not found"
done
[ -n "$PDK_ROOT" ] || stop "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for model in "$cells" "$primitives" "$sram" "$core"; do
  [ -f "$model" ] || stop "kit model $model not found"
done
[ -f "$database" ] || stop "database $database not found"
if [ -n "$SCAN_CASE" ]; then
  [ -f "$SCAN_CASE" ] || stop "test case $SCAN_CASE not found"
  SCAN_CASE=$(realpath "$SCAN_CASE")
  export SCAN_CASE
fi

mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/chains.log "$out"/netlist.v "$out"/cells.v "$out"/flush.vvp "$out"/compile.log "$out"/run.log

# ============================================================================
# Chains and netlist
# ============================================================================

SCAN_ODB=$(realpath "$database") SCAN_OUT=$(realpath "$out") \
  timeout 600 openroad -exit -no_init -threads 4 scripts/scan_chains.tcl \
  > "$out/chains.log" 2>&1
status=$?
grep -v '^OpenROAD \|^Features included\|^This program\|^Components of\|^\[INFO ORD-0030\]\|^Wrote ' "$out/chains.log"
[ "$status" -eq 0 ] || stop "chain tracing ended with status $status"
[ -f "$out/netlist.v" ] || stop "chain tracing wrote no netlist"

# One line per chain: index, length, expected length, inversions, clock
lengths=""
for chain in $(seq 0 $((chains - 1))); do
  line=$(grep -E "^ +$chain +[0-9]+ +[0-9]+ +[0-9]+ +(clk|reg_clk)\$" "$out/chains.txt")
  [ "$(echo "$line" | grep -c .)" -eq 1 ] || stop "chains.txt has no single line for chain $chain"
  lengths="$lengths +length$chain=$(echo "$line" | awk '{print $2}')"
done
[ "$(grep -vc '^#' "$out/chains.txt")" -eq "$chains" ] || stop "chains.txt holds lines that were not read"

# ============================================================================
# Cell models
# ============================================================================

# In zero-delay simulation a flop that sees its clock a few events late, behind
# more clock tree buffers, captures the new value of the flop before it. Each
# flop and latch output is given 0.1 ns in a copy of the kit's model, well
# inside the 40 ns shift period, to avoid that race.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells" > "$out/cells.v"
missed=$(awk '/^module sg13g2_s?df/ { name = $2; delayed = 0 }
  /buf #0.1 \(Q,/ { delayed = 1 }
  /^endmodule/ && name != "" { if (!delayed) print name; name = "" }' "$out/cells.v")
[ -z "$missed" ] || stop "no delay added to the output of $(echo $missed)"
grep -q '^module sg13g2_sdfrbpq_1 ' "$out/cells.v" || stop "no scan flop model in $cells"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -s scan_flush_tb -o "$out/flush.vvp" \
  tests/scan/scan_flush_tb.sv "$primitives" "$out/cells.v" "$sram" "$core" "$out/netlist.v" \
  > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/compile.log"; stop "iverilog did not compile the netlist"; }

timeout 1800 vvp -n "$out/flush.vvp" $lengths > "$out/run.log" 2>&1
status=$?
grep '^PASS\|^FAIL' "$out/run.log"

# Every chain must report, and the run must end at its own $finish
failed=$(grep -c '^FAIL' "$out/run.log")
passed=$(grep -c '^PASS' "$out/run.log")
if [ "$status" -ne 0 ] || ! grep -q '\$finish called' "$out/run.log"; then
  echo "FAIL simulation ended with status $status before its end"
  failed=$((failed + 1))
elif [ $((passed + failed)) -ne "$chains" ]; then
  echo "FAIL $((passed + failed)) of $chains chains reported"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
