# Deliberate test bug: the clock net of history bank 0 left without detailed wires
# Reads the routed database FAULT_DB and writes the damaged copy to FAULT_OUT.
read_db $::env(FAULT_DB)
set net [[[[ord::get_db_block] findInst u_history.u_bank0.u_macro] findITerm clk0] getNet]
if {[$net getWire] eq "NULL"} {
    puts "[$net getName] has no detailed wires in $::env(FAULT_DB)"
    exit 1
}
odb::dbWire_destroy [$net getWire]
puts "wires of [$net getName] removed"
write_db $::env(FAULT_OUT)
