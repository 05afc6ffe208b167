# acq, functional mode (test_mode = 0, scan_en = 0)

# Clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode selects the functional clock in each clock mux and enables the
# reset synchronizers. scan_en holds every scan flop on its D input and lets
# the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM views characterize their inputs only up to 0.04 ns, so we hold
# every net, and with it the macro address and mask pins, to half of the
# library's 1.5 ns.
set_max_transition 0.75 [current_design]

# Derates
# 5% on cells and nets, and 10% on the SRAMs, which have only a typical view.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# ADC interface, adc_clk
# The radio forwards adc_clk with the samples, so the budget counts from the
# clock edge at the adc_clk pin, not from the mean arrival at the registers.
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay -clock adc_clk -max 11.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.5 $adc_inputs

# AGC and demodulator hand-off, clk_core
set core_arrival [at_mean_arrival clk_core]
set_output_delay {*}$core_arrival -max 6.0 [get_ports {agc_gain[*] agc_strobe}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {agc_gain[*] agc_strobe}]
set_input_delay {*}$core_arrival -max 5.0 [get_ports dm_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports dm_ready]
set handoff_outputs [get_ports {dm_valid dm_i[*] dm_q[*] dm_mode[*] dm_sym dm_cfo[*] dm_phase[*]}]
set_output_delay {*}$core_arrival -max 5.0 $handoff_outputs
set_output_delay {*}$core_arrival -min 0.0 $handoff_outputs

# Scan ports, clk_core
# With scan_en low the scan inputs reach only unused scan-data pins, and each
# scan output shows the last flop of its chain. They keep the test budget of
# a quarter period, here of the core clock.
set_input_delay {*}$core_arrival -max 3.125 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 3.125 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# AHB-Lite slave, hclk
# hresetn is released synchronously to hclk by the SoC and is timed as a
# recovery and removal path within the AHB budget.
set ahb_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_arrival -max 13.0 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 13.0 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0.0 $ahb_outputs

# Asynchronous resets
# rst_core_n and rst_adc_n assert at once and are released through reset
# synchronizers in their own domains. The zero input delay on clk_core only
# gives the timer a start for these paths. The bound keeps the release within
# one core period of every flop it clears, and hold is meaningless for a pin
# without a clock.
set async_resets [get_ports {rst_core_n rst_adc_n}]
set_input_delay 0.0 -clock clk_core $async_resets
set_max_delay 12.5 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Clock-domain crossings
# clk_core, adc_clk and hclk are asynchronous. Every crossing goes through a
# two-flop synchronizer or carries data held stable by one, so hold does not
# apply. The bound of one core period keeps the bits of a Gray pointer or a
# held word within one destination period of each other.

# sample FIFO write pointer and words into the core
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]

# No path runs from clk_core to adc_clk: the sample FIFO's write side keeps no
# copy of the read pointer, because the core drains it faster than it fills.

# AHB requests and configuration into the core
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# core acknowledges and read data back to the AHB slave
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
