# Global-route usage per gcell and layer, for the congestion picture
source flow/settings.tcl

set checked $build_dir/groute.odb
if {[info exists ::env(ROUTED)]} {
    set checked $::env(ROUTED)
}
read_db $checked
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]

# Demand
# A guide that spans several gcells along its layer's direction is a wire,
# and takes one track on each gcell edge that it crosses. A guide of one
# gcell is a via or a pin access, which the router counts apart, so it is
# left out.
set horizontal {met1 met3}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set first_column [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
        set last_column [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
        set first_row [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
        set last_row [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
        if {$layer in $horizontal} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                for {set column $first_column} {$column < $last_column} {incr column} {
                    incr demand($layer,$column,$row)
                }
            }
        } else {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                for {set row $first_row} {$row < $last_row} {incr row} {
                    incr demand($layer,$column,$row)
                }
            }
        }
        incr count
    }
}
if {$count == 0} {
    error "$checked holds no global-route guides"
}

# Capacity
# Tracks across a gcell less the router's reduction for the layer. Macros,
# the supply straps and pin blockages are not taken off, so the figure is
# the share of the layer's open tracks only where nothing blocks them.
set reduction {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set tech [[ord::get_db] getTech]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set out [open $build_dir/reports/congestion_map.txt w]
puts $out "# gcell [expr {$step / double($dbu)}] um, $columns x $rows, from $checked"
puts $out "# column row met1 met2 met3 met4 (used share of the open tracks)"
dict for {layer cut} $reduction {
    set pitch [[$tech findLayer $layer] getPitch]
    set capacity($layer) [expr {$step / double($pitch) * (1.0 - $cut)}]
}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set line "$column $row"
        foreach layer {met1 met2 met3 met4} {
            set used [expr {[info exists demand($layer,$column,$row)] ? $demand($layer,$column,$row) : 0}]
            append line [format " %.3f" [expr {$used / $capacity($layer)}]]
        }
        puts $out $line
    }
}
close $out

# Macro outlines for the picture
set out [open $build_dir/reports/congestion_macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "[$inst getName] [expr {[$box xMin] / double($step)}] [expr {[$box yMin] / double($step)}] [expr {[$box xMax] / double($step)}] [expr {[$box yMax] / double($step)}]"
}
close $out
puts "$count guides over $columns x $rows gcells"
