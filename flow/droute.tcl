# Detailed routing and the last antenna repair
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/groute.odb
set reports $build_dir/reports
file mkdir $reports

# Detailed route
# The seed is fixed, so a run at the same thread count repeats exactly.
source flow/layers.tcl
detailed_route {*}$route_options -output_drc $reports/droute_drc.rpt

source flow/antennas.tcl
repair_routed_antennas $reports droute
global_connect

write_db $build_dir/route.odb
