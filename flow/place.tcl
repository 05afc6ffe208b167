# Electrical and timing repair, legalization and reports at the slow corner
source flow/settings.tcl

read_db $build_dir/global_place.odb
read_liberty $lib_slow
foreach path $sram_libs {
    read_liberty $path
}
read_sdc constraints/acq_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_dont_use $dont_use
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Setup repair
# Sizing and buffering at the slow corner with ideal clocks. Hold waits for
# the clock tree, where the skew schedule sets the real arrivals.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Timing repair can leave a few slow edges behind its upsized drivers.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port, repair and tie cells join the supply nets
global_connect

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/place_worst.txt

# timing loop stages, the worst path into each unit
set loop_units {u_dsss.u_nco u_dsss.u_farrow u_dsss.gen_hyp* u_dsss.u_el_detector u_dsss.u_loop_filter}
file delete $reports/place_loop.txt
foreach unit $loop_units {
    set registers [get_cells -quiet $unit.*_reg]
    if {[llength $registers] == 0} {
        puts "no registers under $unit"
        continue
    }
    set heading [open $reports/place_loop.txt a]
    puts $heading "== $unit"
    close $heading
    report_checks -path_delay max -to $registers -path_group clk_core -format full >> $reports/place_loop.txt
}

# Loop stages with the planned loop_late offset
# Only the registers that capture the squarer and the normalization multiply
# get the offset; the registers that launch into them stay at the mean.
# Flat synthesis names the detector's product after its net in acq_dsss.
set late_registers {}
foreach cell [get_cells {u_dsss.gen_hyp*.u_corr.power*_reg u_dsss.error_product*_reg}] {
    if {[regexp {\.(power|error_product)\[\d+\]_reg$} [get_full_name $cell]]} {
        lappend late_registers $cell
    }
}
set late_pins [get_pins -of_objects $late_registers -filter "name == CLK"]
set_clock_latency 0.5 $late_pins
set late_report $reports/place_loop_late.txt
report_checks -path_delay max -to $late_registers -format full > $late_report
report_checks -path_delay max -from $late_registers -format full >> $late_report
report_checks -path_delay min -from $late_registers -format full >> $late_report
set_clock_latency 0.0 $late_pins

# SRAM read paths into their capture registers
set read_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
report_checks -path_delay max -through $read_pins -group_path_count 20 -format end > $reports/place_sram_read.txt
report_checks -path_delay max -through $read_pins -format full >> $reports/place_sram_read.txt

write_db $build_dir/place.odb
