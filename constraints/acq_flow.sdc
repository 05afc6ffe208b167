# acq, both modes at once, for the flow's timing repair
# Sign-off times each mode with its own constraints. The flow repairs against
# this union, so that hold in scan shift and capture gets buffers as well.

source constraints/acq_func.sdc

# Mode
# test_mode and scan_en are left free. Every clock mux then passes its
# functional clock and scan_clk, and every scan flop has both its D and its
# scan input timed.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Scan clock
# scan_clk and the functional clocks never run together, because the muxes
# select one or the other. Under scan_clk every domain is one clock, so the
# functional crossings become same-clock paths with a hold check.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core adc_clk hclk}]

# Ports in scan mode
# The tester's budgets as in the shift constraints, on top of the functional
# ones. In scan mode the tester drives the resets through the synchronizer
# bypass, so their recovery and removal are timed against scan_clk, and
# their functional bound and waiver of hold are kept to the functional
# clocks.
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports {adc_i[*] adc_q[*] adc_valid rst_core_n rst_adc_n dm_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*]}]
unset_path_exceptions -from $async_resets
set_max_delay 12.5 -ignore_clock_latency -from $async_resets -to [get_clocks {clk_core adc_clk hclk}]
set_false_path -hold -from $async_resets -to [get_clocks {clk_core adc_clk hclk}]
set_input_delay {*}$scan_arrival -max 10.0 -add_delay $scan_inputs
set_input_delay {*}$scan_arrival -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$scan_arrival -max 10.0 -add_delay [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 -add_delay [all_outputs]

# Paths of one mode only
# The scan inputs stay timed under the functional clocks as well: the
# scan flop's setup check on its scan input holds whatever scan_en is, and
# sign-off's functional mode times it (run signoff-3 found a lockup latch
# path there that no repair had seen, review item C17).
# Only the lockup latches' outputs are left out here. With scan_en free the
# latch is timed as if borrowing up to half a cycle, which put its paths
# into scan inputs at -1.75 ns, while the functional constraints, which
# sign-off applies, gave the same paths +3.0 ns and more (experiment on run
# cts-9's placement). The latches come with the scan stage.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    set_false_path -from [get_clocks {clk_core adc_clk hclk}] -through $lockup_outputs
}
