# Deliberate test bug: a hold delay cell in front of every flop's D pin
# Reads the database FAULT_DB and writes the damaged copy to FAULT_OUT. The
# cells take repair_timing's hold<N> names, as a hold repair with far too
# large a margin would leave them.
read_db $::env(FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set index 900000
foreach flop [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$flop getMaster] getName]]} continue
    set pin [$flop findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set buffer [odb::dbInst_create $block $master hold$index]
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block hold_net$index]
    $pin disconnect
    $pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr index
}
puts "[expr {$index - 900000}] hold cells inserted"
write_db $::env(FAULT_OUT)
