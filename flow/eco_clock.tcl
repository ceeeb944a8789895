# Clock corrections on the extracted tree, for the ECO stage

# Rising clock arrival at a pin, midway between early and late, in ps
proc eco_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# Leaf nets of a clock: driver, its clock input, earliest register, count;
# and the latest register of the clock
proc eco_leaves {clock corner} {
    set block [ord::get_db_block]
    set arrivals {}
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict lappend arrivals [$net getName] [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    set leaves {}
    set latest 0.0
    dict for {name times} $arrivals {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
        set driver ""
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend leaves [list $driver $iterm [tcl::mathfunc::min {*}$times] [llength $times]]
            }
        }
    }
    return [list $latest $leaves]
}

# Leaves whose earliest register is more than target ps before the latest
# register, with the delay stages each needs
proc eco_early_leaves {clock corner target step} {
    lassign [eco_leaves $clock $corner] latest leaves
    set floor [expr {$latest - $target}]
    set early {}
    foreach leaf $leaves {
        lassign $leaf driver input earliest count
        if {$earliest < $floor} {
            lappend early [list $driver $input [expr {int(ceil(($floor - $earliest) / $step))}]]
        }
    }
    return [list $latest $early]
}

proc eco_delay_leaves {early master} {
    set added 0
    foreach leaf $early {
        lassign $leaf driver input stages
        lassign [back_location $driver] x y
        set pin "[$driver getName]/[[$input getMTerm] getName]"
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -net [[$input getNet] getName] -load_pins [list [get_pins $pin]] \
                -buffer_cell $master -location [list $x $y] \
                -buffer_name "eco_clock_delay_$added" -net_name "eco_clock_delay_$added"
            incr added
        }
    }
    return $added
}

proc back_location {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# SRAM clock pins and their leads on the register mean, in ps
proc eco_sram_leads {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set leads {}
    foreach inst [csip_macros] {
        set pin [sta::find_pin "[$inst getName]/clk"]
        lappend leads [list $inst $pin [expr {$mean - [eco_arrival $pin $corner]}]]
    }
    return [list $mean $leads]
}

# The LVT buffers of an SRAM's own clock chain, from its leaf up to the
# trunk buffer that the chains share
proc eco_sram_chain {inst} {
    set chain {}
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sram_clk_[0-9]+_} [$driver getName]]} {
            break
        }
        if {[string match *_L [[$driver getMaster] getName]]} {
            lappend chain $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# An SRAM pin too late on the registers gets its chain's buffers in SLVT,
# from the leaf up, until its lead reaches low ps. The cells keep their
# footprint and pins, so no wire changes.
proc eco_sram_speed_up {leads mean corner low} {
    set swapped 0
    foreach entry $leads {
        lassign $entry inst pin lead
        if {$lead >= $low} {
            continue
        }
        foreach buffer [eco_sram_chain $inst] {
            set faster [string range [[$buffer getMaster] getName] 0 end-2]_SL
            $buffer swapMaster [[ord::get_db] findMaster $faster]
            incr swapped
            sta::worst_slack_cmd max
            set lead [expr {$mean - [eco_arrival $pin $corner]}]
            if {$lead >= $low} {
                break
            }
        }
        puts [format "ECO SRAM clock %s: lead %.1f ps at %s" [$inst getName] $lead $corner]
    }
    return $swapped
}
