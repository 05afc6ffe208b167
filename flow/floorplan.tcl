# Floorplan: scan flops, outline, macro row, pins and taps
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach path $sram_lefs {
    read_lef $path
}
read_liberty $lib_slow
foreach path $sram_libs {
    read_liberty $path
}
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every D flop is replaced by its sky130 scan twin of the same drive, under
# the same name. Until the chains are stitched, SCE takes scan_en and SCD
# holds the flop's own output.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__df* [$master getName]]} continue
    set twin [$db findMaster [string map {__df __sdf} [$master getName]]]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ([$master getName])"
    }
    set name [$inst getName]
    $inst rename ${name}__plain
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set output [$flop findITerm Q_N]
    }
    [$flop findITerm SCD] connect [$output getNet]
    incr scan_flops
}
puts "scan flops: $scan_flops"

# Core size
# Standard cells (with scan) and macros fill 46% of a 5.5:1 core. The height
# is a whole number of rows and the width a whole number of met4 pitches.
set core_utilization 0.46
set aspect_ratio 5.5
set row_height 2.72
set x_pitch 0.92
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $x_pitch) * $x_pitch}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# The margin between die and core holds the pins and the ends of the supply
# straps. It is a whole number of rows and pitches, so the core stays on grid.
set margin_x [expr {11 * $x_pitch}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macro row, west to east
# Barker profiles by hypothesis, the two history banks, then OFDM profiles 0
# and 1. Port 0 faces the unit that accumulates into it: north (MX) for the
# Barker and history macros, south (R0) for the OFDM profiles.
proc macros_matching {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set barker [macros_matching $macros u_dsss.gen_hyp*.u_corr.u_profile.u_macro]
set history [concat \
    [macros_matching $macros u_history.u_bank0.u_macro] \
    [macros_matching $macros u_history.u_bank1.u_macro]]
set ofdm [concat \
    [macros_matching $macros u_ofdm.u_autocorr.u_profile.u_macro] \
    [macros_matching $macros u_ofdm.u_ltf_corr.u_profile.u_macro]]
if {[llength $history] != 2 || [llength $ofdm] != 2 || [llength $barker] < 2} {
    error "macro row: found [llength $barker] Barker, [llength $history] history and [llength $ofdm] OFDM macros"
}
set row {}
foreach inst [concat $barker $history] {
    lappend row $inst MX
}
foreach inst $ofdm {
    lappend row $inst R0
}
if {[llength $row] != 2 * [llength $macros]} {
    error "macro row: [llength $macros] macros in the netlist, [expr {[llength $row] / 2}] placed by name"
}

# The row is centred along the long axis, with 60 um channels. The bands
# north and south of it split the remaining height 270:190, and the macros
# share their south edge.
set channel 60.0
set row_width [expr {$channel * ([llength $macros] - 1)}]
set row_height_max 0.0
foreach {inst orient} $row {
    set master [$inst getMaster]
    set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
    set row_height_max [expr {max($row_height_max, [$master getHeight] / double($dbu))}]
}
set south_band [expr {($core_height - $row_height_max) * 190.0 / 460.0}]
set row_y [expr {$margin_y + round($south_band / $row_height) * $row_height}]
set x [expr {$margin_x + round(($core_width - $row_width) / 2.0 / $x_pitch) * $x_pitch}]
# place_macro moves each macro slightly so that its met3 pins sit on tracks,
# so the next position is taken from where the last one landed.
set east_edge ""
foreach {inst orient} $row {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
    set west_edge [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$east_edge ne "" && $west_edge - $east_edge < $channel} {
        set x [expr {$x + ceil(($channel - $west_edge + $east_edge) / $x_pitch) * $x_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set east_edge [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set x [expr {ceil(($east_edge + $channel) / $x_pitch) * $x_pitch}]
}

# Keep-outs and channels
# No rows within 5 um of a macro. The channels between macros carry the
# port 1 buses and the history read buses, so they get a soft blockage: the
# placer keeps logic out and repair may still put buffers there.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set placed [lmap {inst orient} $row {set inst}]
foreach west [lrange $placed 0 end-1] east [lrange $placed 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set low [expr {max([$west_box yMin], [$east_box yMin])}]
    set high [expr {min([$west_box yMax], [$east_box yMax])}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$west_box xMax] + round($halo * $dbu)}] $low \
        [expr {[$east_box xMin] - round($halo * $dbu)}] $high]
    $blockage setSoft
}

# Pins
# Front-end ports at the middle of the north edge, hand-off, core clock and
# test controls at the middle of the south edge, AHB on the west edge. Scan
# ports are spread along the south edge.
set middle [expr {$die_width / 2.0}]
set north_pins {adc_clk rst_adc_n adc_valid adc_i[*] adc_q[*] agc_strobe agc_gain[*]}
set south_pins {clk_core scan_clk rst_core_n test_mode scan_en dm_valid dm_ready dm_mode[*] dm_sym dm_i[*] dm_q[*] dm_cfo[*] dm_phase[*]}
set west_pins {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hreadyout hresp hrdata[*]}
set_io_pin_constraint -pin_names [get_ports $north_pins] -group -order \
    -region top:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [get_ports $south_pins] -group -order \
    -region bottom:[expr {$middle - 150}]-[expr {$middle + 150}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -group -order -region left:*

# Chains 0 to 7 go west of the south group and 8 to 15 east of it, each
# chain's input beside its output, evenly spaced on the met2 grid.
set chains [lsort -integer [lmap port [get_ports {scan_in[*]}] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]]
set half [expr {[llength $chains] / 2}]
set spans [list 200.0 [expr {$middle - 200.0}] [expr {$middle + 200.0}] [expr {$die_width - 200.0}]]
foreach {first last} $spans group [list [lrange $chains 0 $half-1] [lrange $chains $half end]] {
    set step [expr {($last - $first) / (2 * [llength $group])}]
    set slot 0
    foreach chain $group {
        foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
            set scan_x [expr {round(($first + ($slot + 0.5) * $step - 0.23) / 0.46) * 0.46 + 0.23}]
            place_pin -pin_name $name -layer met2 -location [list $scan_x 0] -pin_size {0.28 1.0} -force_to_die_boundary
            incr slot
        }
    }
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance 14 -tapcell_master $tap_cell

write_db $build_dir/floorplan.odb
