# Core utilization and hold-buffer area, on a database after the clock tree
source flow/settings.tcl

set checked $build_dir/cts.odb
if {[info exists ::env(CLOCKED)]} {
    set checked $::env(CLOCKED)
}
if {![file exists $checked]} {
    puts "FAIL  no database $checked"
    exit 1
}
read_db $checked
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Limits
# The specification sizes the core for 46% utilization (cells with scan and
# macros) and fixes the outline, so a lower figure means that the database
# has lost cells. It gives no ceiling after placement, so we keep the
# floorplan check's placement bound of 55% for the later databases too.
# Hold buffers must stay under 8% of the standard-cell area.
set utilization_floor 46.0
set utilization_ceiling 55.0
set hold_limit 8.0

# Area by kind
# Standard-cell area is every cell but taps, fill and decap, so the hold
# share is taken against the netlist's cells and the flow's buffers alone.
# Hold buffers are the cells that repair_timing inserts (named hold<N>) and
# every delay cell on a data net, since hold repair can also turn an
# existing buffer into a delay cell and keep its name.
set area(logic) 0.0
set area(tap) 0.0
set area(macro) 0.0
set area(hold) 0.0
set count(logic) 0
set count(tap) 0
set count(macro) 0
set count(hold) 0
set hold_masters {}
proc delay_on_data {inst} {
    if {![regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [regexp {__(fill|decap)_} $name]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } else {
        set kind logic
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
    if {$kind eq "logic" && ([regexp {^hold\d+$} [$inst getName]] || [delay_on_data $inst])} {
        set area(hold) [expr {$area(hold) + $size}]
        incr count(hold)
        dict incr hold_masters $name
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $area(macro)}]

puts [format "database     %s" $checked]
puts [format "core         %10.0f um2" $core_area]
foreach kind {macro tap logic hold} label {macros taps "standard cells" "hold buffers"} {
    puts [format "%-14s %6d  %10.0f um2" $label $count($kind) $area($kind)]
}
dict for {name number} $hold_masters {
    puts [format "    %-36s %5d" $name $number]
}
puts ""

# Utilization
set utilization [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $core_area}]
set density [expr {100.0 * $area(logic) / $free_area}]
check {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling} \
    [format "core utilization %.1f%% (cells, taps and macros; %.0f to %.0f)" $utilization $utilization_floor $utilization_ceiling]
puts [format "note  standard cells fill %.1f%% of the core outside the macros" $density]

# Hold buffers
if {$area(logic) > 0} {
    set share [expr {100.0 * $area(hold) / $area(logic)}]
    check {$share < $hold_limit} [format "hold buffers %.2f%% of standard-cell area, %d cells (under %.0f%%)" $share $count(hold) $hold_limit]
} else {
    check 0 "no standard cells in $checked"
}

puts "$failures failures"
if {$failures > 0} {
    exit 1
}
