# Timing ECO on the routed database, from the sign-off command's parasitics
source flow/settings.tcl
set_thread_count $threads

# ECO_STAGE names the round: the first works on route.odb and writes
# eco.odb, the second on eco.odb and writes eco2.odb, the third on eco2.odb
# and writes eco3.odb.
set eco_out [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_in [dict get {eco route eco2 eco eco3 eco2} $eco_out]
read_db $build_dir/$eco_in.odb
source flow/corners.tcl
source flow/wire_rc.tcl
source flow/layers.tcl
set reports $build_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Parasitics
# The sign-off run on route.odb extracts each corner with the kit's rules,
# slow with maximum and fast with minimum RC. The placement estimate, with
# the flow's correlated wire model, goes in first and the SPEF over it, so
# that the resizer keeps the extracted values and estimates only the nets
# that it changes. Without an estimate, new nets were timed on wire load
# models (EST-0027), and a buffer on a long wire passed as fine.
set spef_dir build/signoff/acq.route/parasitics
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set spef_dir $::env(ECO_SPEF_DIR)
}
estimate_parasitics -placement
foreach corner {ss ff} pattern {ss_* ff_*} {
    set files [glob -nocomplain $spef_dir/$pattern.spef]
    if {[llength $files] != 1} {
        error "expected one $pattern.spef under $spef_dir, found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
}

file delete $reports/${eco_out}_slack.txt
slack_summary $reports/${eco_out}_slack.txt "routed"
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/${eco_out}_worst_before.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes {ss ff} >> $reports/${eco_out}_worst_before.txt
report_check_types -max_slew -max_capacitance -violators -scenes ss > $reports/${eco_out}_drv_before.txt

# Trunk nets
# The clock trunk's nets keep their rule of twice the width and spacing
# and are routed again with it. With the rule taken off before the
# incremental route (a cure for 15 opens at antenna diodes after run eco-5),
# the default-width trunk cost the latest branch 0.3 ns: south tap 3's parts
# came at 3.27 ns at ss on release-j's route.odb and at 3.57 ns after its
# three rounds, the quarter net's wire to them went from 0.05 to 0.20 ns,
# and clk_core's insertion rose from 3.321 to 3.505 ns (sign-off's
# extraction of both). With the rule and the wires kept, the incremental
# detailed route left 19 trunk and tap nets open whose pins had not changed
# (run eco-35, on release-j's route.odb), so their wires go and the router
# lays them afresh, as the main route does without a fault.
#
# Clock nets routed far round lose their wires too. Clearing overflow, the
# global router sent a gate copy's branch net, from (1,947, 166) to leaves
# 520 um east and 260 um west, up to the north band and back: 0.68 pF,
# 1.2 ns of slew at its far leaf and 3.97 ns of insertion (runs cts-40 and
# cts-41), and routing it again in the same global route took the same way.
# A clock net counts as routed far round when its guides reach more than
# 100 um beyond its pins.
proc routed_far_round {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set guides [$net getGuides]
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    if {[llength $guides] == 0 || [llength $pins] < 2} {
        return 0
    }
    set boxes [lmap guide $guides {$guide getBox}]
    set beyond [expr {max(
        [tcl::mathfunc::min {*}[lmap b $pins {$b xMin}]] - [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]],
        [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] - [tcl::mathfunc::max {*}[lmap b $pins {$b xMax}]],
        [tcl::mathfunc::min {*}[lmap b $pins {$b yMin}]] - [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]],
        [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] - [tcl::mathfunc::max {*}[lmap b $pins {$b yMax}]])}]
    return [expr {$beyond > 100 * $dbu}]
}
set far_round {}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        # trunk net: routed again with its rule
    } elseif {[$net getSigType] eq "CLOCK" && [routed_far_round $net]} {
        lappend far_round [$net getName]
    } else {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $net
}
puts "ECO: [llength $far_round] clock nets routed far round: $far_round"

# Cells and connections before the ECO
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Nets over the slew or capacitance limit at ss, by name, with how far over
# they are (the square root of the slew over 0.6 ns, which the wire's
# length goes with, or the capacitance over the limit)
proc violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes ss -digits 4
    set violators [sta::redirect_string_end]
    set found {}
    set check slew
    foreach line [split $violators "\n"] {
        if {[string match "max capacitance*" $line]} {
            set check capacitance
        }
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit value]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} continue
        set ratio [expr {$check eq "capacitance" ? $value / $limit : sqrt($value / 0.6)}]
        set net_name [$db_net getName]
        if {![dict exists $found $net_name] || [lindex [dict get $found $net_name] 0] < $ratio} {
            dict set found $net_name [list $ratio $net]
        }
    }
    return $found
}

# Repair
# The weakest buffers are kept out of the ECO. repair_design put a clkbuf_1
# on a long wire in run eco-1, which then drove 238 fF with 4.4 ns of slew
# once routed.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
set dbu [$block getDbUnitsPerMicron]

# Nets across the macro row
# A net whose driver and loads lie on opposite faces of a macro is routed
# round it through a channel: in run signoff-3 such nets between repair
# buffers 440 um apart carried 1.6 mm of wire and up to 20 antenna diodes,
# and reached 1.2 ns of slew at ss. Each gets a buffer at both mouths of
# the nearest channel, so that its three segments follow the south band,
# the channel and the north band. Diodes beyond the row go with the far
# loads, and the antenna round after the route adds what the new segments
# need.
# The pass works on the extraction before any repair, with the limit
# lowered to 0.45 ns, since the estimate that repair_design goes by sees
# no detour, and a net just under the limit can come back from the ECO's
# route over it. The buffers go in through the resizer once the incremental
# route has started, so that the global router follows each change; nets
# edited in the database before it, or behind its back, stopped it on a pin
# that no route reached (GRT-0703).
set_max_transition 0.45 [current_design]
set candidates [violating_nets]
set_max_transition 0.75 [current_design]
global_route -start_incremental
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set row_low [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row_high [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set core_box [$block getCoreArea]
set channels {}
set west [$core_box xMin]
foreach box $macro_boxes {
    if {[lindex $box 0] > $west} {
        lappend channels [list $west [lindex $box 0]]
    }
    set west [expr {max($west, [lindex $box 2])}]
}
if {[$core_box xMax] > $west} {
    lappend channels [list $west [$core_box xMax]]
}
proc in_channel {x} {
    global channels
    foreach channel $channels {
        if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
            return 1
        }
    }
    return 0
}
proc nearest_channel {x} {
    global channels
    set best ""
    foreach channel $channels {
        set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
            set best $centre
        }
    }
    return $best
}
set mouth_inset [expr {30 * $dbu}]
set crossing 0
dict for {net_name record} $candidates {
    set db_net [$block findNet $net_name]
    set driver ""
    set loads {}
    set diodes {}
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } elseif {[$iterm isOutputSignal]} {
            set driver [centre $inst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign $driver dx dy
    if {$dy >= $row_low && $dy <= $row_high} continue
    set south [expr {$dy < $row_low}]
    set far {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] lx ly
        if {($south && $ly > $row_high) || (!$south && $ly < $row_low)} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} continue
    # One load in the driver's column of a channel is reached without a detour.
    lassign [centre [[lindex $far 0] getInst]] lx ly
    if {[in_channel $dx] || [in_channel $lx]} continue
    set cx [nearest_channel [expr {($dx + $lx) / 2}]]
    set near_y [expr {$south ? $row_low + $mouth_inset : $row_high - $mouth_inset}]
    set far_y [expr {$south ? $row_high - $mouth_inset : $row_low + $mouth_inset}]
    # Diodes beyond the row go with the far loads, the others stay.
    foreach inst $diodes {
        lassign [centre $inst] ix iy
        if {($south && $iy > $row_high) || (!$south && $iy < $row_low)} {
            lappend far [$inst findITerm DIODE]
        }
    }
    set far_pins [lmap iterm $far {sta::find_pin [$iterm getName]}]
    # insert_buffer appends a number to the names that it is given.
    set net [lindex $record 1]
    foreach side {near far} y [list $near_y $far_y] {
        set stem channel_${side}_${crossing}_
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $far_pins \
            -location [list [expr {double($cx) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $stem -net_name ${stem}net
        set buffer [[[lindex $far 0] getNet] getFirstDriverInst]
        if {$buffer eq "NULL" || ![string match $stem* [$buffer getName]]} {
            error "ECO: insert_buffer put no $stem* ahead of [[lindex $far 0] getName]"
        }
        set net [get_nets [[[$buffer findITerm X] getNet] getName]]
    }
    puts [format "ECO: net %s crosses the macro row, %d pins behind a channel at x = %.0f um" \
        $net_name [llength $far] [expr {double($cx) / $dbu}]]
    incr crossing
}
puts "ECO: $crossing nets across the macro row buffered through a channel"

# The flow constraints leave scan_en and test_mode free. With the
# functional ones, scan_en is freed here so that shift paths get hold repair.
set functional_only [expr {[llength [get_clocks -quiet scan_clk]] == 0}]
if {$functional_only} {
    unset_case_analysis [get_ports scan_en]
}
repair_design

# Macro outputs
# A macro output is left as it is by the segmenting below (run eco-7:
# u_ofdm.u_ltf_corr.u_profile.u_macro/dout1[4] stayed at 34.5 fF), so its
# loads more than 50 um from the pin get a buffer beside it; run eco-8
# cleared the capacitance miss so. Buffered only where over the limit,
# u_history.u_bank1.u_macro/dout1[27] came out of the reroute at 28.2 fF
# against 27.56 (run signoff-7), so every macro output over 15 fF at ss
# (55% of the SRAM outputs' limit; seven pins of run signoff-7's database)
# is buffered, and any other still over a limit below.
set macro_outputs 0
proc buffer_macro_output {db_net net} {
    global dbu macro_outputs
    set source [$db_net getFirstOutput]
    set pin_box [$source getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set far {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] lx ly
        if {abs($lx - $px) + abs($ly - $py) > 50 * $dbu} {
            lappend far [sta::find_pin [$iterm getName]]
        }
    }
    if {[llength $far] == 0} {
        return
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $far \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name macro_out_${macro_outputs}_ -net_name macro_out_${macro_outputs}_net
    puts "ECO: macro output [$db_net getName], [llength $far] loads beyond 50 um behind a buffer at the pin"
    incr macro_outputs
}
proc is_macro_output {db_net} {
    set source [$db_net getFirstOutput]
    return [expr {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]}]
}
set scene_ss [sta::find_scene ss]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set db_net [$iterm getNet]
        set net [sta::find_net [$db_net getName]]
        if {$net ne "NULL" && [$net capacitance $scene_ss max] > 15e-15} {
            buffer_macro_output $db_net $net
        }
    }
}

# Long nets still over the limits
# repair_design finds a net by its extracted slew but buffers it by the
# estimate, which knows nothing of its detours, so the longest routed nets
# stay over. Each of those is cut into segments by its driver-to-load
# distance. The slew of a wire grows with the square of its length, so
# the number of segments is the square root of its slew over 0.6 ns, or
# its capacitance over the limit. A lower limit (0.65 ns for nets whose
# farthest load is 200 um away or more) was tried on release-c's routed
# database, where 44 pins on nets then under 0.75 ns had come out of the
# ECO's route over it: it cut 102 nets (3 in eco-11) and left those 44
# pins over, mostly on nets between repeaters on opposite faces of a macro
# (runs eco-12 and eco-13).
set long_nets [violating_nets]
dict for {net_name record} $long_nets {
    lassign $record ratio net
    set db_net [$block findNet $net_name]
    if {[is_macro_output $db_net]} {
        buffer_macro_output $db_net $net
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set distance 0
    foreach load $loads {
        set length [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
        set distance [expr {max($distance, $length)}]
    }
    set segments [expr {int(ceil($ratio))}]
    if {$segments < 2} {
        set segments 2
    }
    set max_length [expr {double($distance) / $dbu / $segments}]
    puts [format "ECO: net %s, %.0f um to its farthest load, %d segments" $net_name [expr {double($distance) / $dbu}] $segments]
    rsz::repair_net_cmd $net [sta::distance_ui_sta $max_length] 0 0
}

# Drivers near the slew limit (second and third rounds)
# The first round's route moves the nets beside the ones it changed, and
# the second round's moved seven pins that the first had left at 0.746 to
# 0.748 ns to 0.751 to 0.755 ns (run eco-15). Holding the second round's
# repair to 0.72 ns cut more nets, whose new segments came out of the route
# at up to 0.805 ns (11 pins, run eco-16). So in the later rounds a net
# from 0.70 ns up to the limit only gets its driver one size up, which
# moves no wire but the driver's own pins.
if {$eco_out ne "eco"} {
    set_max_transition 0.70 [current_design]
    set near [violating_nets]
    set_max_transition 0.75 [current_design]
    set sized 0
    dict for {net_name record} $near {
        set db_net [$block findNet $net_name]
        if {$db_net eq "NULL"} continue
        set source [$db_net getFirstOutput]
        if {$source eq "NULL"} continue
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base size]} continue
        set excluded 0
        foreach pattern [concat $dont_use sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__sdlclkp_*] {
            if {[string match $pattern $master]} {
                set excluded 1
            }
        }
        if {$excluded} continue
        set bigger ""
        foreach step {2 3 4 6 8 12 16} {
            if {$step > $size && [$db findMaster ${base}_$step] ne "NULL"} {
                set bigger ${base}_$step
                break
            }
        }
        if {$bigger eq ""} continue
        replace_cell [$inst getName] $bigger
        incr sized
    }
    puts "ECO: $sized drivers of nets from 0.70 ns to the slew limit one size up"
}

# Skew groups: early group lines get clock buffers ahead of them, before
# hold repair sees the new arrivals.
source flow/eco_groups.tcl

# Clock nets over the slew limit get repeaters ahead of their far loads.
source flow/eco_clock_slew.tcl

# Timing
# Hold takes 0.1 ns of margin at ss and ff because tt, which the flow does
# not load, came out 0.18 ns below ss on the SRAM address pins in eco-1.
# Removing buffers on a routed net stopped the incremental global route on
# a pin that no route reached (GRT-0703, on the lockup latch paths into
# scan inputs), and a clone drags its net's neighbours into the reroute, so
# setup repair here sizes and buffers only.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.1
repair_design
if {$functional_only} {
    set_case_analysis 0 [get_ports scan_en]
}
slack_summary $reports/${eco_out}_slack.txt "after repair, estimated"

# Legalization
# Cells that the ECO left alone are locked, so only new and resized cells
# move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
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

# Nets to route again
# Only the nets whose pins changed or moved lose their wires: those of new,
# resized or moved cells, those that gained or lost a pin, and new nets.
set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

foreach net $rerouted {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed new, resized or moved cells, [expr {[llength $rerouted] - [llength $far_round]}] trunk nets routed again with their rule, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt

puts [exec cat $reports/${eco_out}_slack.txt]

# The detailed route and antenna rounds run in flow/eco_route.tcl, which may
# need a fresh session more than once.
write_db $build_dir/${eco_out}_released.odb
