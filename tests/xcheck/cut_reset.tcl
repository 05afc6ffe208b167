# Copy of a database whose core reset synchronizer never resets, on which the
# netlist mode of scripts/reset_xcheck.sh must fail
set source build/acq/final.odb
if {[info exists ::env(CUT_FROM)]} {
    set source $::env(CUT_FROM)
}
set target build/xcheck_netlist/cut_reset.odb
if {[info exists ::env(CUT_TO)]} {
    set target $::env(CUT_TO)
}
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

# The two synchronizer flops get their reset pins tied high. The core reset
# then comes out of them unknown for two clk_core edges and released after,
# so the core domain never sees a reset.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset_sync\.(meta|released)_reg$} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 2} {
    error "[llength $flops] flops of u_core_reset_sync found in $source, 2 expected"
}

set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] reset_cut_tie]
$tie setLocation {*}[[lindex $flops 0] getLocation]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create $block reset_cut_high]
[$tie findITerm HI] connect $high
foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    $reset disconnect
    $reset connect $high
    puts "reset pin of [$inst getName] tied high"
}

file mkdir [file dirname $target]
write_db $target
