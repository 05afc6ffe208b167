# Shared paths and run settings, sourced by every stage (yosys and openroad)

set design acq
set build_dir build/acq
if {[info exists ::env(ACQ_BUILD)] && $::env(ACQ_BUILD) ne ""} {
    set build_dir $::env(ACQ_BUILD)
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lib_slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set lib_typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# SRAM macros
# The Liberty copies under build/ drop the 0.04 ns transition limit on the
# address and mask pins, which no cell meets and which stops repair_design.
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set history_master sky130_sram_2kbyte_1rw1r_32x512_8
set profile_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $history_master $profile_master]
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $sram_dir/lef/$master.lef
    lappend sram_libs $build_dir/views/${master}_TT_1p8V_25C.lib
}

# cells kept out of synthesis and repair
# Enable flops have only a slow scan twin (sedfxtp), and scan flops come in
# after the floorplan, so synthesis maps to plain D flops.
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# cells the flow inserts
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set port_buffer sky130_fd_sc_hd__buf_4
set site unithd
