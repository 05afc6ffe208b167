#!/usr/bin/env bash
# Four-state reset simulation of acq in Icarus, on the RTL or on a database's netlist
set -euo pipefail

cd "$(dirname "$0")/.."
database=${XCHECK_ODB:-}
if [ -n "$database" ]; then
  work=${XCHECK_DIR:-build/xcheck_netlist}
  limit=${XCHECK_TIMEOUT:-1800}
else
  work=${XCHECK_DIR:-build/xcheck}
  limit=${XCHECK_TIMEOUT:-120}
fi
run_us=${XCHECK_RUN_US:-50}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

# Netlist or elaboration
# With XCHECK_ODB the design is the netlist written from that database, with
# scan held off by the testbench (test_mode, scan_en and scan_in low).
if [ -n "$database" ]; then
  if [ ! -f "$database" ]; then
    echo "XCHECK FAIL: no database at $database"
    exit 1
  fi
  design=$work/acq_netlist.v
  plusargs=(+scan_out_free)
  if ! XCHECK_ODB="$database" XCHECK_NETLIST="$design" \
      openroad -threads 1 -no_splash -exit tests/xcheck/write_netlist.tcl > "$work/netlist.log" 2>&1; then
    tail -20 "$work/netlist.log"
    echo "XCHECK FAIL: OpenROAD could not write the netlist of $database"
    exit 1
  fi
else
  # Elaboration
  # Icarus 13 cannot elaborate the RTL as written. It rejects the concurrent
  # assertions, unpacked array localparams, whole unpacked array assignments
  # and an enum-typed conditional, and crashes on a struct member of an array
  # element. We therefore simulate the elaboration that synthesis starts from
  # (read_slang, then proc only), written back as plain Verilog. A mux there
  # passes X from its select, which is stricter than an RTL if.
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  if ! yosys -q -l "$work/elaborate.log" -p "
      read_verilog -lib tests/xcheck/sram_1rw1r_model.v
      read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
      read_slang --ignore-assertions -top acq $sources
      hierarchy -check -top acq
      proc
      opt_clean
      write_verilog -noattr $work/acq_elaborated.v" > /dev/null 2>&1; then
    tail -20 "$work/elaborate.log"
    echo "XCHECK FAIL: yosys could not elaborate the design"
    exit 1
  fi
  design=$work/acq_elaborated.v
  plusargs=()
fi

# Compile
# Kit cells come from the PDK's own models, read as a library.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s acq_xcheck_tb -o "$work/xcheck.vvp" \
    tests/xcheck/acq_xcheck_tb.v tests/xcheck/sram_1rw1r_model.v "$design" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL: the design does not compile in Icarus"
  exit 1
fi

# Run
status=0
timeout "$limit" vvp -n "$work/xcheck.vvp" +run_us="$run_us" +case=tests/cases/ofdm_pos.hex +samples=1960 \
  "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

if [ "$status" -eq 124 ]; then
  echo "XCHECK FAIL: the simulation ran past $limit s"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: simulator exit status $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS$' "$work/sim.log"; then
  grep -q '^XCHECK FAIL' "$work/sim.log" || echo "XCHECK FAIL: no verdict from the testbench"
  exit 1
fi
