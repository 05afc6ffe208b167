# Power grid
source flow/settings.tcl

read_db $build_dir/floorplan.odb

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# met1 rails on every row, met4 straps upright and met5 straps across. The
# met4 pitch (40.48 um) is below the free width of a 60 um channel less its
# two 5 um keep-outs and one strap, so every channel holds at least one strap.
# The met4 straps run out to the north and south die edges, where they are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 20.24 -extend_to_boundary

# The met5 straps start half a pitch above the south edge of the macro row,
# so none lands on the ends of a macro's ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend row_y [[$inst getBBox] yMin]
    }
}
set core_y [[$block getCoreArea] yMin]
set met5_pitch 54.4
set met5_offset [expr {fmod(([tcl::mathfunc::min {*}$row_y] - $core_y) / double($dbu) + $met5_pitch / 2, $met5_pitch)}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros
# The macros block met1 to met4, so their supply rings are reached only from
# the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $build_dir/pdn.odb
