# Synthesis of acq to sky130hd at the slow corner
source flow/settings.tcl
file mkdir $build_dir/views $build_dir/reports

# SRAM views without the pin transition limit
foreach master $sram_masters path $sram_libs {
    set source [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
    set text [read $source]
    close $source
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
    set copy [open $path w]
    puts -nonewline $copy $text
    close $copy
}

# kit cells and macros the RTL instantiates
yosys read_liberty -lib $lib_slow
foreach path $sram_libs {
    yosys read_liberty -lib $path
}

# RTL
# Assertions are for simulation, and read_slang does not take every SVA form.
yosys read_slang --ignore-assertions -top $design {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# generic synthesis, flat
yosys synth -top $design -flatten -noabc

# Name every flop after the register bit it holds, so that equivalence and
# scan stitching can find it in the netlist.
yosys splitnets
yosys opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*FF*_

# flops, then logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $lib_slow {*}$dont_use_args
yosys opt

set constraints [open $build_dir/views/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 10"
close $constraints
yosys abc -D 12500 -liberty $lib_slow -script flow/abc_delay.script -constr $build_dir/views/abc.constr {*}$dont_use_args
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# checks and counts
yosys tee -o $build_dir/reports/synth_check.txt check -assert -mapped
yosys tee -o $build_dir/reports/synth_stat.txt stat -liberty $lib_slow
proc count {args} {
    set text [yosys tee -q -s result.string select -count {*}$args]
    regexp {(\d+) objects} $text -> number
    return $number
}
set total [count t:*]
set buffers [count t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*]
set ties [count t:$tie_cell]
set flops [count t:sky130_fd_sc_hd__df*]
set macros [count t:sky130_sram_*]
set summary [open $build_dir/reports/synth_cells.txt w]
puts $summary "cells $total"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
close $summary

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
