include = "signoff/acq.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/acq/synth.v"
odb = "build/acq/$stage.odb"
gds = "build/acq/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
to = ["u_fifo.u_adc_running_sync.meta"]
reason = "The read side of the sample FIFO watches rst_adc_n through a two-flop synchronizer and drops its queue while the ADC side is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
modes = ["func"]
reason = "Asserted at once and released through acq_reset_sync in each domain that it clears."

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.released", "hresetn"]
modes = ["func"]
reason = "The AHB side sees the core reset, and the core side hresetn, through acq_reset_sync in its own domain, so that each clears its half of the register handshakes."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "u_core_reset_sync.released", "hresetn"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and the tester drives every reset against scan_clk."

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
reason = "Toggle and four-phase handshakes between the AHB register file and the core."

[[crossing]]
scheme = "synchroniser"
from = ["stat_handoff", "stat_mode"]
reason = "Status levels shown in STATUS. Each bit is sampled on its own, and a read during a change returns the old or the new value."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces every flop by its scan twin after the floorplan and stitches the chains after placement. The RTL drives scan_out low."
