# Deliberate test bug: three extra clock stages ahead of the history_early leaves
# Reads the database FAULT_DB and writes the damaged copy to FAULT_OUT.
read_db $::env(FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# The history group's own driver, the clock buffer fed straight from the
# clock mux above history bank 0
set net [[[$block findInst u_history.u_bank0.u_macro] findITerm clk0] getNet]
while {1} {
    set above [[[driver_of $net] findITerm A] getNet]
    if {![regexp {__clkbuf_} [[[driver_of $above] getMaster] getName]]} break
    set net $above
}
lassign [[driver_of $net] getLocation] x y

# Each stage takes every load of the net behind a clkbuf_16 beside the driver
foreach stage {1 2 3} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] fault_history_stage_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block fault_history_stage_$stage]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "stage $stage drives [llength $loads] loads of [$net getName]"
    set net $output
}
write_db $::env(FAULT_OUT)
