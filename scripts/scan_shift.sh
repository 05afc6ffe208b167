#!/usr/bin/env bash
# Scan shift simulation through every chain of a database's netlist
set -euo pipefail

cd "$(dirname "$0")/.."
database=${SHIFTED:-build/acq/final.odb}
work=${SCAN_DIR:-build/scan_shift}
extra=${SCAN_EXTRA:-64}
limit=${SCAN_TIMEOUT:-600}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -f "$work"/{acq_netlist.v,chains.txt,chain_members.txt,problems.txt,shift.vvp,sim.log}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

if [ ! -f "$database" ]; then
  fail "no database at $database"
fi

# Netlist and chains
# The chains are traced in the database itself, from each scan_out back to
# where it starts. The lengths found there set the expected delay per chain.
if ! SHIFTED="$database" SCAN_DIR="$work" \
    openroad -threads 1 -no_splash -exit tests/scan/trace_chains.tcl > "$work/trace.log" 2>&1 \
    || [ ! -f "$work/problems.txt" ]; then
  tail -20 "$work/trace.log"
  fail "OpenROAD could not trace the chains of $database"
fi
tail -1 "$work/trace.log"
if [ "$(wc -l < "$work/chains.txt")" -ne 16 ]; then
  fail "$(wc -l < "$work/chains.txt") scan outputs in $database, 16 expected"
fi
plusargs=()
lengths=()
while read -r index length inverted latches; do
  plusargs+=("+length_$index=$length" "+invert_$index=$inverted")
  lengths+=("$length")
  printf 'chain %2d  %4d flops  %2d lockup latches%s\n' "$index" "$length" "$latches" \
    "$([ "$inverted" -eq 1 ] && echo ', inverted' || true)"
done < "$work/chains.txt"

# Compile
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/shift.vvp" \
    tests/scan/scan_shift_tb.v tests/xcheck/sram_1rw1r_model.v "$work/acq_netlist.v" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "the netlist does not compile in Icarus"
fi

# Shift
status=0
timeout "$limit" vvp -n "$work/shift.vvp" "${plusargs[@]}" +extra="$extra" \
  > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

# Verdict
failures=0
while read -r problem; do
  echo "SCAN FAIL: $problem"
  failures=$((failures + 1))
done < "$work/problems.txt"
if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $limit s"
elif [ "$status" -ne 0 ]; then
  fail "simulator exit status $status"
elif ! grep -q '^SHIFT MATCH$' "$work/sim.log"; then
  grep -q '^SCAN FAIL' "$work/sim.log" || echo "SCAN FAIL: no verdict from the testbench"
  exit 1
elif [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "SCAN PASS: 16 chains, lengths ${lengths[*]}"
