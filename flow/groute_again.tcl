# Global route again, in a session of its own, after an antenna repair that
# left the router with no routes (see flow/groute.tcl)
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/groute_antennas.odb
source flow/corners.tcl
set reports $build_dir/reports
source flow/layers.tcl

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt
check_antennas -report_file $reports/groute_antennas.txt
estimate_parasitics -global_routing
source flow/groute_reports.tcl
