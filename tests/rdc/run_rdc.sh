#!/usr/bin/env bash
# Reset-domain crossings: register cones of the whole block (Yosys), and acq_regs under a skewed reset tree (Icarus)
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${RDC_DIR:-build/rdc}
seed=${RDC_SEED:-1}
registers=${RDC_RTL:-rtl/acq_regs.sv}
mkdir -p "$work"

# Elaboration
# Icarus cannot read the RTL as written (see the four-state reset simulation),
# so we simulate what synthesis starts from, flattened, with a reset input of
# its own for every asynchronously reset register.
if ! yosys -q -l "$work/elaborate.log" -p "
    read_slang --ignore-assertions -top acq_regs rtl/acq_sync.sv rtl/acq_reset_sync.sv $registers
    hierarchy -check -top acq_regs
    proc
    flatten
    opt_clean
    write_verilog -noattr $work/acq_regs_elaborated.v
    write_json $work/acq_regs_elaborated.json" > /dev/null 2>&1; then
  tail -20 "$work/elaborate.log"
  echo "RDC FAIL: yosys could not elaborate acq_regs"
  exit 1
fi

# Structure: no register takes a register of another reset but a synchronizer's first stage
status=0
python3 tests/rdc/reset_cones.py "$work/acq_regs_elaborated.json" acq_regs test_mode=0 | tee "$work/cones.log" || status=1

# The same on the whole block in functional mode, with the macros as black boxes
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if ! yosys -q -l "$work/elaborate_block.log" -p "
    read_verilog -lib tests/xcheck/sram_1rw1r_model.v
    read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
    read_slang --ignore-assertions -top acq $sources
    hierarchy -check -top acq
    proc
    flatten
    opt_clean
    write_json $work/acq_elaborated.json" > /dev/null 2>&1; then
  tail -20 "$work/elaborate_block.log"
  echo "RDC FAIL: yosys could not elaborate acq"
  exit 1
fi
python3 tests/rdc/reset_cones.py "$work/acq_elaborated.json" acq test_mode=0 scan_en=0 | tee "$work/cones_block.log" || status=1

# Simulation
python3 tests/rdc/skew_resets.py "$work/acq_regs_elaborated.v" "$work/acq_regs_skewed.v" "$work/rdc_registers.vh"

# Compile and run
iverilog -g2012 -o "$work/rdc.vvp" -I "$work" tests/rdc/acq_regs_rdc_tb.v "$work/acq_regs_skewed.v"
vvp -n "$work/rdc.vvp" +seed="$seed" | tee "$work/rdc.log"
grep -q "^RDC PASS" "$work/rdc.log" && ! grep -q "^RDC FAIL" "$work/rdc.log" || status=1
exit $status
