# Copy of a database with one scan chain cut, on which scripts/scan_shift.sh must fail
set source build/acq/final.odb
if {[info exists ::env(CUT_FROM)]} {
    set source $::env(CUT_FROM)
}
set target build/scan_shift/cut_chain.odb
if {[info exists ::env(CUT_TO)]} {
    set target $::env(CUT_TO)
}
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

# The cut
# The first scan flop by name whose scan input comes straight from another
# scan flop has that input tied low instead. Its chain then starts at the
# tie cell, and the flops before it fall off every chain.
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]
            && [$iterm getInst] ne $inst} {
            set victim $inst
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} {
    error "no scan flop is fed by another scan flop in $source"
}

set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_cut_tie]
$tie setLocation {*}[$victim getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm LO] connect $low
set scan_data [$victim findITerm SCD]
$scan_data disconnect
$scan_data connect $low
puts "scan input of [$victim getName] tied low"

file mkdir [file dirname $target]
write_db $target
