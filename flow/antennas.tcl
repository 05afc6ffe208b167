# Antenna repair on routed wires
# Each diode costs another pass of the router, so we repair only what the
# routed wires still break, in up to three rounds. The repair puts diodes
# wherever it finds room, also beside a tie cell, and the tie cells' padding
# only steers legalization, so the placement check here runs without it.
# That padding stopped route-1 on a diode after a clean detailed route.
set_placement_padding -masters $tie_cell -left 0 -right 0

proc repair_routed_antennas {reports stem} {
    global route_options
    set round 0
    while {[check_antennas] > 0 && $round < 3} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
        check_placement -verbose
        detailed_route {*}$route_options -output_drc $reports/${stem}_drc_$round.rpt
        incr round
    }
    check_antennas -report_file $reports/${stem}_antennas.txt
}
