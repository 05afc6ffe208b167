# Clock nets over the slew limit (sourced by flow/eco.tcl inside the
# incremental global route)
#
# violating_nets and repair_design leave clock nets alone. In run release-i
# the hclk branch buffers hung on one net of clock_ahb_local that reached
# from x = 89 um to 1,808 um, and its far pins came to 1.05 ns at ss
# (signoff-14). Each clock net with a pin over the limit at ss gets a
# clkbuf_16 ahead of its loads more than 300 um from the driver, one on
# each side of the driver, placed at the nearest of those loads, so that
# the far loads see one short net and the near ones lose the long wire.
# Hold repair after this pass sees the new arrivals.
# Only nets over the limit itself are taken: at 0.6 ns the pass also cut a
# net of clk_core's trunk (clock_south_quarter_1_net), whose taps must keep
# equal stages.

proc clock_slew_nets {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes ss -digits 4
    set violators [sta::redirect_string_end]
    set_max_transition 0.75 [current_design]
    set found {}
    foreach line [split $violators "\n"] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "CLOCK"} continue
        dict set found [$db_net getName] $net
    }
    return $found
}

proc split_far_clock_loads {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {300 * $dbu}]
    set repeaters 0
    dict for {net_name net} [clock_slew_nets 0.75] {
        set db_net [$block findNet $net_name]
        set source [$db_net getFirstOutput]
        if {$source eq "NULL"} continue
        lassign [[$source getInst] getLocation] dx dy
        set sides {west {} east {}}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance <= $reach} continue
            dict lappend sides [expr {$x < $dx ? "west" : "east"}] [list $distance $x $y $iterm]
        }
        dict for {side loads} $sides {
            if {[llength $loads] == 0} continue
            lassign [lindex [lsort -real -index 0 $loads] 0] distance x y
            set pins [lmap load $loads {sta::find_pin [[lindex $load 3] getName]}]
            set stem clock_repeat_${repeaters}_
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $stem -net_name ${stem}net
            set buffer [[[lindex [lindex $loads 0] 3] getNet] getFirstDriverInst]
            if {$buffer eq "NULL" || ![string match $stem* [$buffer getName]]} {
                error "ECO: insert_buffer put no $stem* ahead of $net_name's $side loads"
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            puts [format "ECO: clock net %s, %d loads %s of its driver behind %s" \
                $net_name [llength $loads] $side [$buffer getName]]
            incr repeaters
        }
    }
    puts "ECO: $repeaters clock repeaters ahead of far loads"
}

split_far_clock_loads
