# Procedures shared by the tree, route, ECO and final stages
source [file join [file dirname [info script]] common.tcl]

# Libraries
proc back_read_libs {corners} {
    global csip_kit csip_platform
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach lib [lsort [glob $csip_kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $csip_platform/lib/NLDM/$::csip(macro_master).lib
    }
}

# Slow corner for setup, slow and fast for hold
proc back_read_db {path {corners {ss ff}}} {
    if {![file readable $path]} {
        csip_fail "cannot read $path"
    }
    read_db $path
    back_read_libs $corners
}

# A routed or placed database with its libraries, constraints against the
# built tree, and parasitic estimates
proc back_open {path} {
    back_read_db $path
    set ::clock_tree_built 1
    csip_read_sdc [csip_env CSIP_SDC]
    set_propagated_clock [all_clocks]
    back_parasitics
}

# Wire parasitics and layers
# The platform's clock wire is 51 ohm/um, but the tree runs on M5 and
# above. Signals use M2 to M7, clocks M4 and up; M8 and M9 carry only the
# supply mesh.
proc back_parasitics {} {
    global csip_platform
    source $csip_platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::csip(min_routing_layer)-$::csip(max_routing_layer) \
        -clock M4-$::csip(max_routing_layer)
}

# Global-route layer adjustments
# The lower layers lose more of their tracks to cell pins and the M1/M2
# rails, so the router sees less of them, which keeps the detailed router
# out of crowded M2 and M3.
proc back_layer_adjustments {} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.15
}

# Timing figures
proc back_slacks {corner} {
    set scene [sta::find_scene $corner]
    set slacks {}
    foreach side {max min} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return $slacks
}

# Slew, capacitance and fanout violators; with data set, only the pins off
# the clock network, which repair_design can mend
proc back_electrical {{data 0}} {
    tee -quiet -variable log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count 0
    foreach line [split $log \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {$data} {
            set pin [sta::find_pin [lindex $line 0]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                continue
            }
        }
        incr count
    }
    return $count
}

proc back_timing {label} {
    set lines {}
    foreach corner {ss ff} {
        lappend lines [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $label $corner {*}[back_slacks $corner]]
    }
    lappend lines "$label: [back_electrical] slew, capacitance and fanout violations, [back_electrical 1] off the clock network"
    puts [join $lines \n]
    return $lines
}

# Pins, drivers and places
proc back_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc back_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc back_location {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc back_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# Leaf nets of a clock
# Each entry: the leaf's driver, the driver's clock input, and the mean,
# earliest and latest arrival of its registers with their count.
proc back_leaves {clock corner} {
    set block [ord::get_db_block]
    set arrivals {}
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend arrivals [[$iterm getNet] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
    set leaves {}
    dict for {name times} $arrivals {
        set driver [back_driver [$block findNet $name]]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                lappend leaves [list $inst $iterm $mean [tcl::mathfunc::min {*}$times] \
                    [tcl::mathfunc::max {*}$times] [llength $times]]
            }
        }
    }
    return $leaves
}

# Clock network
# Nets from each clock port down through buffers, inverters and clock
# gates to the register and macro clock pins.
proc back_clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {clk pclk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [dict values $found]
}

# Worst slew at a net's input pins, in ps
proc back_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [back_pin $iterm]
        if {$pin eq "NULL"} {
            continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Clock nets whose loads see more than target ps, worst first
proc back_clock_slews {target} {
    sta::worst_slack_cmd max
    set over {}
    foreach net [back_clock_nets] {
        set slew [back_load_slew $net]
        if {$slew > $target} {
            lappend over [list $net $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

# Router markers
# A bare drt::check_drc reports false markers on the edges of its tiles,
# which are seven gcells wide: 986 on run f1's final database, which
# sign-off found clean, every one on such an edge and none elsewhere. So a
# marker on a tile edge is listed but not counted. A real error that lies
# exactly on one is left to sign-off's routing check.
proc back_read_markers {path} {
    set markers {}
    if {![file exists $path]} {
        return $markers
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
    }
    if {[llength $markers] != [regexp -all {violation type:} $text]} {
        csip_fail "$path: [regexp -all {violation type:} $text] markers, [llength $markers] read"
    }
    return $markers
}

proc back_on_tile_edge {value origin tile} {
    set offset [expr {fmod($value - $origin, $tile)}]
    return [expr {$offset < 0.06 || $tile - $offset < 0.06}]
}

proc back_route_markers {reports name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set tile_x [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
    set tile_y [expr {7.0 * ([lindex $grid_y 1] - [lindex $grid_y 0]) / $dbu}]
    set origin_x [expr {double([lindex $grid_x 0]) / $dbu}]
    set origin_y [expr {double([lindex $grid_y 0]) / $dbu}]
    set path $reports/${name}_drc_full.rpt
    file delete $path
    drt::check_drc -output_file $path
    if {![file exists $path]} {
        csip_fail "the router's check wrote no report $path"
    }
    set real {}
    set edges 0
    foreach marker [back_read_markers $path] {
        lassign $marker type layer x0 y0 x1 y1
        if {[back_on_tile_edge $x0 $origin_x $tile_x] || [back_on_tile_edge $x1 $origin_x $tile_x] ||
                [back_on_tile_edge $y0 $origin_y $tile_y] || [back_on_tile_edge $y1 $origin_y $tile_y]} {
            incr edges
        } else {
            lappend real $marker
        }
    }
    puts "Router check $name: [llength $real] markers, $edges more on tile edges (not counted)"
    return [list [llength $real] $edges $real]
}

# Routed database clean by the router's own check
# Nets named by a marker lose their wires and are routed again, at most
# twice; a marker that is left stops the stage.
proc back_route_clean {reports name} {
    set block [ord::get_db_block]
    for {set round 0} {1} {incr round} {
        lassign [back_route_markers $reports $name] count edges markers
        if {!$count} {
            return [list $round $edges]
        }
        set channel [open $reports/${name}_drc_markers.txt w]
        puts $channel [join $markers \n]
        close $channel
        if {$round >= 2} {
            csip_fail "[llength $markers] router markers left after $round reroutes, e.g. [lindex $markers 0] (see $reports/${name}_drc_markers.txt)"
        }
        set nets {}
        foreach marker $markers {
            foreach {- net_name} [regexp -all -inline {net:(\S+)} [lindex $marker 6]] {
                set net [$block findNet [string map {\\ {}} $net_name]]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        if {![dict size $nets]} {
            csip_fail "router markers name no signal net, e.g. [lindex $markers 0]"
        }
        puts "Router check $name: rerouting [dict size $nets] nets for [llength $markers] markers"
        global_route -start_incremental
        dict for {net_name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/${name}_drc_reroute_$round.rpt -droute_end_iter 64 -verbose 1
    }
}
