# Clock insertion, skew and the skew schedule at ss and ff, on a database with a built tree
source flow/settings.tcl
set_thread_count $threads

set checked $build_dir/cts.odb
if {[info exists ::env(CLOCKED)]} {
    set checked $::env(CLOCKED)
}

# Mode
# Insertion and skew hold in both modes. The skew schedule, its table and
# the capture registers are functional-mode checks.
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
    set mode $::env(CLOCK_MODE)
}
if {$mode ni {func shift}} {
    error "CLOCK_MODE must be func or shift, not $mode"
}

# The summary for the skew schedule table is written only by a run that
# reaches the end, so an old one never outlives a failed run.
set summary $build_dir/reports/clock_summary.txt
if {[info exists ::env(CLOCK_SUMMARY)]} {
    set summary $::env(CLOCK_SUMMARY)
}
if {$mode eq "func"} {
    file delete $summary
}

read_db $checked
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach path $sram_libs {
    read_liberty -corner ss $path
    read_liberty -corner ff $path
}
read_sdc constraints/acq_$mode.sdc
set_propagated_clock [all_clocks]
puts "mode $mode"

set block [ord::get_db_block]
set corners {ss ff}
set insertion_limit 3.5
set skew_limit 0.6
set group_tolerance 0.25
set lag_limit 0.2
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# Routing state
# A net with two or more pins and no detailed wire leaves a routed database
# only partly extracted, so that fails.
set wired 0
set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    } else {
        lappend bare [$net getName]
    }
}
set routed [expr {$wired > 0}]
if {$routed && [llength $bare] > 0} {
    fail "[llength $bare] of [expr {$wired + [llength $bare]}] nets have no detailed wires: [lrange $bare 0 4]"
}

# Parasitics
# A routed database takes the sign-off command's SPEF when SPEF_SS and
# SPEF_FF name it, or else is extracted here with the kit's OpenRCX rules,
# max RC at ss and min RC at ff as sign-off takes them. A database without
# detailed wires gets placement estimates.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set spef_files {}
if {[info exists ::env(SPEF_SS)] || [info exists ::env(SPEF_FF)]} {
    foreach corner $corners variable {SPEF_SS SPEF_FF} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            fail "$variable names no readable SPEF for $corner"
        } else {
            dict set spef_files $corner $::env($variable)
        }
    }
    if {!$routed} {
        fail "SPEF given for $checked, which has no detailed wires"
    }
    set parasitics "read from SPEF ([join [dict values $spef_files] {, }])"
} elseif {$routed} {
    # The technology LEF has no cut resistance, and the database holds the
    # flow's estimation values, which are far too low on via3 and via4. Each
    # cut gets the kit's resistance in ohms, as for sign-off.
    set tech [[ord::get_db] getTech]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    set spef_dir $build_dir/parasitics
    if {[info exists ::env(PARASITICS_DIR)]} {
        set spef_dir $::env(PARASITICS_DIR)
    }
    file mkdir $spef_dir
    foreach corner $corners rc {max min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rc_rules.$rc.calibre
        set spef $spef_dir/[file rootname [file tail $checked]]_$corner.spef
        write_spef $spef
        dict set spef_files $corner $spef
    }
    set parasitics "extracted by OpenRCX from the routed wires (the kit's max.calibre rules at ss, min.calibre at ff)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
    # A globally routed database (groute.odb) can be read on its guides,
    # layer by layer, which tells more than the placement estimate about
    # leaves that the router lays on met1 and met2.
    source $platform_dir/setRC.tcl
    source flow/layers.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from global-route guides (no detailed wires)"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set parasitics "estimated from placement (no detailed wires)"
}

# Where flat names hold slashes, the sign-off command writes | as the SPEF
# divider, and the reader must be told or it looks for modules.
dict for {corner spef} $spef_files {
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# Every driver with a load must be annotated in full. Drivers without one
# (unused SRAM outputs, the spare pin of a tie cell, unread input ports)
# have no wire and are passed over.
if {[dict size $spef_files] > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        fail "parasitic annotation not reported: [string trim $annotation]"
    }
    # Drivers are listed with one space of indent, their unannotated loads
    # with two.
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set slash [string last / $name]
        set term NULL
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } elseif {[set inst [$block findInst [string range $name 0 $slash-1]]] ne "NULL"} {
            set term [$inst findITerm [string range $name $slash+1 end]]
        }
        if {$term ne "NULL"} {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        }
        lappend missing $name
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] drivers with loads lack parasitics in whole or part: [lrange $missing 0 4]"
    }
}
puts "database     $checked"
puts "parasitics   $parasitics"
if {$failures > 0} {
    puts "$failures failures, no timing without complete parasitics"
    exit 1
}
sta::worst_slack_cmd max

# Rising clock arrival at a pin for each corner, midway between early and
# late: {clock {corner ns}}
proc arrival {iterm} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index corner edge clock
            dict lappend found $clock $corner [expr {1e9 * [$path arrival]}]
        }
        $paths finish
    }
    set result {}
    dict for {clock values} $found {
        set by_corner {}
        foreach {corner value} $values {
            dict lappend by_corner $corner $value
        }
        dict for {corner times} $by_corner {
            dict set result $clock $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        }
    }
    return $result
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Buffers, and the delay cells that hold repair puts in: in run release-g a
# dlygate4sd3 between a profile capture register and the lockup latch behind
# it left the latch outside its group, 0.2 ns early among the unscheduled
# flops.
set buffer_pattern {__((clk)?buf_|dlygate|clkdlybuf|dlymetal)}

# The first instance other than a buffer that drives a net
proc source_of {net} {
    global buffer_pattern
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    return ""
}

# The macro output pin behind a net, through repair buffers
proc macro_pin_behind {net} {
    global buffer_pattern
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        if {[[[$driver getInst] getMaster] isBlock]} {
            return $driver
        }
        if {![regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} break
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return NULL
}

# Published schedule
set property [odb::dbStringProperty_find $block skew_schedule]
if {$property eq "NULL"} {
    fail "no skew schedule published in $checked"
    set schedule {}
} else {
    set schedule [$property getValue]
}

# Clock sinks and their groups
# Every macro belongs to a group, history_early for the history banks and
# profile_early for the rest, together with its read-capture registers and
# the lockup latches behind them. loop_late holds the registers that
# capture the squarers and the normalization multiply, once its plan
# differs from the mean.
set late_patterns {
    {^u_dsss\.gen_hyp\[\d+\]\.u_corr\.power\[\d+\]_reg$}
    {^u_dsss\.(u_el_detector\.)?error_product\[\d+\]_reg$}
}
set late_active [expr {[dict exists $schedule loop_late] && [lindex [dict get $schedule loop_late] 0] != [lindex [dict get $schedule mean] 0]}]
set group_of {}
set sinks {}
set captures {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict set group_of $inst [expr {[string match u_history.* [$inst getName]] ? "history_early" : "profile_early"}]
        lappend sinks [$inst findITerm clk0] [$inst findITerm clk1]
    } elseif {[string match sky130_fd_sc_hd__sdf* $master]} {
        lappend sinks [$inst findITerm CLK]
        set pin [macro_pin_behind [[$inst findITerm D] getNet]]
        if {$pin ne "NULL"} {
            lappend captures $inst $pin
        } elseif {$late_active} {
            foreach pattern $late_patterns {
                if {[regexp $pattern [$inst getName]]} {
                    dict set group_of $inst loop_late
                }
            }
        }
    }
}
foreach {inst pin} $captures {
    dict set group_of $inst [dict get $group_of [$pin getInst]]
}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__dlxtn* [[$inst getMaster] getName]]} continue
    lappend sinks [$inst findITerm GATE_N]
    set launch [source_of [[$inst findITerm D] getNet]]
    if {[dict exists $group_of $launch]} {
        dict set group_of $inst [dict get $group_of $launch]
    }
}

# Arrivals
set arrivals {}
set by_clock {}
set by_group {}
foreach iterm $sinks {
    set found [arrival $iterm]
    if {[dict size $found] == 0} {
        fail "[$iterm getName] has no clock arrival"
        continue
    }
    dict set arrivals $iterm $found
    set inst [$iterm getInst]
    set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : ""}]
    dict for {clock times} $found {
        dict lappend by_clock $clock [list $group [[$inst getMaster] isBlock] $times]
    }
    if {$group ne ""} {
        dict lappend by_group $group $times
    }
}

proc spread {entries corner} {
    set values [lmap times $entries {dict get $times $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Insertion delay and skew
# Insertion counts every sink of the clock. Skew counts the flops and
# latches outside the schedule.
puts "clock        corner  sinks  mean   min    max    | unscheduled  mean   min    max    skew"
dict for {clock entries} $by_clock {
    foreach corner $corners {
        lassign [spread [lmap entry $entries {lindex $entry 2}] $corner] mean low high count
        set free [lmap entry $entries {expr {[lindex $entry 0] eq "" && ![lindex $entry 1] ? [lindex $entry 2] : [continue]}}]
        lassign [spread $free $corner] free_mean free_low free_high free_count
        set skew [expr {$free_high - $free_low}]
        puts [format "%-12s %-6s %6d  %.3f  %.3f  %.3f  | %11d  %.3f  %.3f  %.3f  %.3f" \
            $clock $corner $count $mean $low $high $free_count $free_mean $free_low $free_high $skew]
        if {$high > $insertion_limit} {
            fail [format "%s insertion %.3f ns at %s (limit %.1f)" $clock $high $corner $insertion_limit]
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.3f ns among unscheduled flops at %s (limit %.1f)" $clock $skew $corner $skew_limit]
        }
        if {$clock eq "clk_core"} {
            set unscheduled($corner) [list $free_mean $free_low $free_high $free_count]
        }
    }
}

if {$mode eq "shift"} {
    puts "skew groups and capture registers: checked in functional mode"
    puts "$failures failures"
    exit [expr {$failures > 0}]
}

# Skew groups
# Every member of a group lies within the tolerance of the group's
# published plan at each corner.
puts ""
puts "group          corner  plan   mean   min    max    members"
set rows {}
if {[dict exists $schedule mean]} {
    foreach corner $corners index {0 1} {
        lassign $unscheduled($corner) mean low high count
        set plan [lindex [dict get $schedule mean] $index]
        puts [format "%-14s %-6s  %.3f  %.3f  %.3f  %.3f  %d" mean $corner $plan $mean $low $high $count]
        lappend rows [list mean $corner $plan $mean $low $high $count]
    }
}
dict for {group entries} $by_group {
    if {![dict exists $schedule $group]} {
        fail "group $group has no published plan"
        continue
    }
    foreach corner $corners index {0 1} {
        set plan [lindex [dict get $schedule $group] $index]
        lassign [spread $entries $corner] mean low high count
        puts [format "%-14s %-6s  %.3f  %.3f  %.3f  %.3f  %d" $group $corner $plan $mean $low $high $count]
        lappend rows [list $group $corner $plan $mean $low $high $count]
        if {$high > $plan + $group_tolerance || $low < $plan - $group_tolerance} {
            fail [format "%s at %s spans %.3f to %.3f ns, plan %.3f +- %.2f" $group $corner $low $high $plan $group_tolerance]
        }
    }
}

# Read-capture registers
# A capture register may trail the clock pin of its port by at most the
# limit, or it can take the macro's precharge value.
puts ""
set worst_lag {}
foreach {inst pin} $captures {
    set port [string index [[$pin getMTerm] getName] 4]
    set macro_clock [dict get $arrivals [[$pin getInst] findITerm clk$port]]
    set register_clock [dict get $arrivals [$inst findITerm CLK]]
    foreach corner $corners {
        set lag [expr {[dict get [lindex $register_clock 1] $corner] - [dict get [lindex $macro_clock 1] $corner]}]
        if {![dict exists $worst_lag $corner] || $lag > [lindex [dict get $worst_lag $corner] 0]} {
            dict set worst_lag $corner [list $lag [$inst getName]]
        }
        if {$lag > $lag_limit} {
            fail [format "%s trails %s/clk%s by %.3f ns at %s (limit %.1f)" [$inst getName] [[$pin getInst] getName] $port $lag $corner $lag_limit]
        }
    }
}
foreach corner $corners {
    if {[dict exists $worst_lag $corner]} {
        lassign [dict get $worst_lag $corner] lag name
        puts [format "capture lag  %-6s worst %.3f ns at %s (%d registers)" $corner $lag $name [expr {[llength $captures] / 2}]]
    }
}

# Summary for the skew schedule table
# Published groups without members (loop_late at the mean) are written
# with their plan alone.
dict for {group plans} $schedule {
    if {$group eq "mean" || [dict exists $by_group $group]} continue
    foreach corner $corners plan $plans {
        lappend rows [list $group $corner $plan]
    }
}
file mkdir [file dirname $summary]
set file [open $summary w]
puts $file [list database $checked [clock format [file mtime $checked] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
puts $file [list parasitics $parasitics]
puts $file [list tolerance $group_tolerance]
foreach row $rows {
    puts $file [concat group $row]
}
puts $file [list failures $failures]
close $file

puts "$failures failures"
if {$failures > 0} {
    exit 1
}
