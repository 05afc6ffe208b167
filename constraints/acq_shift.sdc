# acq, scan shift mode (test_mode = 1, scan_en = 1)

# Clock
# scan_clk reaches every domain through the three clock muxes. The
# functional clock ports are deselected and carry no clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode selects scan_clk in each clock mux and bypasses the reset
# synchronizers. scan_en selects the scan input of every flop and opens
# every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port, scan_clk
# The tester drives and strobes every port against scan_clk, at a quarter of
# its period. The resets come straight from the tester here, through the
# synchronizer bypass.
set scan_arrival [at_mean_arrival scan_clk]
set inputs [get_ports {adc_i[*] adc_q[*] adc_valid rst_core_n rst_adc_n dm_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_arrival -max 10.0 $inputs
set_input_delay {*}$scan_arrival -min 0.0 $inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
