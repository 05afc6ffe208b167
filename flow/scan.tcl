# Scan chains, stitched by clock branch and location, then repaired and legalized
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Clock domains
# A domain starts at the clock mux whose A0 input comes from its functional
# clock port. Each flop's clock is followed back through gates and buffers.
set domain_of_mux {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__mux2* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A0] getNet]
    if {$input eq "NULL"} continue
    foreach bterm [$input getBTerms] {
        if {[$bterm getName] in {clk_core adc_clk hclk}} {
            dict set domain_of_mux [$inst getName] [$bterm getName]
        }
    }
}
if {[lsort [dict values $domain_of_mux]] ne {adc_clk clk_core hclk}} {
    error "clock muxes found for [dict values $domain_of_mux] only"
}

proc domain_of {net} {
    global domain_of_mux
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[dict exists $domain_of_mux [$inst getName]]} {
            return [dict get $domain_of_mux [$inst getName]]
        }
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
}

# The macro whose read data a net carries, through any repair buffers
proc macro_behind {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [$inst getName]
        }
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} break
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    return ""
}

# Scan flops and their clock branches
# A branch is a clock net and a skew group. The read-capture registers of
# each macro and the loop_late candidates are branches of their own, because
# the clock tree gives them their own latency.
set late_patterns {
    {^u_dsss\.gen_hyp\[\d+\]\.u_corr\.power\[\d+\]_reg$}
    {^u_dsss\.(u_el_detector\.)?error_product\[\d+\]_reg$}
}
set domain_cache {}
set branch_of {}
set domain_flops {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set group ""
    set macro [macro_behind [[$inst findITerm D] getNet]]
    if {$macro ne ""} {
        set group "capture $macro"
    }
    foreach pattern $late_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set group late
        }
    }
    if {![dict exists $domain_cache [$clock getName]]} {
        dict set domain_cache [$clock getName] [domain_of $clock]
    }
    dict set branch_of $inst [list [$clock getName] $group]
    dict lappend domain_flops [dict get $domain_cache [$clock getName]] $inst
    incr flop_count
}

# Synchronizer stages
# A chain may neither start nor end on a synchronizer stage: the first
# stages are the meta registers of acq_sync and acq_reset_sync, and the
# second stages are the registers they drive directly.
set sync_flops {}
dict for {inst branch} $branch_of {
    # Database names escape the brackets of a bus bit (meta\[1\]_reg).
    if {[regexp {\.meta(\\?\[\d+\\?\])?_reg$} [$inst getName]]} {
        dict set sync_flops $inst 1
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $branch_of $load]} {
                dict set sync_flops $load 1
            }
        }
    }
}

# Chains per domain
# Sixteen chains shared in proportion to the flops, at least one a domain,
# with any rounding taken up by the largest domain.
set chain_count 16
set chains_of {}
set largest ""
dict for {domain members} $domain_flops {
    set share [expr {max(1, round($chain_count * [llength $members] / double($flop_count)))}]
    dict set chains_of $domain $share
    if {$largest eq "" || [llength $members] > [llength [dict get $domain_flops $largest]]} {
        set largest $domain
    }
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]
dict set chains_of $largest [expr {[dict get $chains_of $largest] + $spare}]

# Order within a domain
# Branches follow each other from west to east by their centroid. Inside a
# branch the flops run up and down 40 um columns, from the end nearer to
# where the previous branch stopped.
set column [expr {40 * $dbu}]
proc serpentine {members} {
    global column
    set keyed {}
    foreach inst $members {
        lassign [centre $inst] x y
        set index [expr {$x / $column}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc is_sync {inst} {
    global sync_flops
    return [dict exists $sync_flops $inst]
}

# Nor may it start or end on a read-capture register. The first and last
# flops of a chain are port registers (scan_in and scan_out), which the
# sign-off command holds within 0.5 ns of the mean clock arrival, and a
# capture register is planned 0.6 or 1.2 ns before it: release-b's chain
# ending on u_dsss.gen_hyp[0].u_corr.dout0[0] passed by 3 ps only because
# its group came late.
proc end_barred {inst} {
    global branch_of
    return [expr {[is_sync $inst] || [string match "capture *" [lindex [dict get $branch_of $inst] 1]]}]
}

set chains {}
dict for {domain members} $domain_flops {
    set branches {}
    foreach inst $members {
        dict lappend branches [dict get $branch_of $inst] $inst
    }
    set ordered_branches {}
    dict for {branch insts} $branches {
        set sum 0
        foreach inst $insts {
            incr sum [lindex [centre $inst] 0]
        }
        lappend ordered_branches [list [expr {$sum / [llength $insts]}] $branch]
    }
    set sequence {}
    foreach entry [lsort -integer -index 0 $ordered_branches] {
        set run [serpentine [dict get $branches [lindex $entry 1]]]
        if {[llength $sequence] > 0} {
            lassign [centre [lindex $sequence end]] x y
            lassign [centre [lindex $run 0]] first_x first_y
            lassign [centre [lindex $run end]] last_x last_y
            if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
                set run [lreverse $run]
            }
        }
        lappend sequence {*}$run
    }

    # keep synchronizer stages and capture registers off both ends of the
    # domain
    foreach end {0 end} {
        if {![end_barred [lindex $sequence $end]]} continue
        set order [expr {$end eq "0" ? [lrange $sequence 1 end] : [lreverse [lrange $sequence 0 end-1]]}]
        foreach inst $order {
            if {![end_barred $inst]} break
        }
        set sequence [lsearch -all -inline -not -exact $sequence $inst]
        set sequence [expr {$end eq "0" ? [linsert $sequence 0 $inst] : [linsert $sequence end $inst]}]
    }

    # cut into chains of equal length, each boundary moved where it would
    # fall on a synchronizer stage or a capture register (a macro's capture
    # registers run together, up to 64 of them)
    set count [dict get $chains_of $domain]
    set total [llength $sequence]
    set start 0
    set shifts {0}
    for {set shift 1} {$shift <= 100} {incr shift} {
        lappend shifts $shift -$shift
    }
    for {set index 1} {$index <= $count} {incr index} {
        set cut [expr {($total * $index) / $count}]
        if {$index < $count} {
            set found 0
            foreach shift $shifts {
                set boundary [expr {$cut + $shift}]
                if {$boundary <= $start + 1 || $boundary >= $total - 1} continue
                if {![end_barred [lindex $sequence $boundary-1]] && ![end_barred [lindex $sequence $boundary]]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "no chain boundary near flop $cut of domain $domain"
            }
            set cut $boundary
        }
        set members [lrange $sequence $start $cut-1]
        set sum 0
        foreach inst $members {
            incr sum [lindex [centre $inst] 0]
        }
        lappend chains [list [expr {$sum / [llength $members]}] $domain $members]
        set start $cut
    }
}

# Scan ports
# Chains take their ports in the order of their centroids from west to
# east, so each chain starts and ends near its own part of the die.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $index]
}
set port_order [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
set chains [lmap entry [lsort -integer -index 0 $chains] {lrange $entry 1 2}]
if {[llength $chains] != $chain_count} {
    error "[llength $chains] chains built, $chain_count scan ports"
}

proc place_near {inst x y} {
    global block
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

# Stitching
# Each port has a buffer of its own. A lockup latch on the launching flop's
# clock follows every change of branch within a chain, because the branches
# are clocked apart by the skew schedule and the gate delays.
set buffer_master [$db findMaster $port_buffer]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set core_bottom [[$block getCoreArea] yMin]
set report {}
set latches 0
foreach chain $chains index $port_order {
    lassign $chain domain members

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_box [[lindex [$scan_in getBPins] 0] getBBox]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [new_net "scan_in_buffered_$index"]
    [$input_buffer findITerm X] connect $previous
    place_near $input_buffer [$in_box xMin] $core_bottom

    set launch ""
    set chain_latches 0
    foreach inst $members {
        if {$launch ne "" && [dict get $branch_of $launch] ne [dict get $branch_of $inst]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$chain_latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set previous [new_net "scan_lockup_q_${index}_$chain_latches"]
            [$latch findITerm Q] connect $previous
            # The latch passes its data on half a cycle after the launch.
            # Ahead of a read-capture register, which sits beside its macro
            # and is clocked early, that half cycle cannot also carry the
            # wire from a launching flop across the strip (-0.872 ns at ss
            # in run signoff-3, review item C17): the latch then stands
            # beside the capture register, and the long wire lies on the
            # launching flop's full-cycle path into the latch.
            set capture_next [string match "capture *" [lindex [dict get $branch_of $inst] 1]]
            set capture_launch [string match "capture *" [lindex [dict get $branch_of $launch] 1]]
            if {$capture_next && !$capture_launch} {
                place_near $latch {*}[centre $inst]
            } else {
                place_near $latch {*}[centre $launch]
            }
            incr chain_latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
        set launch $inst
    }

    # The RTL ties scan_out low. The tie cell gives way to an output buffer.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    set tie [driver_of $out_net]
    if {$tie ne "NULL"} {
        set tie_inst [$tie getInst]
        if {![string match sky130_fd_sc_hd__conb* [[$tie_inst getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
            error "scan_out\[$index\] is driven by [$tie_inst getName], not by a tie cell alone"
        }
        odb::dbInst_destroy $tie_inst
    }
    set out_box [[lindex [$scan_out getBPins] 0] getBBox]
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $out_net
    place_near $output_buffer [$out_box xMin] $core_bottom

    incr latches $chain_latches
    lappend report [format "chain %2d  %-8s  %4d flops  %2d lockup latches  first %s  last %s" \
        $index $domain [llength $members] $chain_latches [[lindex $members 0] getName] [[lindex $members end] getName]]
}
global_connect

# Repair and legalization
# The port nets of the chains can run a millimetre, so electrical repair
# runs once more, with the mode pins free as in placement.
read_liberty $lib_slow
foreach path $sram_libs {
    read_liberty $path
}
read_sdc constraints/acq_func.sdc
source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Reports
file mkdir $build_dir/reports
set file [open $build_dir/reports/scan_chains.txt w]
puts $file [join $report \n]
puts $file "$flop_count flops in $chain_count chains, $latches lockup latches"
close $file
puts [join $report \n]
puts "$flop_count flops in $chain_count chains, $latches lockup latches"

write_db $build_dir/scan.odb
