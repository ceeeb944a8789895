# I/O pins by edge, placed against a first placement of the cells
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
csip_timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# The snapshot and coefficient pins stay beside the south band, below the
# macro columns. The south pins take the middle third of the edge, over
# the sequencer and the register file.
# The regions end a micron short of the band's top so that whole pins fit.
set band_top [expr {[csip_band_top] - 1.0}]
set west [csip_ports $csip(pins_west)]
set east [csip_ports $csip(pins_east)]
set south [csip_ports $csip(pins_south)]
set all [llength [csip_ports *]]
if {[llength $west] + [llength $east] + [llength $south] != $all} {
    csip_fail "the edge lists cover [expr {[llength $west] + [llength $east] + [llength $south]}] of $all ports"
}
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $core_y0 $band_top]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $core_y0 $band_top]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]
puts [format "Pins: %d west and %d east below %.2f um, %d south" [llength $west] [llength $east] $band_top [llength $south]]

global_placement -skip_io -density $csip(place_density)
place_pins -hor_layers $csip(pin_layer_horizontal) -ver_layers $csip(pin_layer_vertical) -min_distance 0.288

csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
