# Floorplan: the frozen outline, macros by data flow
source [file join [file dirname [info script]] common.tcl]

csip_read_lefs
csip_read_libs
read_verilog [csip_env CSIP_NETLIST]
link_design csip
csip_read_sdc [csip_env CSIP_SDC]

# Outline from the settings, with the core on the site and row grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}
set margin $csip(core_margin)
set core_width $csip(core_width)
set core_height $csip(core_height)
set die_width $csip(die_width)
set die_height $csip(die_height)
if {[to_dbu $core_width] % [to_dbu $csip(site_width)] || [to_dbu $core_height] % [to_dbu $csip(row_height)]} {
    csip_fail "core $core_width x $core_height um is off the $csip(site_width) um site and $csip(row_height) um row grid"
}
if {[to_dbu $die_width] != [to_dbu $core_width] + 2 * [to_dbu $margin] ||
    [to_dbu $die_height] != [to_dbu $core_height] + 2 * [to_dbu $margin]} {
    csip_fail "die $die_width x $die_height um is not the core with a $margin um margin"
}
initialize_floorplan -site $csip(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $csip_platform/openRoad/make_tracks.tcl

# Utilization of this netlist in the frozen core, against 56% at freeze
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f : 1), starting utilization %.1f%% (target %.0f%% at freeze)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * $csip(utilization)}]]

# Macros in data-flow order: transpose, history, then each lane's weights
set order {}
foreach inst [csip_macros] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_transpose\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
        lappend order [list [format "0 %02d 00" $bank] $inst]
    } elseif {[regexp {^u_history\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
        lappend order [list [format "1 %02d 00" $bank] $inst]
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_wbank\[(\d+)\]\.u_bank\.u_ram$} $name -> lane bank]} {
        lappend order [list [format "2 %02d %02d" $lane $bank] $inst]
    } else {
        csip_fail "macro $name belongs to no known bank"
    }
}
set order [lsort -index 0 $order]
set columns [expr {([llength $order] + $csip(column_height) - 1) / $csip(column_height)}]

# Columns flush with the west, east and north core edges, with equal
# channels between them. Even columns are mirrored so that each pair
# faces across its channel.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set master [[lindex $order 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {($core_x1 - $core_x0 - $columns * $macro_width) / ($columns - 1)}]
if {$channel < $csip(min_channel)} {
    csip_fail [format "channels of %.2f um are narrower than %.1f um" $channel $csip(min_channel)]
}
set top [expr {floor($core_y1 / $csip(macro_y_grid)) * $csip(macro_y_grid)}]
puts [format "Macros: %d columns of %.2f um, channels %.2f um, top at %.3f um" $columns $macro_width $channel $top]
set index 0
foreach entry $order {
    set inst [lindex $entry 1]
    set column [expr {$index / $csip(column_height)}]
    set level [expr {$index % $csip(column_height)}]
    set x [expr {$core_x0 + $column * ($macro_width + $channel)}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $csip(site_width) + 0.5) * $csip(site_width)}]
    if {$x + $macro_width > $core_x1} {
        set x [expr {$core_x1 - $macro_width}]
    }
    set y [expr {$top - ($level + 1) * $macro_height - $level * $csip(macro_gap_y)}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "  %-44s column %d  %s  (%.3f, %.3f)" [$inst getName] $column $orient $x $y]
    incr index
}

# Rows stop short of every macro by the halo
cut_rows -halo_width_x $csip(macro_halo) -halo_width_y $csip(macro_halo)

csip_connect_supplies
csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
