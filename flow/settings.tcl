# csip floorplan, grid and scan settings

# Outline, frozen with the RTL: 56% starting utilization of the frozen
# netlist at 1.4 : 1. The core is 5,012 sites by 712 rows.
set csip(utilization) 0.56
set csip(aspect) 1.4
set csip(site) asap7sc7p5t
set csip(row_height) 0.27
set csip(site_width) 0.054
set csip(core_margin) 2.16
set csip(core_width) 270.648
set csip(core_height) 192.24
set csip(die_width) 274.968
set csip(die_height) 196.56

# Macros
set csip(macro_master) fakeram_256x64
set csip(column_height) 3
set csip(min_channel) 10.0
set csip(macro_halo) 2.0
# Macros stacked flush left M4 spacing markers at the pins next to the
# abutting edge (16 in run r1), so a column keeps a gap between them.
set csip(macro_gap_y) 1.92
set csip(macro_orients) {R0 MY}
# M4 tracks lie at 0.012 + 0.048 k, and the macro pins 0.060 above its
# origin, so an origin on 0.048 puts every pin on a track.
set csip(macro_y_grid) 0.048

# Pins by edge, and the routing layers they use
set csip(pins_west) {snap_valid snap_ready snap_data* snap_last}
set csip(pins_east) {coef_valid coef_ready coef_data* coef_last}
set csip(pins_south) {apb_* clk pclk rst_n presetn scan_*}
set csip(pin_layer_horizontal) M4
set csip(pin_layer_vertical) M5
set csip(min_routing_layer) M2
set csip(max_routing_layer) M7
set csip(supply_pin_layer) M9

# Taps: the kit's rule is 30 um along each well
set csip(tap_rule) 30.0
set csip(tap_distance) 25

# Placement; the fanout limit is the flow's, for repair only
set csip(place_density) 0.60
set csip(max_fanout) 24

# Scan
set csip(scan_flop) SDFH
set csip(chains_clk) 15
set csip(chains_pclk) 1
