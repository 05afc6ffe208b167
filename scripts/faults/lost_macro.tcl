# Deliberate test bug: history bank 1 missing from the database
# Reads the database FAULT_DB and writes the damaged copy to FAULT_OUT.
read_db $::env(FAULT_DB)
set inst [[ord::get_db_block] findInst u_history.u_bank1.u_macro]
if {$inst eq "NULL"} {
    puts "no u_history.u_bank1.u_macro in $::env(FAULT_DB)"
    exit 1
}
odb::dbInst_destroy $inst
write_db $::env(FAULT_OUT)
