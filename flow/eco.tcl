# Timing ECO on the routed database, from the sign-off command's parasitics
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/route.odb
source flow/corners.tcl
set reports $build_dir/reports
set block [ord::get_db_block]

# Parasitics
# The sign-off run on route.odb extracts each corner with the kit's rules,
# slow with maximum and fast with minimum RC. Nets that the ECO touches fall
# back to global-route estimates until the next extraction.
set spef_dir build/signoff/acq.route/parasitics
foreach corner {ss ff} pattern {ss_* ff_*} {
    set files [glob -nocomplain $spef_dir/$pattern.spef]
    if {[llength $files] != 1} {
        error "expected one $pattern.spef under $spef_dir, found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
}

file delete $reports/eco_slack.txt
slack_summary $reports/eco_slack.txt "routed"
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/eco_worst_before.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff >> $reports/eco_worst_before.txt

# Cells before the ECO
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
source flow/layers.tcl
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

# Legalization
# Cells that the ECO left alone are locked, so only new and resized cells
# move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
# The tie cells' padding steers the new cells only. The routed database
# already has diodes beside tie cells, so the check runs without it.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again,
# and so do the nets of every cell within 5 um of a changed one. A new cell
# can cover the access point that a neighbour's old wire uses, and the
# router then stopped on that pin (DRT-1231) although its net was untouched.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {5 * $dbu}]
set bin [expr {20 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend moved $inst
}
set rerouted {}
foreach inst $moved {
    dict set rerouted [$inst getName] $inst
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                set near [$other getBBox]
                if {[$near xMax] + $reach >= [$box xMin] && [$near xMin] - $reach <= [$box xMax]
                    && [$near yMax] + $reach >= [$box yMin] && [$near yMin] - $reach <= [$box yMax]} {
                    dict set rerouted [$other getName] $other
                }
            }
        }
    }
}
set touched {}
dict for {name inst} $rerouted {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] new or resized cells, [llength $moved] moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Detailed route of the touched nets, and antennas
detailed_route {*}$route_options -output_drc $reports/eco_drc.rpt
source flow/antennas.tcl
repair_routed_antennas $reports eco
global_connect

estimate_parasitics -global_routing
slack_summary $reports/eco_slack.txt "after ECO, estimated"
puts [exec cat $reports/eco_slack.txt]

write_db $build_dir/eco.odb
