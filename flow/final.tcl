# Filler, supplies and the final database, DEF and netlist
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/eco3.odb
set reports $build_dir/reports

# Filler
# Plain fill cells only. They carry nothing but the rails, so they go in
# after routing without touching a wire.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
