# Global routing, timing repair on routed wires, antenna repair
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
source flow/corners.tcl
set reports $build_dir/reports
file mkdir $reports

source flow/layers.tcl

# Die margins
# Between the die's edge and the core lie 10.9 um with no cells. There the
# global router ran nets along met1 (5.6 times met3's resistance) for up to
# 1.3 mm, the scan clock's line and the OFDM search gate's branch among
# them, although clock nets between buffers are given met3 and met4: 2.4 mm
# of clock wire and 9 mm of signal wire lay on met1 in the bottom row of
# gcells (global route on run release-b's clock tree). met1 is blocked in
# the south and north margins; the ports use met2 and met3.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set met1 [[ord::get_db_tech] findLayer met1]
odb::dbObstruction_create $block $met1 [$die xMin] [$die yMin] [$die xMax] [$core yMin]
odb::dbObstruction_create $block $met1 [$die xMin] [$core yMax] [$die xMax] [$die yMax]

# Global route
# The corridor of the south band under history bank 0 carries most of the
# strip's east-west traffic, and there the router kept 82 edges in
# overflow, none by more than three tracks, after 100 extra iterations
# (run groute-8). The route is therefore kept with what overflow remains
# after 50 iterations, for the detailed router to clear, and the report
# lists it.
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt

file delete $reports/groute_slack.txt

# Timing on routed wires
estimate_parasitics -global_routing
slack_summary $reports/groute_slack.txt "global route"
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/groute_worst_before.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff >> $reports/groute_worst_before.txt

# Repair
# Repair on global-route parasitics is left to the routed ECO. With the
# overflow above, every repeater that repair_design added sent the
# incremental router back into the congested gcells, and run groute-9 was
# stopped after 23 minutes with no net repaired. The ECO repairs slew,
# capacitance, setup and hold on the extracted route instead.

# Antennas
# The strip is long, so many nets run far on one layer, and the SRAM inputs
# carry gate area in the run-time LEF copies. What the diodes cost is taken
# back by the routed ECO.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt
global_connect

# Reports
# The antenna repair's last incremental route can leave the router with no
# routes at all, and so no guides to save (EST-0005 here, runs cts-37 and
# cts-41). Routed again in the same session, with or without the pins'
# access points found again, the design then read -4.8 ns of setup on
# routes that missed the moved cells' pins (EST-0026). The database with
# the diodes is therefore written as it is, and flow/groute_again.tcl
# routes it globally in a session of its own (status 3 asks for that).
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "groute: $message after the antenna repair; global route again in a new session"
    write_db $build_dir/groute_antennas.odb
    exit 3
}
source flow/groute_reports.tcl
