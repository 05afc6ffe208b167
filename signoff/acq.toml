include = ["signoff/acq.limits.toml", "signoff/acq.sources.toml"]
design = "design.json"

# Flat 75,000 cells and six macros: every tool gets four times its time-out.
patience = 4

[vars]
stage = "final"

[files]
synth = "build/acq/synth.v"
odb = "build/acq/$stage.odb"
gds = "build/acq/final.gds"

# SRAM abstracts
# The flow's copies add gate area to every input pin for antenna repair,
# and are otherwise the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/acq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/acq/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

# SRAM pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views put a 0.04 ns transition limit on the address and mask pins, which no sky130hd cell meets. The SDC holds them to its own 0.75 ns instead, half of the cell library's limit, because the macro's setup tables stop at 0.04 ns."

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n"]
to = ["u_adc_enable_sync.meta", "u_fifo.u_adc_running_sync.meta"]
reason = "rst_adc_n resets no register. In adc_clk it passes a two-flop synchronizer, cleared by rst_core_n, into the enable of the ADC port's valid register, so the FIFO write side, which rst_core_n alone resets, stops at an adc_clk edge and never takes a register that rst_adc_n clears at an arbitrary moment. The read side of the sample FIFO watches it through a two-flop synchronizer in clk_core and drops its queue while the ADC side is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "Asserted at once and released through acq_reset_sync in each domain that it clears. It also clears u_adc_enable_sync directly, so that the ADC port's enable is released with u_fifo_reset_sync."

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.released"]
modes = ["func"]
reason = "The synchronized core reset enters hclk only through acq_reset_sync u_regs.u_core_reset_h, whose output reaches only the synchronizer u_regs.u_core_down. No hclk register is reset by it, so the AHB half of the register handshakes and the sticky STATUS bits never take a combination of registers that the core reset clears at an arbitrary moment. core_down clears the AHB half at an hclk edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_idle"]
modes = ["func"]
reason = "hresetn reaches clk_core only as link_idle, an hclk register that it sets and that otherwise follows core_down. No core register is reset by hresetn, so the shadow, the abort pulse and the read engine never take a combination of registers that hresetn clears at an arbitrary moment. The core clears its half of the register handshakes at a clk_core edge while it sees link_idle, and drops every change of the handshakes in that time."

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and the tester drives rst_core_n against scan_clk, which clocks every flop. rst_adc_n resets no register; it enters adc_clk and clk_core only through synchronizers."

# Scan outputs
# Listed first, so that the chain ends are taken before the entries of their
# own crossings. The scan stage stitches chains by location, so the last
# flop of each chain follows the placement: an ADC port register (port_q[9]
# in run release-i, port_i[5] in release-j) and a configuration hold
# register.
[[crossing]]
scheme = "other"
from = ["port_*_reg", "u_regs.cfg_hold*"]
to = ["scan_out"]
modes = ["func"]
reason = "The last flops of the adc_clk chain (an ADC port register) and of the hclk chain (a configuration hold register) drive their scan_out bits, which the SDC times against clk_core. scan_out carries nothing in functional mode; the tester reads it only in shift mode, where scan_clk clocks every flop."

# Sample FIFO, adc_clk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_wr_gray_sync.d"]
reason = "Gray-coded write pointer of the sample FIFO. One bit changes per write."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries*"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and are not written again until seven more writes."

# Register file, hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_toggle", "u_regs.cfg_taken", "u_regs.rd_request", "u_regs.rd_ack", "u_regs.event_toggle"]
gated_by = ["u_regs.link_listen"]
reason = "Toggle and four-phase handshakes between the AHB register file and the core. Each event_toggle bit is a toggle of its own. link_listen, an hclk register, holds the first stages of rd_ack and event_toggle at 0 for two hclk edges after hresetn, until the core has cleared its half."

[[crossing]]
scheme = "synchroniser"
from = ["stat_handoff", "stat_mode"]
reason = "Status levels shown in STATUS, each bit sampled on its own. dm_mode passes through idle between hand-offs, so each change of stat_mode moves one bit and a read during it returns the old or the new mode."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold", "u_regs.abort_hold"]
reason = "The configuration copy and the abort request load in the hclk cycle that flips cfg_toggle, and only once the synchronized cfg_taken shows the previous copy taken, so they hold until the core has loaded them. The core loads them only in the cycle after the synchronized cfg_toggle has differed from cfg_taken (cfg_load)."

[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_addr_h", "u_regs.rd_target_h"]
reason = "Address and target of a core read load in the hclk cycle that raises rd_request and hold until the access has completed. The core takes them only at engine_start, which needs the synchronized rd_request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_word_c"]
reason = "The read word is written a cycle before rd_ack rises and holds until the core has seen rd_request fall, and a new engine read starts only after rd_ack has fallen. The AHB side copies it only in the cycle in which the synchronized rd_ack meets rd_request."

# Unused ports
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave serves NONSEQ and SEQ alike and ignores IDLE and BUSY, so only htrans[1] decides whether a transfer is taken. An AHB-Lite slave answers BUSY like IDLE, with a zero-wait OKAY."

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "No writable register field lies above bit 15 (LENGTH.max_us and the thresholds end there), so the upper half of every write is discarded."

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (dlxtn, open while the clock is low) sit where a scan chain passes from one clock branch to another, so that a late capture clock cannot take the next bit. They are transparent only in shift and carry no functional data."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces every flop by its scan twin after the floorplan and stitches the chains after placement. The RTL drives scan_out low."

# The project's own checks, each shown to fail on a damaged copy of the
# final database
[[fault]]
name = "scan_chain_cut"
build = "env CUT_TO=build/acq/final.odb openroad -no_splash -exit tests/scan/cut_chain.tcl"
command = "make scan-shift"
says = "SCAN FAIL"
needs = ["build/acq/final.odb"]

[[fault]]
name = "core_reset_sync_untied"
build = "env CUT_TO=build/acq/final.odb openroad -no_splash -exit tests/xcheck/cut_reset.tcl"
command = "make xcheck-netlist"
says = "XCHECK FAIL"
needs = ["build/acq/final.odb"]

[[fault]]
name = "hold_buffer_flood"
build = "env FAULT_DB=build/acq/final.odb FAULT_OUT=build/acq/final.odb openroad -no_splash -exit scripts/faults/hold_flood.tcl"
command = "make area-report CLOCKED=build/acq/final.odb"
says = "FAIL  hold buffers"
needs = ["build/acq/final.odb"]

[[fault]]
name = "lost_history_bank"
build = "env FAULT_DB=build/acq/final.odb FAULT_OUT=build/acq/final.odb openroad -no_splash -exit scripts/faults/lost_macro.tcl"
command = "make area-report CLOCKED=build/acq/final.odb"
says = "FAIL  core utilization"
needs = ["build/acq/final.odb"]

# Die outline at RTL freeze, from the specification's floorplan derivation
[[goal]]
figure = "die_area_um2"
max = 4051997

[[goal]]
figure = "die_width_um"
max = 4669.92

[[goal]]
figure = "die_height_um"
max = 867.68
