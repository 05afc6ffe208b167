# Detailed route and antennas of the ECO, one attempt per session
source flow/settings.tcl
set_thread_count $threads

set eco_out [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_db $build_dir/${eco_out}_released.odb
source flow/layers.tcl
set reports $build_dir/reports
set block [ord::get_db_block]

# A new cell can take the access point where an untouched neighbour's old
# wire lands, and the router then stops on that pin (DRT-1231). The named
# pin's net then loses its wire too, and the session ends with status 3 so
# that make starts another. A second detailed_route in the same session
# kept the aborted attempt's state and left 990 shorts that it never
# repaired.
source flow/antennas.tcl
proc route_eco {} {
    global route_options reports eco_out
    detailed_route {*}$route_options -output_drc $reports/${eco_out}_drc.rpt
    repair_routed_antennas $reports $eco_out
}
if {![catch {tee -variable output route_eco} message options]} {
    global_connect
    write_db $build_dir/$eco_out.odb
    exit 0
}
if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message [dict get $options -errorinfo]
}

set net NULL
if {[string match PIN/* $pin]} {
    set bterm [$block findBTerm [string range $pin 4 end]]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    }
} else {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
    }
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO: no routed net to release at pin $pin"
}
puts "ECO: pin $pin has no access point, so net [$net getName] is routed again"
odb::dbWire_destroy [$net getWire]
write_db $build_dir/${eco_out}_released.odb
exit 3
