# Clock trees with the skew schedule, then setup and hold repair at ss and ff
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/scan.odb
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach path $sram_libs {
    read_liberty -corner ss $path
    read_liberty -corner ff $path
}
read_sdc constraints/acq_func.sdc
source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# Skew schedule at ss, in ns
# loop_late stays at zero until placement shows the loop multiplies over
# 95% of the period. A positive value gives their capture registers a
# branch of their own.
set mean_latency 3.2
set schedule {
    history_early -1.2
    profile_early -0.6
    loop_late 0.0
}
set late_patterns {
    {^u_dsss\.gen_hyp\[\d+\]\.u_corr\.power\[\d+\]_reg$}
    {^u_dsss\.(u_el_detector\.)?error_product\[\d+\]_reg$}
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

# The first instance other than a buffer that drives a net
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            return $inst
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    return ""
}

proc macro_behind {net} {
    set inst [source_of $net]
    if {$inst ne "" && [[$inst getMaster] isBlock]} {
        return $inst
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc domain_mux {port} {
    global block
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0"} {
            return [$iterm getInst]
        }
    }
    error "no clock mux behind $port"
}

# Skew groups
# Each macro's clock pins and read-capture registers go together, with any
# lockup latch that the scan chain put behind a capture register.
set group_of {}
set capture_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[string match u_history.* $name]} {
            dict set group_of $inst history_early
        } else {
            dict set group_of $inst profile_early
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set macro [macro_behind [[$inst findITerm D] getNet]]
    if {$macro ne ""} {
        dict set group_of $inst [dict get $group_of $macro]
        dict lappend capture_of $macro [$inst findITerm CLK]
    } elseif {[dict get $schedule loop_late] > 0.0} {
        foreach pattern $late_patterns {
            if {[regexp $pattern [$inst getName]]} {
                dict set group_of $inst loop_late
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__dlxtn* [[$inst getMaster] getName]]} continue
    set launch [source_of [[$inst findITerm D] getNet]]
    if {[dict exists $group_of $launch]} {
        dict set group_of $inst [dict get $group_of $launch]
    }
}

# Buffers and nets of the tree
proc clock_buffer {name master input x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set core [$block getCoreArea]
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - 3000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# A load's position: the middle of its pin, which for a macro's clock pin
# lies on the macro's edge rather than at its centre
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# One level of buffers over a set of loads
# The loads are halved across the longer side of their bounding box until
# no part has more than the fanout and, for leaves, no part's bounding box
# is longer than the span (half perimeter, um). Each part gets a buffer at
# its centroid, or at the given point for buffers that drive long wires.
# The buffers' inputs are returned unconnected.
# The span bound is there because a part of 16 registers could reach from
# a macro's south face to its north face through a channel (460 um) or
# along a 650 um row: such leaves gave up to 782 ps of clock pin slew at tt
# and 0.709 ns of capture lag in run signoff-3. A bound of 150 um split
# scattered capture registers into leaves of one or two and put the gated
# branches up to 0.3 ns later, so the leaves take 250 um. A single DSSS
# loop gate with bounded leaves drove 31 branch buffers and its branch came
# 0.35 ns later than any other (experiment on run cts-9's placement); with
# the gates copied by region (below) their leaves take 300 um.
proc split_loads {loads fanout {span 0}} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set parts [list $loads]
    set done {}
    while {[llength $parts] > 0} {
        set part [lindex $parts 0]
        set parts [lrange $parts 1 end]
        set keyed [lmap iterm $part {concat [pin_point $iterm] [list $iterm]}]
        set xs [lmap entry $keyed {lindex $entry 0}]
        set ys [lmap entry $keyed {lindex $entry 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set too_long [expr {$span > 0 && [llength $part] > 1 && $wide + $high > $span * $dbu}]
        if {[llength $part] <= $fanout && !$too_long} {
            lappend done $part
            continue
        }
        set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $keyed]
        set half [expr {[llength $sorted] / 2}]
        lappend parts [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 2}]
        lappend parts [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
    }
    return $done
}

proc part_centre {part} {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
        lassign [pin_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
}

proc cluster_level {loads fanout name master {at ""} {span 0}} {
    global block
    set inputs {}
    set index 0
    foreach part [split_loads $loads $fanout $span] {
        set point [part_centre $part]
        if {$at ne ""} {
            set point $at
        }
        set net [clock_buffer ${name}_$index $master "" {*}$point]
        foreach iterm $part {
            move_pin $iterm $net
        }
        lappend inputs [[$block findInst ${name}_$index] findITerm A]
        incr index
    }
    return $inputs
}

# Leaves of a skew group: a buffer for each macro's two clock pins (one for
# each pin where they lie on opposite corners) and buffers for up to 16
# registers within 250 um, all at the same depth. A macro's clock pins load
# as much as 40 registers. Loads are clustered by their pins' positions:
# clustered by instance, both pins of a macro looked like one point, and
# one buffer beside the macro's middle drove both corners over 0.9 to 1.8 mm
# of routed wire (run signoff-5's database), which put the far history bank
# 1.3 ns behind its plan.
proc group_leaves {iterms name} {
    set macros {}
    set registers {}
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros [$iterm getInst] $iterm
        } else {
            lappend registers $iterm
        }
    }
    set inputs [cluster_level $registers 16 ${name}_leaf sky130_fd_sc_hd__clkbuf_16 "" 250]
    set index 0
    dict for {macro pins} $macros {
        lappend inputs {*}[cluster_level $pins 2 ${name}_macro_$index sky130_fd_sc_hd__clkbuf_16 "" 250]
        incr index
    }
    return $inputs
}

# The clock sinks below a buffer input that this script has placed
proc sinks_below {input} {
    set found {}
    foreach iterm [[[[$input getInst] findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clock_* [[$iterm getInst] getName]]} {
            lappend found {*}[sinks_below $iterm]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Floorplan landmarks
# The channels between macros are where a clock line crosses the row.
set core [$block getCoreArea]
set row_bottom [[$block getDieArea] yMax]
set row_top 0
set macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend macro_spans [list [$box xMin] [$box xMax]]
}
set channels {}
set macro_spans [lsort -integer -index 0 $macro_spans]
foreach west [lrange $macro_spans 0 end-1] east [lrange $macro_spans 1 end] {
    lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set south_y [expr {([$core yMin] + $row_bottom) / 2}]
set north_y [expr {($row_top + [$core yMax]) / 2}]
set middle_y [expr {($row_bottom + $row_top) / 2}]
set x0 [$core xMin]
set width [$core dx]
set dbu [$block getDbUnitsPerMicron]

# Repeated clock lines
# A line runs from its driver to a target along x, then y, and through the
# nearest channel when it changes band. Repeaters split it into equal
# segments of at most max_segment, and the target's pins join the last
# segment. A clkbuf_16 drives 1,500 um of met3 with about 0.55 ns of slew at
# ss.
set max_segment [expr {1500 * $dbu}]
# The channel is the one that makes the line shortest, and among those the
# one nearest the target. Taken as the nearest to the target alone, it sent
# lines past their targets and back: the line to the far history bank's
# north face ran 836 um west from the root to the channel west of the bank
# and 405 um back east (runs cts-41 and cts-42), where the channel beside
# the root was 660 um shorter, and each of the two middle profiles' north
# lines ran about 580 um further than it had to.
proc line_points {x y tx ty} {
    global middle_y channels
    if {($y < $middle_y) == ($ty < $middle_y)} {
        return [list $x $y $tx $y $tx $ty]
    }
    set best ""
    foreach channel $channels {
        set key [list [expr {abs($x - $channel) + abs($channel - $tx)}] [expr {abs($channel - $tx)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0]
            || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set best [concat $key [list $channel]]
        }
    }
    set best [lindex $best 2]
    return [list $x $y $best $y $best $ty $tx $ty]
}

proc line_length {points} {
    set length 0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

proc point_at {points distance} {
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $step || $i + 5 >= [llength $points]} {
            set part [expr {$step > 0 ? min(1.0, double($distance) / $step) : 0.0}]
            return [list [expr {round($x1 + $part * ($x2 - $x1))}] [expr {round($y1 + $part * ($y2 - $y1))}]]
        }
        set distance [expr {$distance - $step}]
    }
}

proc stages_for {x y tx ty} {
    global max_segment
    return [expr {max(1, int(ceil(double([line_length [line_points $x $y $tx $ty]]) / $max_segment)))}]
}

# Returns the net that reaches the target.
proc clock_line {net x y tx ty name} {
    global trunk_nets line_nets
    set points [line_points $x $y $tx $ty]
    set length [line_length $points]
    set stages [stages_for $x $y $tx $ty]
    for {set stage 1} {$stage < $stages} {incr stage} {
        lassign [point_at $points [expr {$length * $stage / $stages}]] px py
        set net [clock_buffer ${name}_$stage sky130_fd_sc_hd__clkbuf_16 $net $px $py]
        lappend line_nets $net
    }
    return $net
}

# clk_core trunk
# The clock mux, at its strongest drive, feeds three buffers beside it: one
# for the middle of each band and one for the drivers of the skew groups and
# clock gates. Loaded with all of those at once, the mux gave close to 1 ns
# and 0.9 ns of slew at ss. From its middle each band has a binary trunk in
# which every fork holds one buffer for each of its two legs, which drives
# that leg alone: halves (1,160 um), quarters (580 um) and taps (290 um).
# Every tap is therefore four stages from the mux, and the tree builder
# finishes below the taps. Trunk nets run on met3 and met4 with twice the
# width and spacing.
set trunk_nets {}
set line_nets {}
set core_mux [domain_mux clk_core]
set core_clock [[$core_mux findITerm X] getNet]
set core_loads {}
foreach iterm [$core_clock getITerms] {
    if {[$iterm isInputSignal]} {
        lappend core_loads $iterm
    }
}
lassign [centre $core_mux] root_x root_y
set root_y [expr {$root_y + 5440}]
$core_mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
lappend trunk_nets $core_clock
set band_root(south) [clock_buffer clock_root_south sky130_fd_sc_hd__clkbuf_16 $core_clock $root_x $root_y]
set band_root(north) [clock_buffer clock_root_north sky130_fd_sc_hd__clkbuf_16 $core_clock $root_x $root_y]
set root [clock_buffer clock_root sky130_fd_sc_hd__clkbuf_16 $core_clock $root_x $root_y]
lappend trunk_nets $band_root(south) $band_root(north) $root

# Skew group feeds
# The profile group's line drivers hang on clock buffers of their own
# beside the mux, one stage ahead of them, so that the mux carries two small
# loads more rather than all of them (the history lines: below). Fed from the root buffer (history_early) or
# a half point (profile_early), the groups came up to 0.55 ns after their
# plans at global route (run groute-22); hung on the mux itself, the six
# drivers slowed it by 0.11 ns for every sink and clk_core's insertion rose
# to 3.62 ns (runs groute-25 and groute-26); a copy of the mux on the
# clk_core port put a second cell on the port, which the sign-off
# command's electrical check fails (signoff-8). One clkbuf_8 for all eight
# drivers (60 fF of input pins) took 0.42 ns at ss, and the north lines
# came up to 0.08 ns after the group's window at global route (run
# cts-42); a clkbuf_16 for each face of the row takes the north lines
# 0.16 ns earlier and the south lines 0.08 ns, for 0.01 ns more on the
# mux (estimate on cts-42's global route).
foreach face {south north} {
    set group_clock($face) [clock_buffer clock_group_feed_$face sky130_fd_sc_hd__clkbuf_16 $core_clock $root_x $root_y]
    lappend trunk_nets $group_clock($face)
}

set centre_x [expr {$x0 + $width / 2}]
set tap_positions {}
set sources [list [list $root $root_x $root_y]]
foreach band {south north} y [list $south_y $north_y] {
    foreach half {0 1} {
        set half_x [expr {$x0 + (2 * $half + 1) * $width / 4}]
        set half_net [clock_buffer clock_${band}_half_$half sky130_fd_sc_hd__clkbuf_16 $band_root($band) $centre_x $y]
        lappend trunk_nets $half_net
        lappend sources [list $half_net $half_x $y]
        foreach quarter {0 1} {
            set index [expr {2 * $half + $quarter}]
            set quarter_x [expr {$x0 + (2 * $index + 1) * $width / 8}]
            set quarter_net [clock_buffer clock_${band}_quarter_$index sky130_fd_sc_hd__clkbuf_16 $half_net $half_x $y]
            lappend trunk_nets $quarter_net
            foreach eighth {0 1} {
                set section [expr {2 * $index + $eighth}]
                dict set tap_positions "$band $section" [list $quarter_net $quarter_x $y]
            }
        }
    }
}

# A group or a gate far from the root is fed from the nearest half point of
# the trunk, which gets there 0.5 ns sooner than a line of its own.
proc nearest_source {x y} {
    global sources
    set best ""
    foreach source $sources {
        lassign $source net sx sy
        set length [line_length [line_points $sx $sy $x $y]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $net $sx $sy]
        }
    }
    return [lrange $best 1 end]
}

# Branches: {net load_pins group sinks}, each brought to its plan on its
# own. With no load pins a branch is every load of its net, as for a tap.
# Every first buffer behind a group driver or a gate starts a branch.
set branches {}

# Sinks of the root
set gates {}
set plain {}
set early {}
foreach iterm $core_loads {
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        continue
    }
    set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : ""}]
    if {$group in {history_early profile_early}} {
        dict lappend early $group $iterm
    } elseif {$group eq "loop_late"} {
        error "[$inst getName] is a loop_late register on the ungated clock"
    } else {
        set band [expr {$y < $middle_y ? "south" : "north"}]
        set section [expr {min(7, max(0, int(8.0 * ($x - $x0) / $width)))}]
        dict lappend plain "$band $section" $iterm
    }
}

proc sinks_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Groups on the ungated clock
# Each macro, with its capture registers, is a branch of its own: a driver at
# the root or the nearest half point, a repeated line to the middle of the
# branch's sinks (beside the macro row) and one level of leaves there. A
# lockup latch in a group joins the nearest macro of that group.
set macro_members {}
dict for {group iterms} $early {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set owner ""
        if {[[$inst getMaster] isBlock]} {
            set owner $inst
        } else {
            dict for {macro registers} $capture_of {
                if {$iterm in $registers} {
                    set owner $macro
                }
            }
        }
        if {$owner eq ""} {
            lassign [centre $inst] x y
            set best ""
            dict for {macro registers} $capture_of {
                if {[dict get $group_of $macro] ne $group} continue
                lassign [centre $macro] mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $macro]
                }
            }
            set owner [lindex $best 1]
        }
        dict lappend macro_members $owner $iterm
    }
}
set line_branches {}
set line_group {}
set index 0
dict for {macro iterms} $macro_members {
    set group [dict get $group_of $macro]
    set name clock_[expr {$group eq "history_early" ? "history" : "profile"}]_$index
    lassign [sinks_centre $iterms] x y
    if {$y > $row_bottom - 10000 && $y < $row_top + 10000} {
        set y [expr {$y < $middle_y ? $row_bottom - 10000 : $row_top + 10000}]
    }
    # Every group driver stands at the root. The history lines hang on the
    # mux itself, as their group is planned 1.2 ns before the mean: on the
    # group feed they came 0.3 ns later than on a copy of the mux, up to
    # 2.70 ns against 2.00 (run cts-40). Their four drivers cost every other
    # sink about 0.06 ns. The profile lines, planned 0.6 ns before the mean,
    # hang on the group feed of their face.
    lassign [list $root_x $root_y] sx sy
    set faces {}
    foreach input [group_leaves $iterms $name] {
        set ly [lindex [pin_point $input] 1]
        dict lappend faces [expr {$ly < $middle_y ? "south" : "north"}] $input
    }
    dict for {face leaves} $faces {
        set sum_x 0
        foreach input $leaves {
            incr sum_x [lindex [pin_point $input] 0]
        }
        set fx [expr {$sum_x / [llength $leaves]}]
        set fy [expr {$face eq "south" ? $row_bottom - 10000 : $row_top + 10000}]
        set source [expr {$group eq "history_early" ? $core_clock : $group_clock($face)}]
        set driver [clock_buffer ${name}_$face sky130_fd_sc_hd__clkbuf_16 $source $sx $sy]
        lappend line_nets $driver
        set net [clock_line $driver $sx $sy $fx $fy ${name}_${face}_line]
        set inputs $leaves
        if {[llength $leaves] > 1} {
            set inputs [cluster_level $leaves 5 ${name}_${face}_fork sky130_fd_sc_hd__clkbuf_16 [list $fx $fy] 400]
        }
        foreach input $inputs {
            $input connect $net
            dict set branches [[$input getInst] getName] [list [$net getName] [list $input] $group [sinks_below $input]]
            dict lappend line_branches ${name}_$face [[$input getInst] getName]
        }
        dict set line_group ${name}_$face $group
    }
    incr index
}

# Taps, only where a section holds sinks. The tree builder finishes them.
set tap_nets {}
# A section of more than tap_sinks registers is halved by position under
# taps of its own at the middle of their registers: south tap 3's 411
# registers under one tap, with the tree builder's two levels below it,
# came 0.1 to 0.15 ns after every other tap and set the latest branch
# (3.403 ns against 3.26 to 3.29 for the next ones, run cts-39). Split at
# 220, the parts of 183 to 206 registers still got two levels below the tap
# and were the four latest branches (up to 3.486 ns at global route, run
# cts-43), where parts of up to 124 registers got one level and came at
# 3.11 to 3.22 ns; parts stay at 150 or fewer.
set tap_sinks 150
dict for {key iterms} $plain {
    lassign $key band section
    lassign [dict get $tap_positions $key] quarter_net quarter_x y
    set name clock_${band}_tap_$section
    if {[llength $iterms] <= $tap_sinks} {
        set net [clock_buffer $name sky130_fd_sc_hd__clkbuf_16 $quarter_net $quarter_x $y]
        foreach iterm $iterms {
            move_pin $iterm $net
        }
        set parts [list $name $net $iterms]
    } else {
        set parts {}
        set inputs [cluster_level $iterms $tap_sinks $name sky130_fd_sc_hd__clkbuf_16]
        foreach input $inputs {
            $input connect $quarter_net
            set inst [$input getInst]
            set net [[$inst findITerm X] getNet]
            set below {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend below $iterm
                }
            }
            lappend parts [$inst getName] $net $below
        }
    }
    foreach {part net below} $parts {
        lappend trunk_nets $net
        lappend tap_nets [$net getName]
        dict set branches $part [list [$net getName] {} "" $below]
    }
}

# Clock gate copies
# The gates' sinks lie along most of the strip (the DSSS loop gate's over
# 2.5 mm, the OFDM search gate's 206 registers over 2.4 mm), so one gate
# at their centroid left leaves and branch wires of up to 1.3 mm, and the
# search gate's branch came 0.6 ns after every other (run signoff-5's
# database). Each gate's sinks are split by band, then halved across the
# longer side until no part spans more than gate_span (half perimeter);
# every part past the first gets a copy of the gate, with the same enable
# and test enable, which the next step places and feeds like any gate.
set gate_span 900
set gate_leaf_span 300
proc gate_parts {iterms} {
    global middle_y block gate_span
    set dbu [$block getDbUnitsPerMicron]
    set parts {}
    set bands {}
    foreach iterm $iterms {
        lassign [pin_point $iterm] x y
        dict lappend bands [expr {$y < $middle_y}] [list $x $y $iterm]
    }
    set queue [dict values $bands]
    while {[llength $queue] > 0} {
        set part [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set xs [lmap entry $part {lindex $entry 0}]
        set ys [lmap entry $part {lindex $entry 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $part] < 2 || $wide + $high <= $gate_span * $dbu} {
            lappend parts [lmap entry $part {lindex $entry 2}]
            continue
        }
        set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $part]
        set half [expr {[llength $sorted] / 2}]
        lappend queue [lrange $sorted 0 $half-1] [lrange $sorted $half end]
    }
    return $parts
}
set copies {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set parts [gate_parts $sinks]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
        foreach term {GATE SCE} {
            set net [[$gate findITerm $term] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $term] connect $net
            }
        }
        set net [odb::dbNet_create $block [$gated getName]_copy$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}[centre $gate]
        $copy setPlacementStatus PLACED
        foreach iterm $part {
            move_pin $iterm $net
        }
        lappend copies $copy
    }
    puts "[$gate getName]: [llength $sinks] sinks in [llength $parts] parts"
}
lappend gates {*}$copies

# Gated branches
# Each gate and gate copy is taken to its strongest drive, moved to the
# centroid of its sinks (beside the macro row if that falls on it) and fed
# by a repeated line from a driver of its own at the root or the nearest
# half point. Behind it, the sinks get leaves of up to 24 registers within
# gate_leaf_span (16 within 250 um for a skew group), under branch buffers
# beside the gate for up to five leaves each. The tree builder's
# binary trees were two stages deeper here and put the gated units 1.5 ns
# behind the taps. A skew group behind a gate takes its offset from delay
# stages like every other branch.
set strong_gate [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates {
    set stem clock_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_cell} [$gate getName] ""] _] _]
    $gate swapMaster $strong_gate
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    lassign [sinks_centre $sinks] x y
    if {$y > $row_bottom - 10000 && $y < $row_top + 10000} {
        set y [expr {$y < $middle_y ? $row_bottom - 10000 : $row_top + 10000}]
    }
    $gate setLocation $x $y
    lassign [nearest_source $x $y] source sx sy
    set driver [clock_buffer $stem sky130_fd_sc_hd__clkbuf_16 $source $sx $sy]
    lappend line_nets $driver
    move_pin [$gate findITerm CLK] [clock_line $driver $sx $sy $x $y ${stem}_line]
    $gated rename ${stem}_gated
    $gated setSigType CLOCK
    set parts {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        dict lappend parts [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : ""}] $iterm
    }
    dict for {group iterms} $parts {
        set name ${stem}_[expr {$group eq "" ? "main" : $group}]
        if {$group eq ""} {
            set inputs [cluster_level $iterms 24 ${name}_leaf sky130_fd_sc_hd__clkbuf_16 "" $gate_leaf_span]
            set fanout 5
        } else {
            set inputs [group_leaves $iterms $name]
            set fanout 4
        }
        # The gate drives its leaves itself only where there are few and
        # they lie close together; otherwise it drives branch buffers
        # beside it. Driving five leaves spread over 900 um, a gate copy of
        # the long training correlator's carried 0.28 pF at 1.25 ns of slew
        # and came 0.4 ns after every other branch (runs cts-16, groute-15).
        set xs [lmap input $inputs {lindex [pin_point $input] 0}]
        set ys [lmap input $inputs {lindex [pin_point $input] 1}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $inputs] > $fanout || $spread > $gate_leaf_span * $dbu} {
            set inputs [cluster_level $inputs $fanout ${name}_branch sky130_fd_sc_hd__clkbuf_16 [centre $gate]]
        }
        foreach input $inputs {
            $input connect $gated
            dict set branches [[$input getInst] getName] [list ${stem}_gated [list $input] $group [sinks_below $input]]
        }
    }
}

# Trunk wiring rule
# Only the trunk's nets take it. With every group and gate line on it as
# well, the lines that leave the root took the south band's met3 there: the
# global router needed 62 rounds to clear its overflow (13 in release-d),
# sent a gate copy's branch net up to the north band and back (insertion
# 3.97 ns, runs cts-40 and cts-41); with the lines at the default width it
# needed 13 and the insertion was 3.42 ns at global route (run cts-42). The
# trunk keeps the rule through the routed ECO.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets; lines at the default width: [llength $line_nets] nets"

# adc_clk tree
# The ADC inputs are timed at the adc_clk pin, and their hold allows about
# 1.7 ns of insertion at ss. The tree is therefore the clock mux at its
# strongest drive, one root buffer and one level of clkbuf_16 leaves of up
# to 24 sinks within 200 um (clkbuf_8 leaves gave 152 ps of clock pin slew
# at tt, run signoff-7).
set adc_mux [domain_mux adc_clk]
$adc_mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
set adc_net [[$adc_mux findITerm X] getNet]
set adc_sinks {}
foreach iterm [$adc_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend adc_sinks $iterm
    }
}
set inputs [cluster_level $adc_sinks 24 clock_adc_leaf sky130_fd_sc_hd__clkbuf_16 "" 200]
lassign [centre [[lindex $inputs 0] getInst]] x y
set adc_root [clock_buffer clock_adc sky130_fd_sc_hd__clkbuf_16 $adc_net $x $y]
foreach input $inputs {
    $input connect $adc_root
}

# hclk tree
# The AHB slave and the register file sit in the west half, about 1.4 mm
# from the hclk pin on the west edge. A root buffer beside the pin drives
# a line to the middle of the sinks, where the clock mux, at its strongest
# drive, feeds one buffer, which drives the feeds (below) to branch
# buffers, each at the middle of up to five leaves within 300 um; the
# clkbuf_16 leaves take up to 24 sinks within 200 um.
# - With the mux beside the pin, scan_clk in shift mode ran 2.3 mm west to
#   it and hclk 1.4 mm back east, and the hclk registers set the insertion
#   in shift mode (3.646 ns at ss, run signoff-7's database; 3.73 ns at
#   global route with the branch buffers at their leaves, run groute-24).
# - With all branch buffers at the middle of the sinks, the one that drove
#   the port registers' leaves 750 um to the west drove three leaves beside
#   it as well, and those five came 0.3 ns after the rest (hclk spread
#   0.385 ns at ss, run signoff-7's database).
# - Driving the branch buffers itself, the mux gave 0.8 ns of slew at ss,
#   and a clkbuf_8 leaf of 17 sinks 155 ps of clock pin slew at tt (global
#   route, run groute-27).
# - The tree builder's three levels here put hclk 1.1 ns behind adc_clk
#   (run cts-4), and a mux left 1.7 mm from the pin with no buffer ahead
#   of it cost 2 ns at ss.
set ahb_mux [domain_mux hclk]
$ahb_mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
set ahb_net [[$ahb_mux findITerm X] getNet]
set ahb_loads {}
foreach iterm [$ahb_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ahb_loads $iterm
    }
}
set inputs [cluster_level $ahb_loads 24 clock_ahb_leaf sky130_fd_sc_hd__clkbuf_16 "" 200]
lassign [sinks_centre $ahb_loads] ahb_x ahb_y
set inputs [cluster_level $inputs 5 clock_ahb_branch sky130_fd_sc_hd__clkbuf_16 "" 300]
set ahb_local [clock_buffer clock_ahb_local sky130_fd_sc_hd__clkbuf_16 $ahb_net $ahb_x $ahb_y]

# hclk feeds
# A few port and synchronizer registers lie up to 1.4 mm from the rest, so
# the local buffer drove 12 branch buffers over 1.7 mm of spread (1.05 ns
# of slew at ss after routing, run release-i); the routed ECO's repeaters
# on that net then put the far branches 0.89 ns after the near ones. The
# branches are grouped by position instead, each group fed by a driver
# beside the local buffer over a line repeated every 800 um, and the
# schedule rounds below pad every feed to the latest one. A feed that needs
# a repeater hangs on the mux itself, one stage ahead of the others: behind
# the local buffer the western feed came 0.75 ns after the nearest one and
# took hclk to 3.31 ns at global route (runs cts-48 and groute-51).
set ahb_feeds {}
set saved_segment $max_segment
set max_segment [expr {800 * $dbu}]
set index 0
foreach part [split_loads $inputs 4 400] {
    lassign [part_centre $part] fx fy
    set source $ahb_local
    if {[stages_for $ahb_x $ahb_y $fx $fy] > 1} {
        set source $ahb_net
    }
    set driver [clock_buffer clock_ahb_feed_$index sky130_fd_sc_hd__clkbuf_16 $source $ahb_x $ahb_y]
    set net [clock_line $driver $ahb_x $ahb_y $fx $fy clock_ahb_feed_${index}_line]
    set sinks {}
    foreach input $part {
        $input connect $net
        lappend sinks {*}[sinks_below $input]
    }
    dict set ahb_feeds clock_ahb_feed_$index [list [$net getName] $part hclk $sinks]
    incr index
}
set max_segment $saved_segment
puts "hclk: [llength $inputs] branches on [dict size $ahb_feeds] feeds"
set ahb_pin [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set pin_x [expr {[$core xMin] + 2000}]
set pin_y [expr {([$ahb_pin yMin] + [$ahb_pin yMax]) / 2}]
set ahb_root [clock_buffer clock_ahb sky130_fd_sc_hd__clkbuf_16 [[$block findBTerm hclk] getNet] $pin_x $pin_y]
move_pin [$ahb_mux findITerm A0] [clock_line $ahb_root $pin_x $pin_y $ahb_x $ahb_y clock_ahb_line]
$ahb_mux setLocation $ahb_x $ahb_y

# Scan clock lines
# scan_clk enters beside clk_core and reaches the adc_clk and hclk muxes,
# 1 to 2.5 mm away, over repeated lines of its own. The delay stages that
# balance the domains in shift mode are added to these lines later.
# Placement buffered scan_clk as a signal, since functional mode doesn't
# time it. Those buffers go, so that only the clock lines remain.
set scan_net [[$block findBTerm scan_clk] getNet]
set queue [list $scan_net]
set scan_buffers {}
set scan_loads {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            lappend scan_buffers $inst
            lappend queue [[$inst findITerm X] getNet]
        } else {
            lappend scan_loads $iterm
        }
    }
}
foreach inst $scan_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $scan_loads {
    if {[$iterm getNet] ne $scan_net} {
        move_pin $iterm $scan_net
    }
}
puts "scan_clk: [llength $scan_buffers] placement buffers removed, [llength $scan_loads] loads"
set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}]
set scan_y [expr {[$core yMin] + 5440}]
# The port drives one buffer, and each line a clkbuf_16 of its own beside
# it: the repeater spacing holds for one line on a net, and with both lines
# on the port buffer's net (1.9 mm of wire to the hclk mux in a channel of
# the row and the adc_clk mux at the north edge) the delay stages at their
# ends saw 0.91 and 0.81 ns of slew at ss (run release-g, signoff-11).
set scan_driver [clock_buffer clock_scan sky130_fd_sc_hd__clkbuf_16 $scan_net $scan_x $scan_y]
set scan_mux_inputs {}
foreach mux [list $adc_mux $ahb_mux] name {clock_scan_adc clock_scan_ahb} {
    set input [$mux findITerm A1]
    if {[$input getNet] ne $scan_net} {
        error "[$mux getName] does not select scan_clk on A1"
    }
    lassign [centre $mux] x y
    set line_driver [clock_buffer ${name}_driver sky130_fd_sc_hd__clkbuf_16 $scan_driver $scan_x $scan_y]
    move_pin $input [clock_line $line_driver $scan_x $scan_y $x $y $name]
    dict set scan_mux_inputs $name $input
}

# Tree builder
# It works below the tap nets only, so the trunk and the hand-built levels
# stay as placed. Clusters of 20 within 80 um added a level below some taps
# and put the latest branch 0.35 ns later (experiment on run cts-9's
# placement), so its clusters stay at 30 within 100 um.
clock_tree_synthesis -clk_nets $tap_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The tree builder puts a root buffer of its own beside each tap, which
# then drives nothing else: 0.28 ns at ss on the latest branch, behind a tap
# that drives 10 um of wire (run cts-16, on release-b's placement). That
# buffer goes, and the tap drives the tree builder's first level itself.
set merged 0
foreach name $tap_nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set below [[$inst findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            move_pin $iterm $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    incr merged
}
puts "tree builder root buffers merged into their taps: $merged of [llength $tap_nets]"

# The tree builder can hang a register on a net of its first level, beside
# the leaf buffers, where it came 0.25 ns before every other register of
# its tap and set the skew (``dsss_bus_addr[5]``, runs cts-20 and groute-18,
# as in cts-7). Such a register gets a leaf buffer of its own.
set lifted 0
estimate_parasitics -placement
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        } else {
            lappend registers [$iterm getName]
        }
    }
    if {$buffers == 0 || [llength $registers] == 0} continue
    insert_buffer -net [$net getName] -load_pins $registers -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -buffer_name clock_lift_$lifted -net_name clock_lift_${lifted}_net
    incr lifted
}
puts "registers beside the tree builder's leaf buffers given a leaf of their own: $lifted nets"

# The tree builder left leaves that break the clock pin slew limit at tt:
# a first-level buffer under south tap 5 drove 11 registers over 505 um
# (192 ps), and a leaf 30 registers within 170 um (152 ps, run signoff-7).
# A leaf net of more than 24 registers, or spanning more than 250 um (half
# perimeter), is split by position into parts within those bounds, each
# with a clkbuf_16 of its own on the old driver's input net, so that the
# depth stays the same.
set split 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            if {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                set registers {}
                break
            }
            lappend registers $iterm
        }
    }
    if {$driver eq "" || [llength $registers] < 2} continue
    set xs [lmap iterm $registers {lindex [pin_point $iterm] 0}]
    set ys [lmap iterm $registers {lindex [pin_point $iterm] 1}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $registers] <= 24 && $spread <= 250 * [$block getDbUnitsPerMicron]} continue
    set parent [[$driver findITerm A] getNet]
    foreach input [cluster_level $registers 24 clock_split_$split sky130_fd_sc_hd__clkbuf_16 "" 250] {
        $input connect $parent
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr split
}
puts "tree builder leaves split by position: $split"

# The gates and the buffers are legalized before anything is measured. A
# gate moved to the centroid of its sinks can land on a macro, and the
# legal spot can be 200 um away.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# The moved gates and clock muxes stretch the test_mode, scan_en and
# scan_clk nets, so electrical repair runs again with the mode pins free.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
source flow/layers.tcl
proc measure {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Clock arrival at a pin, midway between early and late, in ns
proc latency {pin corner {clock ""}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq $corner && ($clock eq "" || [lindex $tag 3] eq $clock)} {
                lappend found [$path arrival]
            }
        }
        $paths finish
    }
    if {[llength $found] == 0} {
        return ""
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}

proc branch_latest {iterms corner} {
    set latest 0.0
    foreach iterm $iterms {
        set value [latency [sta::find_pin [$iterm getName]] $corner]
        if {$value ne "" && $value > $latest} {
            set latest $value
        }
    }
    return $latest
}

proc branch_mean {iterms corner {clock ""}} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set value [latency [sta::find_pin [$iterm getName]] $corner $clock]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Delay stages
# Each round puts as many stages as fit in front of every branch that is
# short of its plan, longest first, measures what they gave and corrects the
# estimate for the next round. The clock delay cells (clkdlybuf4s*) drive
# too weakly for a branch root and gave up to 1.9 ns at ss, so plain clock
# buffers are used.
set delay_cells {
    sky130_fd_sc_hd__clkbuf_16 0.35
    sky130_fd_sc_hd__clkbuf_8 0.30
}
set tolerance 0.08
set padding 0
proc pad {net load_pins short} {
    global delay_cells tolerance padding
    set cells {}
    # A stage in front of a whole net (a tap) drives the tree below it, so
    # it is a clkbuf_16: a clkbuf_8 there drove eight buffers at 0.46 ns of
    # slew (run groute-16).
    set allowed $delay_cells
    if {[llength $load_pins] == 0} {
        set allowed [list sky130_fd_sc_hd__clkbuf_16 [dict get $delay_cells sky130_fd_sc_hd__clkbuf_16]]
    }
    while {1} {
        foreach {cell delay} $allowed {
            if {$delay <= $short + $tolerance / 2} break
        }
        if {$delay > $short + $tolerance} {
            return $cells
        }
        set options [list -buffer_cell $cell -buffer_name clock_delay_$padding -net_name clock_pad_$padding]
        if {[llength $load_pins] > 0} {
            set net [[[lindex $load_pins 0] getNet] getName]
            lappend options -load_pins [lmap pin $load_pins {$pin getName}]
        }
        insert_buffer -net $net {*}$options
        incr padding
        lappend cells $cell
        set short [expr {$short - $delay}]
    }
}

# The gain of a round is shared out over its stages by their estimates.
proc learn {gains} {
    global delay_cells
    set measured {}
    foreach {cells gain} $gains {
        set estimate 0.0
        foreach cell $cells {
            set estimate [expr {$estimate + [dict get $delay_cells $cell]}]
        }
        foreach cell $cells {
            dict lappend measured $cell [expr {$gain * [dict get $delay_cells $cell] / $estimate}]
        }
    }
    dict for {cell values} $measured {
        dict set delay_cells $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

# Schedule
# The unscheduled branches are brought up to the planned mean, or to 0.2 ns
# short of the latest of them if that is later, which keeps their skew
# within 0.6 ns without delaying the rest more than that needs. Each group
# goes to that mean plus its offset.
# Late profile lines
# A profile line whose latest branch comes more than half the group's
# window (0.125 ns) after the group's plan, on placement parasitics before
# any delay stage, has its driver moved from the face's group feed to the
# mux itself, a stage ahead, and its branches are padded like any other.
# On the feed, the north line of profile 0, 2.5 mm long, brought its
# branches to 2.68 to 2.99 ns at global route against a plan of 2.60 ns
# (run cts-49), and its capture registers were profile_early's latest
# members on the extraction (2.866 ns against a window that ends at 2.85;
# review item C43); the north line of profile 3 came to 2.74 to 2.80 ns.
# Each driver moved is one clkbuf_16 input more on the mux, about 0.02 ns
# for every sink. The move comes before the first global route: made
# after one, the next global route left pins without routes (EST-0026) and
# the first delay stage stopped the session (EST-0104).
set late_line 0.125
sta::worst_slack_cmd max
dict for {driver names} $line_branches {
    set group [dict get $line_group $driver]
    if {$group ne "profile_early"} continue
    set latest 0.0
    foreach name $names {
        set latest [expr {max($latest, [branch_mean [lindex [dict get $branches $name] 3] ss])}]
    }
    set plan [expr {$mean_latency + [dict get $schedule $group]}]
    set moved [expr {$latest > $plan + $late_line}]
    if {$moved} {
        move_pin [[$block findInst $driver] findITerm A] $core_clock
    }
    puts [format "profile line %-28s latest branch %.3f ns on placement, plan %.3f%s" $driver $latest $plan [expr {$moved ? ": on the mux" : ""}]]
}
estimate_parasitics -placement

measure
sta::worst_slack_cmd max

set natural 0.0
dict for {name entry} $branches {
    lassign $entry net load_pins group sinks
    if {$group eq ""} {
        set natural [expr {max($natural, [branch_mean $sinks ss])}]
    }
}
set target_mean [expr {max($mean_latency, $natural - 0.2)}]
puts [format "unscheduled mean target %.3f ns (plan %.3f, latest branch %.3f)" $target_mean $mean_latency $natural]
set ahb_target 0.0
dict for {name entry} $ahb_feeds {
    set ahb_target [expr {max($ahb_target, [branch_mean [lindex $entry 3] ss])}]
}
set branches [dict merge $branches $ahb_feeds]
puts [format "hclk feed target %.3f ns" $ahb_target]

for {set round 0} {$round < 8} {incr round} {
    set inserted {}
    dict for {name entry} $branches {
        lassign $entry net load_pins group sinks
        if {$group eq "hclk"} {
            set target $ahb_target
        } else {
            set target [expr {$target_mean + ($group eq "" ? 0.0 : [dict get $schedule $group])}]
        }
        set mean [branch_mean $sinks ss]
        puts [format "round %d  %-44s %-14s %4d sinks  %.3f ns, plan %.3f" $round $name $group [llength $sinks] $mean $target]
        set cell [pad $net $load_pins [expr {$target - $mean}]]
        if {$cell ne ""} {
            dict set inserted $name [list $cell $mean]
        }
    }
    if {[dict size $inserted] == 0} break
    measure
    sta::worst_slack_cmd max
    set gains {}
    dict for {name record} $inserted {
        # Stages on an hclk feed gave less than their estimate and, shared
        # out, took the estimates down until later rounds padded branches
        # past their plan (hclk feeds up to 0.16 ns over, run cts-48).
        if {[dict exists $ahb_feeds $name]} continue
        lassign $record cell before
        lappend gains $cell [expr {[branch_mean [lindex [dict get $branches $name] 3] ss] - $before}]
    }
    learn $gains
}

# Macro clock pins
# A macro may not run ahead of its capture registers by more than a little,
# so each of its clock pins, which have a leaf buffer each, gets delay cells
# until it sits within 0.05 ns before the mean of its registers, or 0.12 ns
# before the latest of them where that is later: padded to the mean, a pin
# trailed its latest register by 0.237 ns (run cts-39).
for {set round 0} {$round < 4} {incr round} {
    set inserted {}
    dict for {macro registers} $capture_of {
        set register_mean [branch_mean $registers ss]
        set register_latest [branch_latest $registers ss]
        foreach name {clk0 clk1} {
            set pin [$macro findITerm $name]
            set pin_mean [branch_mean [list $pin] ss]
            puts [format "round %d  %-44s %s %.3f ns, registers %.3f ns" $round [$macro getName] $name $pin_mean $register_mean]
            set cell [pad "" [list $pin] [expr {max($register_mean - 0.05, $register_latest - 0.12) - $pin_mean}]]
            if {$cell ne ""} {
                dict set inserted [list $macro $name] [list $cell $pin_mean]
            }
        }
    }
    if {[dict size $inserted] == 0} break
    measure
    sta::worst_slack_cmd max
    set gains {}
    dict for {key record} $inserted {
        lassign $key macro name
        lassign $record cell before
        lappend gains $cell [expr {[branch_mean [list [$macro findITerm $name]] ss] - $before}]
    }
    learn $gains
}
# Macro pin trim
# A delay stage is 0.3 ns or more at ss, so a macro pin can stay up to
# 0.2 ns short of its target. Where its latest register then trails it by
# more than 0.15 ns, the buffer that drives the pin alone is taken down to
# clkbuf_8 (about 0.02 ns more at ss into one pin) or clkbuf_4 (about
# 0.07 ns more), by those estimates: a session's timing after a swap has
# no wire on the swapped nets, so the result is measured once at the end.
set trim_cells {sky130_fd_sc_hd__clkbuf_16 0.0 sky130_fd_sc_hd__clkbuf_8 0.02 sky130_fd_sc_hd__clkbuf_4 0.07}
set trimmed 0
dict for {macro registers} $capture_of {
    set latest [branch_latest $registers ss]
    foreach name {clk0 clk1} {
        set pin [$macro findITerm $name]
        set driver ""
        set alone 1
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getInst] getName] ne [$macro getName]} {
                set alone 0
            }
        }
        if {$driver eq "" || !$alone} continue
        set master [[$driver getMaster] getName]
        if {![dict exists $trim_cells $master]} continue
        set pin_mean [latency [sta::find_pin [$pin getName]] ss]
        set lag [expr {$latest - $pin_mean}]
        if {$lag <= 0.15} continue
        set base [dict get $trim_cells $master]
        set best $master
        dict for {cell extra} $trim_cells {
            if {$extra - $base > 0.0 && $lag - ($extra - $base) >= 0.05 && $extra > [dict get $trim_cells $best]} {
                set best $cell
            }
        }
        if {$best eq $master} continue
        $driver swapMaster [$db findMaster $best]
        incr trimmed
        puts [format "trim  %-44s %s %.3f ns, latest register %.3f ns, %s to %s" [$macro getName] $name $pin_mean $latest $master $best]
    }
}
puts "$trimmed macro pin drivers taken down"
if {$trimmed > 0} {
    measure
    sta::worst_slack_cmd max
}
puts "$padding clock delay cells"

# Published schedule
# The ff plan of each group scales its ss plan by the ratio of the built
# tree's mean latencies at ff and ss, and both are stored in the database
# for the clock report of every later stage.
set unscheduled {}
dict for {name entry} $branches {
    if {[lindex $entry 2] eq ""} {
        lappend unscheduled {*}[lindex $entry 3]
    }
}
set mean_ss [branch_mean $unscheduled ss]
set mean_ff [branch_mean $unscheduled ff]
set published [list mean [list $target_mean [expr {$target_mean * $mean_ff / $mean_ss}]]]
dict for {group offset} $schedule {
    set plan [expr {$target_mean + $offset}]
    lappend published $group [list $plan [expr {$plan * $mean_ff / $mean_ss}]]
}
odb::dbStringProperty_create $block skew_schedule $published
puts "published schedule (ss ff): $published"

# Constraints at the built tree, both modes
# Port budgets move to the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/acq_flow.sdc
estimate_parasitics -placement

# Shift-mode balance
# Under scan_clk every domain is one clock, so the functional crossings
# become hold paths between trees of very different depth (adc_clk about
# 1.5 ns against clk_core near 3 ns at ss). Delay stages on the adc_clk and
# hclk muxes' scan inputs bring each domain's mean scan_clk arrival to
# within a stage of clk_core's. Functional mode doesn't pass through them.
# adc_clk's domain is brought to 0.3 ns short of it: 0.3 ns after its
# estimate at global route, it set the shift-mode insertion with less lead
# (3.64 ns, run groute-31). hclk's is brought to 0.1 ns short: on feeds of
# its own (run release-j) its domain stayed 0.39 ns short of clk_core's
# mean, less than a stage short of a 0.3 ns lead, and set the shift-mode
# skew (0.903 ns at ss on the extraction); with a lead of 0.1 ns its line
# got a stage and the skew at global route fell from 0.698 to 0.480 ns
# (run cts-50).
set scan_targets [list clock_scan_adc $adc_sinks clock_scan_ahb $ahb_loads]
set scan_lead {clock_scan_adc 0.3 clock_scan_ahb 0.1}
for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set core_mean [branch_mean $unscheduled ss scan_clk]
    set inserted {}
    dict for {name sinks} $scan_targets {
        set mean [branch_mean $sinks ss scan_clk]
        puts [format "shift round %d  %-16s %.3f ns, clk_core %.3f ns" $round $name $mean $core_mean]
        set cell [pad "" [list [dict get $scan_mux_inputs $name]] [expr {$core_mean - [dict get $scan_lead $name] - $mean}]]
        if {$cell ne ""} {
            dict set inserted $name [list $cell $mean]
        }
    }
    if {[dict size $inserted] == 0} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gains {}
    dict for {name record} $inserted {
        lassign $record cell before
        lappend gains $cell [expr {[branch_mean [dict get $scan_targets $name] ss scan_clk] - $before}]
    }
    learn $gains
}

# Timing repair at ss and ff, both modes
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
set file [open $reports/cts_slack.txt w]
foreach corner {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
        puts $file [format "%s %s worst %.3f tns %.3f" $corner $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/cts_worst.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff >> $reports/cts_worst.txt

write_db $build_dir/cts.odb
