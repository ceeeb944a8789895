# Final netlists, with and without physical-only cells, and the pin table
source [file join [file dirname [info script]] common.tcl]

set db_in [csip_env CSIP_DB_IN]
set views [csip_env CSIP_VIEWS]
set pin_table [csip_env CSIP_PIN_TABLE]
if {![file readable $db_in]} {
    csip_fail "cannot read $db_in"
}
read_db $db_in
set block [ord::get_db_block]
file mkdir $views [file dirname $pin_table]

# Physical-only masters, as the cell-list setup lists them
set list_file $csip_kit/physical_cells.txt
if {![file readable $list_file]} {
    csip_fail "cannot read $list_file"
}
set channel [open $list_file]
set listed {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend listed $line
    }
}
close $channel

# write_verilog takes only masters that the database holds.
set physical {}
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $listed} {
        dict incr counts $master
    }
}
set physical [lsort [dict keys $counts]]
set removed 0
dict for {master count} $counts {
    incr removed $count
}
if {!$removed} {
    csip_fail "no instance of a physical-only cell in $db_in"
}
set total [llength [$block getInsts]]

write_verilog $views/csip_physical.v
write_verilog -remove_cells $physical $views/csip.v
puts "Wrote $views/csip_physical.v ($total instances) and $views/csip.v ([expr {$total - $removed}])"
puts "Physical-only cells left out of csip.v: [join [lmap master $physical {format "%s %d" $master [dict get $counts $master]}] {, }]"

# Pin table
# Each port with its connection inside, the edge and layer that the
# floorplan gives it, and every shape it has in the database.
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}
set lines {}
lappend lines "# die [microns [$block getDieArea]]"
lappend lines "# core [microns [$block getCoreArea]]"

# Layers the block occupies: M1 for cell pins and rails, the signal range, the grid
set occupied [list M1]
set tech [ord::get_db_tech]
set low [[$tech findLayer $::csip(min_routing_layer)] getRoutingLevel]
set high [[$tech findLayer $::csip(max_routing_layer)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
        lappend occupied [$layer getName]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend occupied [[$box getTechLayer] getName]
            }
        }
    }
}
lappend lines "# layers [lsort -unique $occupied]"

set sides {west east south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    set edge none
    set layer none
    if {$use in {POWER GROUND}} {
        set layer $::csip(supply_pin_layer)
        set edge over
    } else {
        foreach side $sides {
            foreach pattern $::csip(pins_$side) {
                if {[string match $pattern $name]} {
                    set edge $side
                }
            }
        }
        set layer [expr {$edge eq "south" ? $::csip(pin_layer_vertical) : $::csip(pin_layer_horizontal)}]
    }

    # An input that reaches no cell, or an output driven by a tie cell,
    # has no arc in a timing model.
    set connection logic
    set net [$bterm getNet]
    if {$use ni {POWER GROUND}} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
            set connection open
        } elseif {[$bterm getIoType] eq "OUTPUT" && [llength $drivers] == 1 && [string match TIE* [lindex $drivers 0]]} {
            set connection tied
        }
    }

    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [join [list $name [$bterm getIoType] $use $connection $edge $layer \
                [[$box getTechLayer] getName] {*}[microns $box]] \t]
            incr shapes
        }
    }
    if {!$shapes} {
        csip_fail "port $name has no shape"
    }
}
set channel [open $pin_table w]
puts $channel [join $lines \n]
close $channel
puts "Wrote $pin_table ([llength [$block getBTerms]] ports)"
