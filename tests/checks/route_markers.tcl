# The flow's router check on a routed database, with two new nets shorted
# on one M3 track in the middle of a tile when ROUTE_PLANT is 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow back_common.tcl]

read_db [csip_env ROUTE_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[csip_env ROUTE_PLANT 0]} {
    set layer [[ord::get_db_tech] findLayer M3]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set grid_x [[$block getGCellGrid] getGridX]
    set tile [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set centre [expr {[lindex $grid_x 0] + 25 * $tile + $tile / 2}]
    set x [lindex $tracks [lsearch -sorted -integer -bisect $tracks $centre]]
    foreach name {planted_a planted_b} y0 {100500 101000} y1 {102500 103000} {
        set net [odb::dbNet_create $block $name]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y0
        $encoder addPoint $x $y1
        $encoder end
    }
    puts "Planted two M3 wires on the track at [expr {double($x) / $dbu}] um"
}
set reports [csip_env ROUTE_REPORTS]
file mkdir $reports
lassign [back_route_markers $reports check] count edges markers
if {$count} {
    puts "CHECK FAIL: $count router markers, e.g. [lindex $markers 0]"
    exit 1
}
puts "CHECK PASS: router check, $edges markers on tile edges not counted"
