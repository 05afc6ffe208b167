# Floorplan, supply and scan checks on the placed database
source flow/settings.tcl

# The placed database to check: detailed placement, or global placement in CI
set placed $build_dir/place.odb
if {[info exists ::env(PLACED)]} {
    set placed $::env(PLACED)
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Outline
set ratio [expr {$core_width / $core_height}]
check {abs($ratio - 5.5) < 0.05} [format "core aspect ratio %.3f (5.5)" $ratio]

# Utilization
# At the floorplan the synthesized cells with scan and the macros fill 46% of
# the core. After placement, port and repair buffers and taps add to that,
# and we keep below 55% to leave room for the clock tree and hold repair.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= 46.0 && $utilization < 55.0} [format "placed utilization %.1f%% (46 to 55)" $utilization]

# Macro row
# Seven macros in one row, west to east: Barker profiles, history banks 0
# and 1, OFDM profiles 0 and 1. Barker and history ports 0 face north (MX),
# OFDM ports 0 face south (R0). Neighbours stand 60 to 62 um apart, and
# every macro is fixed, inside the core and has its met3 pins on tracks.
set expected {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match u_dsss.gen_hyp*.u_corr.u_profile.u_macro $name]} {
        lappend expected [list 0 $name MX]
    } elseif {[string match u_history.u_bank0.u_macro $name]} {
        lappend expected [list 1 $name MX]
    } elseif {[string match u_history.u_bank1.u_macro $name]} {
        lappend expected [list 2 $name MX]
    } elseif {[string match u_ofdm.u_autocorr.u_profile.u_macro $name]} {
        lappend expected [list 3 $name R0]
    } elseif {[string match u_ofdm.u_ltf_corr.u_profile.u_macro $name]} {
        lappend expected [list 4 $name R0]
    } else {
        check 0 "macro $name belongs to no group of the row"
    }
}
check {[llength $macros] == [llength $expected] && [llength $macros] >= 6} "[llength $macros] macros, each in its group"
set by_x [lsort -real -index 0 [lmap inst $macros {list [microns [[$inst getBBox] xMin]] $inst}]]
set order [lmap entry [lsort -dictionary -index 1 [lsort -integer -index 0 $expected]] {lindex $entry 1}]
check {[lmap entry $by_x {[lindex $entry 1] getName}] eq $order} "macro order west to east"

set bottoms {}
foreach entry $expected {
    lassign $entry group name orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orient} "$name orientation [$inst getOrient] ($orient)"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "$name inside the core"
    set off_track 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getName] ne "met3"} continue
        set pin [$iterm getBBox]
        set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set offset [expr {fmod($y - 0.34 + 0.01, 0.68)}]
        if {$offset > 0.02} {
            incr off_track
        }
    }
    check {$off_track == 0} "$name: $off_track met3 pins off the met3 tracks"
    lappend bottoms [$box yMin]
}
check {[llength [lsort -unique $bottoms]] == 1} "macros share their south edge"
foreach west [lrange $by_x 0 end-1] east [lrange $by_x 1 end] {
    set gap [expr {[lindex $east 0] - [microns [[[lindex $west 1] getBBox] xMax]]}]
    check {$gap >= 60.0 && $gap < 62.0} [format "channel %s to %s %.2f um (60)" \
        [[lindex $west 1] getName] [[lindex $east 1] getName] $gap]
}

# Keep-outs
# No standard cell within 5 um of a macro, and nothing in the channels but
# repair buffers and inverters and the tie cells of macro inputs.
set halo [expr {round(5.0 * $dbu)}]
set channels {}
foreach west [lrange $by_x 0 end-1] east [lrange $by_x 1 end] {
    set west_box [[lindex $west 1] getBBox]
    set east_box [[lindex $east 1] getBBox]
    lappend channels [list [expr {[$west_box xMax] + $halo}] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [expr {[$east_box xMin] - $halo}] [expr {min([$west_box yMax], [$east_box yMax])}]]
}
set in_halo 0
set in_channel {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr in_halo
        }
    }
    if {[regexp {__(buf|clkbuf|inv|clkinv|conb|tapvpwrvgnd)_} [[$inst getMaster] getName]]} continue
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend in_channel "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
}
check {$in_halo == 0} "$in_halo cells in the 5 um macro keep-outs"
check {[llength $in_channel] == 0} "[llength $in_channel] logic cells in the macro channels [lrange $in_channel 0 4]"

# Pins
# Each signal pin lies on its edge, on met2 (north, south) or met3 (west);
# the front-end group within 100 um and the hand-off group within 150 um of
# the middle.
set middle [expr {$die_width / 2.0}]
proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set rules {
    {adc_clk rst_adc_n adc_valid adc_i* adc_q* agc_strobe agc_gain*} north 100
    {clk_core scan_clk rst_core_n test_mode scan_en dm_*} south 150
    {scan_in* scan_out*} south {}
    {hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata*} west {}
}
set misplaced {}
set layers {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {patterns edge reach} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $side eq ""} {
                set side $edge
                set limit $reach
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr checked
            set layer [[$box getTechLayer] getName]
            set at [edge_of $box]
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$side eq "" || $at ne $side || ($limit ne "" && abs($centre - $middle) > $limit)} {
                lappend misplaced "$name ($at)"
            }
            if {($at in {north south} && $layer ne "met2") || ($at eq "west" && $layer ne "met3")} {
                lappend layers "$name ($layer)"
            }
        }
    }
}
check {[llength $misplaced] == 0} "$checked signal pins on their edges [lrange $misplaced 0 9]"
check {[llength $layers] == 0} "signal pins on met2 and met3 [lrange $layers 0 9]"

# Supply
# Every supply pin of every instance is connected, and the supply pins are
# met4 strap ends on the north and south edges.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
check {$loose == 0} "$loose unconnected supply pins"
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set edges {}
    set bad 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend edges [edge_of $box]
                if {[[$box getTechLayer] getName] ne "met4" || [edge_of $box] ni {north south}} {
                    incr bad
                }
            }
        }
    }
    check {$bad == 0 && "north" in $edges && "south" in $edges} \
        "$net_name pins: [llength $edges] met4 strap ends on the north and south edges"
}

# A met4 strap of each supply runs through every channel, since the macros
# block met1 to met4.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach net_name {VPWR VGND} {
        set straps 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                    incr straps
                }
            }
        }
        check {$straps > 0} [format "%s: %d met4 straps through the channel at x %.1f um" $net_name $straps [microns $x0]]
    }
}

# Routing layers
# Signals may use met1 to met4 only. At placement this holds the pins;
# after routing it holds every wire.
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} {
            incr high_wires
        }
    }
}
check {$high_wires == 0} "$high_wires signal wire segments on met5"

# Scan
# Every flop is a scan flop. Once chains are stitched there are 16, each
# from scan_in to scan_out of the same index.
set plain 0
set scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]} {
        incr plain
    } elseif {[string match sky130_fd_sc_hd__sdf* $master]} {
        incr scan
    }
}
check {$plain == 0 && $scan > 0} "$scan scan flops, $plain plain flops"

# follow each chain from its input port through scan flops and lockup latches
# A scan hop can pass buffers and hold delay cells, and a flop's output also
# feeds functional buffers, so each hop searches the buffer tree on the net
# for the one scan input (SCD), lockup latch input or scan output it reaches.
proc next_hop {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} {
            return [list flop [[[$iterm getInst] findITerm Q] getNet]]
        }
        if {$pin eq "D" && [string match sky130_fd_sc_hd__dlxtn* $master]} {
            return [list latch [[[$iterm getInst] findITerm Q] getNet]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
            set found [next_hop [[[$iterm getInst] findITerm X] getNet] [expr {$depth - 1}]]
            if {[llength $found] > 0} {
                return $found
            }
        }
    }
    return {}
}

proc chain_from {net} {
    set length 0
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set hop [next_hop $net 24]
        if {[llength $hop] == 0} {
            break
        }
        lassign $hop kind target
        if {$kind eq "port"} {
            return [list $length $target]
        }
        if {$kind eq "flop"} {
            incr length
        }
        set net $target
    }
    return [list $length ""]
}
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index [chain_from [$bterm getNet]]
    }
}
set stitched 0
foreach {index chain} $chains {
    if {[lindex $chain 0] > 0} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "note  scan chains are not stitched yet"
} else {
    foreach {index chain} $chains {
        lassign $chain length end
        check {$end eq "scan_out\[$index\]" && $length > 0} "chain $index: $length flops to $end"
    }
    check {[llength $chains] == 32} "[expr {[llength $chains] / 2}] scan chains (16)"
}

puts "$failures failures"
if {$failures > 0} {
    exit 1
}
