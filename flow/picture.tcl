# Cell and macro boxes of the placed block, for its picture
source flow/settings.tcl
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $build_dir/reports/place_boxes.txt w]

set core [$block getCoreArea]
puts $boxes "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"

# Taps and fill say nothing about the design, so they are left out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $boxes "$kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $boxes
