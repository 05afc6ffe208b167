# Netlist and scan chains of a database, for scripts/scan_shift.sh
read_db $::env(SHIFTED)
set block [ord::get_db_block]
set work $::env(SCAN_DIR)

write_verilog $work/acq_netlist.v

# The one driver of a net: an instance output or an input port
proc driver_of {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    return $drivers
}

# Trace one chain from its scan output back to where it starts
# Each net has one driver, so the walk back is unique. It passes buffers,
# hold delay cells, inverters and lockup latches, and counts a bit for every
# scan flop, entered at Q and left at SCD. A lockup latch adds no bit. It sits
# on the launching flop's clock and opens on the low phase, so it passes the
# bit that the launching flop took at the rising edge and holds it through
# the next rising edge, when the following flop takes it. A chain of L flops
# therefore shows at scan_out the bit shifted in L clocks earlier.
proc trace_chain {index} {
    global block
    set flops {}
    set latches 0
    set inverted 0
    set source ""
    set seen {}
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while {$source eq ""} {
        if {$net eq "NULL"} {
            set source "an unconnected pin"
            break
        }
        if {[dict exists $seen [$net getId]]} {
            set source "a loop through net [$net getName]"
            break
        }
        dict set seen [$net getId] 1
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            set source "net [$net getName] with [llength $drivers] drivers"
            break
        }
        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} {
            set source [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master] && $pin in {Q Q_N}} {
            lappend flops $inst
            set inverted [expr {$inverted ^ ($pin eq "Q_N")}]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sky130_fd_sc_hd__dlx* $master] && $pin in {Q Q_N}} {
            incr latches
            set inverted [expr {$inverted ^ ($pin eq "Q_N")}]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            set source "[$inst getName] ($master)"
        }
    }
    return [list [lreverse $flops] $latches $inverted $source]
}

# Chains, one for each scan output
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend indices $index
    }
}
set indices [lsort -integer $indices]

set problems {}
set chain_of {}
set shared {}
set table [open $work/chains.txt w]
set members [open $work/chain_members.txt w]
foreach index $indices {
    lassign [trace_chain $index] flops latches inverted source
    if {$source ne "scan_in\[$index\]"} {
        lappend problems "chain $index starts at $source, not at scan_in\[$index\], [llength $flops] flops before scan_out\[$index\]"
    } elseif {[llength $flops] == 0} {
        lappend problems "chain $index has no scan flop"
    }
    set position 0
    foreach inst $flops {
        if {[dict exists $chain_of $inst]} {
            dict lappend shared "[dict get $chain_of $inst] and $index" [$inst getName]
        }
        dict set chain_of $inst $index
        puts $members "$index [incr position] [$inst getName]"
    }
    puts $table "$index [llength $flops] $inverted $latches"
}
close $members
close $table
dict for {pair names} $shared {
    lappend problems "[llength $names] flops lie on chains $pair ([join [lrange $names 0 4] {, }])"
}

# Every scan flop on a chain
set lost {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    incr flop_count
    if {![dict exists $chain_of $inst]} {
        lappend lost [$inst getName]
    }
}
if {[llength $lost] > 0} {
    lappend problems "[llength $lost] of $flop_count scan flops on no chain ([join [lrange $lost 0 4] {, }])"
}
if {[llength $indices] == 0} {
    lappend problems "no scan_out port"
}

set file [open $work/problems.txt w]
foreach problem $problems {
    puts $file $problem
}
close $file
puts "[llength $indices] chains, $flop_count scan flops, [llength $problems] problems"
