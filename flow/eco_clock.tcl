# Clock corrections on the extracted tree, for the ECO stage

# Leaves whose earliest register is more than target ps before the latest
# register, with the delay stages each needs
proc eco_early_leaves {clock corner target step} {
    set leaves [back_leaves $clock $corner]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 4}]]
    set floor [expr {$latest - $target}]
    set early {}
    foreach leaf $leaves {
        lassign $leaf driver input mean earliest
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

# SRAM clock pins and their leads on the register mean, in ps
proc eco_sram_leads {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set leads {}
    foreach inst [csip_macros] {
        set pin [sta::find_pin "[$inst getName]/clk"]
        lappend leads [list $inst $pin [expr {$mean - [back_arrival $pin $corner]}]]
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
            set lead [expr {$mean - [back_arrival $pin $corner]}]
            if {$lead >= $low} {
                break
            }
        }
        puts [format "ECO SRAM clock %s: lead %.1f ps at %s" [$inst getName] $lead $corner]
    }
    return $swapped
}
