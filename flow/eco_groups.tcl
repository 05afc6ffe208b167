# Skew groups on the extraction (sourced by flow/eco.tcl inside the
# incremental global route)
#
# The clock tree stage sets each group line's delay stages on its own global
# routes. Routed, the long south lines of the end profiles (profile lines 0
# and 3) came out up to 0.19 ns earlier: in run release-g their members
# reached 2.268 to 2.468 ns at ss on the sign-off command's extraction of
# route.odb, against 2.465 to 2.592 ns on placement-estimated wires of the
# global route database and a plan of 2.600 +- 0.25, while the
# other lines came out up to 0.16 ns later. Here each group buffer whose sinks
# all arrive early gets clock buffers ahead of its input, one at a time and
# measured on the extraction after each, until its earliest sink is at least
# 0.05 ns inside the window at ss, as long as its latest sink stays 0.05 ns
# inside at ss and ff and no read-capture register in it trails its macro's
# clock pin by more than 0.17 ns. The biggest such cone is taken first, so a
# whole line moves where it can and a fork or a leaf where only part of it
# is early. Nets with new pins lose their wires with the ECO's other nets.

set group_tolerance 0.25
set group_margin 0.05
set group_lag_limit 0.17
set group_cell sky130_fd_sc_hd__clkbuf_8
set group_steps 3
# A buffer at the end of a line of a millimetre added 0.31 to 0.33 ns at ss
# in the trial on release-g's routed database, one ahead of a leaf 0.20 ns:
# the step is taken as 0.35 ns behind an input net of more than 200 um and
# 0.22 ns behind a shorter one, until one is measured.
proc first_step {inst} {
    set net [[$inst findITerm A] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {$span > 200 ? 0.35 : 0.22}]
}

set schedule_property [odb::dbStringProperty_find $block skew_schedule]
if {$schedule_property eq "NULL"} {
    error "ECO: no skew schedule published in the database"
}
set skew_schedule [$schedule_property getValue]

proc group_buffer {inst} {
    regexp {__(clk)?buf_} [[$inst getMaster] getName]
}

# Clock sink pins below a clock buffer, through further clock buffers
proc cone_sinks {inst} {
    set sinks {}
    set todo [list $inst]
    while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        set net [[$current findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sky130_fd_sc_hd__diode* $master]} continue
            if {[group_buffer $load]} {
                lappend todo $load
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# clk_core's arrival at a pin, midway between early and late, for a corner
proc core_arrival {iterm corner} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk_core"} {
                lappend times [expr {1e9 * [$path arrival]}]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        error "ECO: no clk_core arrival at [$iterm getName] at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc cone_span {sinks corner} {
    # The path iterator reads the last timing update, so bring it up first.
    sta::worst_slack_cmd max
    set values [lmap iterm $sinks {core_arrival $iterm $corner}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The macro clock pin that a read-capture register's data comes from, or NULL
proc capture_clock_pin {iterm} {
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        return NULL
    }
    set data [[$iterm getInst] findITerm D]
    if {$data eq "NULL"} {
        return NULL
    }
    set net [$data getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set port [string index [[$driver getMTerm] getName] 4]
            return [$inst findITerm clk$port]
        }
        if {![regexp {__((clk)?buf_|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The worst lag of a read-capture register in a cone behind its macro's
# clock pin, were the cone's sinks all later by shift
proc worst_lag {sinks corner {shift 0}} {
    set members {}
    foreach iterm $sinks {
        dict set members [$iterm getName] 1
    }
    set worst -1e9
    foreach iterm $sinks {
        set pin [capture_clock_pin $iterm]
        if {$pin eq "NULL"} continue
        set pin_shift [expr {[dict exists $members [$pin getName]] ? $shift : 0}]
        set lag [expr {[core_arrival $iterm $corner] + $shift - [core_arrival $pin $corner] - $pin_shift}]
        set worst [expr {max($worst, $lag)}]
    }
    return $worst
}

# Late profile lines
# The clock tree stage moves a profile line from its face's group feed to
# the mux when the line comes more than 0.125 ns after the plan on placement
# parasitics. The north line of profile 3 stayed on its feed at 2.711 ns
# there and came to 2.74 to 2.79 ns at global route (run cts-54), within
# 0.015 ns of the window's end. Here a profile line driver on a group feed
# whose latest sink is less than 0.05 ns inside the window at ss or ff is
# moved to the feed's own input, the mux output, which takes the feed's
# stage (about 0.3 ns at ss) off its sinks, where they must then stay
# 0.05 ns inside the window. The moved nets' wires go with the ECO's other
# changed nets, and their sinks are left out of the early pass below, since
# their new arrivals are known only from the next extraction, which the
# next round reads. On run eco-36's database the north line of profile 0
# (2.589 to 2.860 ns at ss) stays on its feed, as 0.328 ns less would take
# its earliest sink out of the window.
proc move_late_lines {} {
    global block skew_schedule group_tolerance group_margin
    set moved {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_profile_[0-9]+_(north|south)$} [$inst getName]]} continue
        set input [$inst findITerm A]
        set feed [[$input getNet] getFirstDriverInst]
        if {$feed eq "NULL" || ![string match clock_group_feed_* [$feed getName]]} continue
        set sinks [cone_sinks $inst]
        if {[llength $sinks] == 0} continue
        lassign [dict get $skew_schedule profile_early] plan_ss plan_ff
        lassign [cone_span $sinks ss] first last
        lassign [cone_span $sinks ff] first_ff last_ff
        if {$last <= $plan_ss + $group_tolerance - $group_margin && $last_ff <= $plan_ff + $group_tolerance - $group_margin} continue
        # The sinks must stay inside the window with the same margin once
        # the feed's stage is gone.
        set stage_ss [expr {[core_arrival $input ss] - [core_arrival [$feed findITerm A] ss]}]
        set stage_ff [expr {[core_arrival $input ff] - [core_arrival [$feed findITerm A] ff]}]
        if {$first - $stage_ss < $plan_ss - $group_tolerance + $group_margin || $first_ff - $stage_ff < $plan_ff - $group_tolerance + $group_margin} {
            puts [format "ECO: %s (profile_early) at %.3f to %.3f ns at ss stays on %s: %.3f ns less would take it out of the window" \
                [$inst getName] $first $last [$feed getName] $stage_ss]
            continue
        }
        set source [[$feed findITerm A] getNet]
        $input disconnect
        $input connect $source
        foreach iterm $sinks {
            dict set moved [$iterm getName] 1
        }
        puts [format "ECO: %s (profile_early, %d sinks) at %.3f to %.3f ns at ss (%.3f to %.3f at ff), moved from %s to %s" \
            [$inst getName] [llength $sinks] $first $last $first_ff $last_ff [$feed getName] [$source getName]]
    }
    puts "ECO: [dict size $moved] sinks of late profile lines moved to the mux"
    return $moved
}

# The pass runs inside a procedure, so that its variables leave the ECO's
# own (the cells before the ECO, the nets to route again) alone.
proc move_early_groups {{group_moved {}}} {
    global block dbu skew_schedule group_tolerance group_margin group_lag_limit group_cell group_steps
    set group_cones {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_(profile|history)_} $name -> kind]} continue
        if {![group_buffer $inst]} continue
        set sinks [cone_sinks $inst]
        if {[llength $sinks] == 0} continue
        lappend group_cones [list $inst ${kind}_early $sinks]
    }
    set group_cones [lsort -decreasing -integer -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $group_cones]

    set group_buffers 0
    foreach cone $group_cones {
        lassign $cone inst group sinks
        set overlap 0
        foreach iterm $sinks {
            if {[dict exists $group_moved [$iterm getName]]} {
                set overlap 1
                break
            }
        }
        if {$overlap} continue
        lassign [dict get $skew_schedule $group] plan_ss plan_ff
        set low [expr {$plan_ss - $group_tolerance + $group_margin}]
        set high_ss [expr {$plan_ss + $group_tolerance - $group_margin}]
        set high_ff [expr {$plan_ff + $group_tolerance - $group_margin}]
        lassign [cone_span $sinks ss] first last
        if {$first >= $low} continue
        set step_delay [first_step $inst]
        if {$last + max($low - $first, $step_delay) > $high_ss} continue
        if {[worst_lag $sinks ss [expr {max($low - $first, $step_delay)}]] > $group_lag_limit} continue
        set span_before [format "%.3f to %.3f" $first $last]
        set input [$inst findITerm A]
        set added_here 0
        while {$added_here < $group_steps && $last + $step_delay <= $high_ss} {
            set stem group_delay_${group_buffers}_
            lassign [centre $inst] x y
            insert_buffer -buffer_cell $group_cell -net [get_nets [[$input getNet] getName]] \
                -load_pins [list [sta::find_pin [$input getName]]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $stem -net_name ${stem}net
            set added [[$input getNet] getFirstDriverInst]
            if {$added eq "NULL" || ![string match $stem* [$added getName]]} {
                error "ECO: insert_buffer put no $stem* ahead of [$input getName]"
            }
            incr group_buffers
            incr added_here
            set previous $first
            lassign [cone_span $sinks ss] first last
            set step_delay [expr {max($first - $previous, 0.05)}]
            lassign [cone_span $sinks ff] first_ff last_ff
            if {$last > $high_ss || $last_ff > $high_ff || [worst_lag $sinks ss] > $group_lag_limit || [worst_lag $sinks ff] > $group_lag_limit} {
                puts [format "ECO: WARNING %s's sinks overshot to %.3f to %.3f ns at ss (%.3f to %.3f at ff)" [$inst getName] $first $last $first_ff $last_ff]
                break
            }
            if {$first >= $low} break
        }
        foreach iterm $sinks {
            dict set group_moved [$iterm getName] 1
        }
        puts [format "ECO: %s (%s, %d sinks) from %s to %.3f to %.3f ns at ss, %d clock buffers ahead" \
            [$inst getName] $group [llength $sinks] $span_before $first $last $added_here]
    }
    puts "ECO: $group_buffers clock buffers ahead of early skew group lines"
}
# Macro clock pins behind their capture registers
# The clock tree stage pads a macro's clock pin towards its capture
# registers and takes its driver down to clkbuf_4 where the latest register
# still trails, by estimates. In run release-k the long training profile's
# read-capture registers lay on leaves from 2.416 to 2.663 ns at ss and its
# clk1 pin at 2.439 ns on the extraction of route.odb, a lag of 0.224 ns
# against the clock report's 0.2; a smaller driver gains nothing on a pin of
# 0.007 pF (clkbuf_2 and clkbuf_1 read 2.407 and 2.425 ns). Here a pin
# whose capture registers trail it by more than 0.17 ns at ss or ff gets
# clkbuf_2 stages ahead of it, measured after each, up to three, while the
# pin stays 0.05 ns inside its group's window and not after the latest of
# those registers. Pins of lines moved above are left to the next round.
proc delay_lagging_macro_pins {group_moved} {
    global block dbu skew_schedule group_tolerance group_margin group_lag_limit group_steps
    set captured {}
    foreach inst [$block getInsts] {
        set ck [$inst findITerm CLK]
        if {$ck eq "NULL"} continue
        set pin [capture_clock_pin $ck]
        if {$pin eq "NULL"} continue
        dict lappend captured [$pin getName] $ck
    }
    set stages 0
    dict for {pin_name registers} $captured {
        if {[dict exists $group_moved $pin_name]} continue
        set skip 0
        foreach iterm $registers {
            if {[dict exists $group_moved [$iterm getName]]} {
                set skip 1
            }
        }
        if {$skip} continue
        lassign [split $pin_name /] macro_name term
        set pin [[$block findInst $macro_name] findITerm $term]
        set group [expr {[string match *profile* [[[$pin getNet] getFirstDriverInst] getName]] ? "profile_early" : "history_early"}]
        lassign [dict get $skew_schedule $group] plan_ss plan_ff
        sta::worst_slack_cmd max
        set lag_ss [worst_lag [concat $registers [list $pin]] ss]
        set lag_ff [worst_lag [concat $registers [list $pin]] ff]
        if {$lag_ss <= $group_lag_limit && $lag_ff <= $group_lag_limit} continue
        set before [core_arrival $pin ss]
        set added 0
        while {$added < $group_steps && ($lag_ss > $group_lag_limit || $lag_ff > $group_lag_limit)} {
            set stem macro_delay_${stages}_
            lassign [pin_point_of $pin] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets [[$pin getNet] getName]] \
                -load_pins [list [sta::find_pin $pin_name]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $stem -net_name ${stem}net
            set buffer [[$pin getNet] getFirstDriverInst]
            if {$buffer eq "NULL" || ![string match $stem* [$buffer getName]]} {
                error "ECO: insert_buffer put no $stem* ahead of $pin_name"
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr stages
            incr added
            sta::worst_slack_cmd max
            set lag_ss [worst_lag [concat $registers [list $pin]] ss]
            set lag_ff [worst_lag [concat $registers [list $pin]] ff]
            set at [core_arrival $pin ss]
            set latest [tcl::mathfunc::max {*}[lmap iterm $registers {core_arrival $iterm ss}]]
            if {$at > $plan_ss + $group_tolerance - $group_margin || $at > $latest} {
                puts [format "ECO: WARNING %s at %.3f ns at ss after %d stages (latest register %.3f)" $pin_name $at $added $latest]
                break
            }
        }
        puts [format "ECO: %s from %.3f to %.3f ns at ss behind %d clkbuf_2, capture lag %.3f ns at ss and %.3f at ff (%d registers)" \
            $pin_name $before [core_arrival $pin ss] $added $lag_ss $lag_ff [llength $registers]]
    }
    puts "ECO: $stages clock buffers ahead of macro clock pins"
}

proc pin_point_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set late_moved [move_late_lines]
move_early_groups $late_moved
delay_lagging_macro_pins $late_moved
