# Floorplan and scan targets held against a placed database and the flow's settings
#
# openroad -exit -no_init flow/check_floorplan.tcl, with CHECK_DB (placed
# database) and CHECK_NETLIST (synthesized netlist) in the environment
source [file join [file dirname [info script]] common.tcl]

set failures {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "  FAIL $message"
    }
}

# Targets of the specification
set target_utilization 0.56
set target_aspect 1.4
set target_chains_clk 15
set target_chains_pclk 1
set target_min_channel 10.0
set target_orients {R0 MY}
set limits [open $csip_root/signoff/csip.limits.toml r]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> target_top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> target_supply_layer]} {
    csip_fail "signoff/csip.limits.toml gives no routing layers"
}

puts "Settings"
expect {$csip(utilization) == $target_utilization} "utilization setting $csip(utilization), target $target_utilization"
expect {$csip(aspect) == $target_aspect} "aspect setting $csip(aspect), target $target_aspect"
expect {$csip(chains_clk) == $target_chains_clk && $csip(chains_pclk) == $target_chains_pclk} "chains setting $csip(chains_clk) + $csip(chains_pclk)"
expect {$csip(min_channel) >= $target_min_channel} "channel setting $csip(min_channel) um"
expect {[lsort $csip(macro_orients)] eq [lsort $target_orients]} "macro orientations $csip(macro_orients)"
expect {$csip(max_routing_layer) eq $target_top_layer} "signal layers end at $csip(max_routing_layer), target $target_top_layer"
expect {$csip(supply_pin_layer) eq $target_supply_layer} "supply pins on $csip(supply_pin_layer), target $target_supply_layer"

csip_read_db [csip_env CHECK_DB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline: the die and core frozen in the settings, exactly. The starting
# utilization of this netlist is reported against its target at freeze.
puts "Outline"
set frozen_die [list 0 0 [expr {round($csip(die_width) * $dbu)}] [expr {round($csip(die_height) * $dbu)}]]
set margin [expr {round($csip(core_margin) * $dbu)}]
set frozen_core [list $margin $margin [expr {$margin + round($csip(core_width) * $dbu)}] \
    [expr {$margin + round($csip(core_height) * $dbu)}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc box_um {box} {
    return [join [lmap value $box {format %.3f [um $value]}] " "]
}
expect {$die_box eq $frozen_die} "die ([box_um $die_box]) differs from the frozen die ([box_um $frozen_die]) um"
expect {$core_box eq $frozen_core} "core ([box_um $core_box]) differs from the frozen core ([box_um $frozen_core]) um"
set netlist [csip_env CHECK_NETLIST]
set channel [open $netlist r]
set text [read $channel]
close $channel
set synth_area 0.0
set synth_cells 0
foreach {whole cell} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $text] {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
    }
}
expect {$synth_cells > 0} "no cell of $netlist is known to the database"
set start [expr {$synth_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "  die %.3f x %.3f um (%.3f : 1), core %.3f x %.3f um (%.1f um2)" \
    [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]] $core_area]
puts [format "  starting utilization %.2f%% (%d cells of the synthesized netlist; %.0f%% at freeze), placed %.2f%%" \
    [expr {100 * $start}] $synth_cells [expr {100 * $target_utilization}] [expr {100 * $placed_area / $core_area}]]
expect {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} [format "outline %.3f : 1" $aspect]

# Macros: columns of three, flush north, in data-flow order, facing pairs
puts "Macros"
set macros {}
foreach inst [csip_macros] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_transpose\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
        set key [format "0 %02d 00" $bank]
    } elseif {[regexp {^u_history\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
        set key [format "1 %02d 00" $bank]
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_wbank\[(\d+)\]\.u_bank\.u_ram$} $name -> lane bank]} {
        set key [format "2 %02d %02d" $lane $bank]
    } else {
        expect 0 "macro $name belongs to no bank"
        continue
    }
    set box [$inst getBBox]
    lappend macros [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus] $name]
}
set expected_macros [regexp -all -line {^\s*fakeram_256x64\s} $text]
expect {[llength $macros] == $expected_macros} "[llength $macros] macros placed, $expected_macros in the netlist"
set by_flow [lsort -index 0 $macros]
set by_place [lsort -integer -index 1 [lsort -integer -decreasing -index 4 $macros]]
set columns {}
foreach macro $by_place {
    dict lappend columns [lindex $macro 1] $macro
}
expect {[dict size $columns] * $csip(column_height) >= [llength $macros] && [dict size $columns] == ([llength $macros] + $csip(column_height) - 1) / $csip(column_height)} "[dict size $columns] macro columns"
set order {}
set column_index 0
set previous_right ""
set narrowest ""
dict for {x column} $columns {
    set column [lsort -integer -decreasing -index 4 $column]
    set top [lindex $column 0 4]
    expect {[$core yMax] - $top < round($csip(macro_y_grid) * $dbu)} "column $column_index is [format %.3f [um [expr {[$core yMax] - $top}]]] um below the core top"
    set want [expr {$column_index % 2 == 0 ? "MY" : "R0"}]
    foreach macro $column {
        lappend order [lindex $macro 0]
        expect {[lindex $macro 5] eq $want} "[lindex $macro 7] is [lindex $macro 5], its column faces with $want"
        expect {[lindex $macro 5] in $target_orients} "[lindex $macro 7] in [lindex $macro 5]"
        expect {[lindex $macro 6] eq "FIRM"} "[lindex $macro 7] is [lindex $macro 6], not FIRM"
        expect {[lindex $macro 1] == $x} "[lindex $macro 7] is out of its column"
    }
    for {set i 1} {$i < [llength $column]} {incr i} {
        set gap [expr {[lindex $column [expr {$i - 1}] 2] - [lindex $column $i 4]}]
        expect {$gap == round($csip(macro_gap_y) * $dbu)} "[lindex $column $i 7] lies [format %.3f [um $gap]] um below the macro above it, not $csip(macro_gap_y) um"
    }
    if {$previous_right ne ""} {
        set gap [um [expr {$x - $previous_right}]]
        if {$narrowest eq "" || $gap < $narrowest} {
            set narrowest $gap
        }
    }
    set previous_right [lindex $column 0 3]
    incr column_index
}
set flow_keys {}
foreach macro $by_flow {
    lappend flow_keys [lindex $macro 0]
}
expect {$order eq $flow_keys} "macros are not in data-flow order west to east, north to south"
expect {$narrowest ne "" && $narrowest >= $target_min_channel} "narrowest channel [format %.2f $narrowest] um"
puts [format "  %d macros in %d columns, narrowest channel %.2f um" [llength $macros] [dict size $columns] $narrowest]

# Keep-outs: no cell inside a macro's halo
puts "Keep-outs"
set halo [expr {round($csip(macro_halo) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $macro key x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
expect {![llength $intruders]} "[llength $intruders] cells inside a macro halo, e.g. [lrange $intruders 0 4]"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect {$unplaced == 0} "$unplaced instances unplaced"

# Pins by edge, below the macro columns on the west and east
puts "Pins"
set band_top [expr {round([csip_band_top] * $dbu)}]
set sides [dict create west $csip(pins_west) east $csip(pins_east) south $csip(pins_south)]
set layers_max [[$tech findLayer $csip(max_routing_layer)] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                expect {[[$box getTechLayer] getName] eq $csip(supply_pin_layer)} "supply pin $name on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    incr pin_count
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    expect {$side ne ""} "port $name has no edge in the settings"
    expect {[llength $bpins] == 1} "port $name has [llength $bpins] pins"
    foreach bpin $bpins {
        expect {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED}} "port $name is not placed"
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            expect {$level >= 1 && $level <= $layers_max} "port $name on [[$box getTechLayer] getName]"
            switch $side {
                west {
                    expect {[$box xMin] == [$die xMin] && [$box yMax] <= $band_top} "port $name is not on the west edge below the macros"
                }
                east {
                    expect {[$box xMax] == [$die xMax] && [$box yMax] <= $band_top} "port $name is not on the east edge below the macros"
                }
                south {
                    expect {[$box yMin] == [$die yMin]} "port $name is not on the south edge"
                }
            }
        }
    }
}
puts "  $pin_count signal ports on their edges"

# Signal wiring, where there is any, stays at or below the top signal layer
puts "Routing layers"
set high 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    incr wired
    if {[catch {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $layers_max} {
                incr high
            }
        }
    } message]} {
        csip_fail "cannot read the wires of [$net getName]: $message"
    }
}
expect {$high == 0} "$high signal wire shapes above $csip(max_routing_layer)"
puts "  $wired signal nets wired, none above $csip(max_routing_layer); supply wiring up to $csip(supply_pin_layer)"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                expect {[$layer getRoutingLevel] <= [[$tech findLayer $csip(supply_pin_layer)] getRoutingLevel]} "[$net getName] uses [$layer getName]"
            }
        }
    }
}

# Chains, traced from each scan_in through SI and QN to its scan_out
puts "Scan chains"
source $csip_flow/scan_trace.tcl
set on_chain {}
set lengths {clk {} pclk {}}
for {set port 0} {$port < $target_chains_clk + $target_chains_pclk} {incr port} {
    set result [trace_chain $block $port]
    if {[lindex $result 0] ne "ok"} {
        expect 0 "chain $port: [lindex $result 1]"
        continue
    }
    set flops [lindex $result 1]
    set clocks {}
    foreach inst $flops {
        dict set clocks [clock_root [$inst findITerm CLK]] 1
        dict set on_chain [$inst getName] 1
    }
    expect {[dict size $clocks] == 1} "chain $port mixes clocks [dict keys $clocks]"
    set root [lindex [dict keys $clocks] 0]
    set want [expr {$port < $target_chains_clk ? "clk" : "pclk"}]
    expect {$root eq $want} "chain $port is on $root, not $want"
    dict lappend lengths $root [llength $flops]
    set last [lindex $flops end]
    expect {![sync_first_stage $last]} "chain $port ends on the synchronizer stage [$last getName]"
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set inst [lindex $flops $i]
        if {[sync_first_stage $inst]} {
            set feeds {}
            foreach iterm [lindex [loads_through_buffers [[$inst findITerm QN] getNet]] 0] {
                dict set feeds [[$iterm getInst] getName] 1
            }
            expect {[dict size $feeds] == 1} "synchronizer stage [$inst getName] feeds [dict size $feeds] instances"
        }
    }
}
set flop_count 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend off_chain [$inst getName]
    }
}
expect {![llength $off_chain]} "[llength $off_chain] flops on no chain, e.g. [lrange $off_chain 0 4]"
set clk_lengths [dict get $lengths clk]
if {[llength $clk_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    expect {$spread <= 2} "clk chains range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops"
}
puts "  $flop_count scan flops; clk chains [join $clk_lengths { }], pclk chain [dict get $lengths pclk]"

if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures])"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
