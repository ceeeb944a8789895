# Timing ECO on the routed database: setup, hold and slew misses left
# after extraction, repaired and rerouted in place
source [file join [file dirname [info script]] common.tcl]

proc back_slacks {corner} {
    set scene [sta::find_scene $corner]
    set slacks {}
    foreach side {max min} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return $slacks
}

proc back_electrical {} {
    tee -quiet -variable log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all {VIOLATED} $log]
}

proc back_timing {label} {
    set lines {}
    foreach corner {ss ff} {
        lappend lines [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $label $corner {*}[back_slacks $corner]]
    }
    lappend lines "$label: [back_electrical] slew, capacitance and fanout violations"
    puts [join $lines \n]
    return $lines
}

# Each instance's master and place, to find what the repair touched
proc back_snapshot {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

set db_in [csip_env CSIP_DB_IN]
if {![file readable $db_in]} {
    csip_fail "cannot read $db_in"
}
read_db $db_in
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach lib [lsort [glob $csip_kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $csip_platform/lib/NLDM/$::csip(macro_master).lib
}
set block [ord::get_db_block]
set ::clock_tree_built 1
csip_read_sdc [csip_env CSIP_SDC]
set_propagated_clock [all_clocks]
source $csip_platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $csip(min_routing_layer)-$csip(max_routing_layer) -clock M4-$csip(max_routing_layer)
set spef [csip_env CSIP_SPEF]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set reports [csip_env CSIP_REPORTS]
file mkdir $reports
set lines [back_timing "eco start"]

# Scan outputs left with their RTL tie-off as a second driver
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set twin [$block findNet [$bterm getName]]
    if {$twin ne "NULL" && $twin ne [$bterm getNet]} {
        remove_tie_off $twin
        incr removed
    }
}
lappend lines "eco: $removed scan output tie-offs removed"

lassign [back_slacks ss] setup_wns
lassign [back_slacks ff] - - ff_hold_wns
lassign [back_slacks ss] - - ss_hold_wns
# Ports that meet logic with no buffer of their own
proc back_unbuffered_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

set unbuffered [back_unbuffered_ports]
lappend lines "eco start: $unbuffered ports without their own buffer"
# Sign-off's own extraction read hold at the SRAM data inputs up to 8 ps
# worse than this session's (run full1), so the ECO repairs to margins
# and starts whenever a slack is inside them.
set eco_setup_margin 10
set eco_hold_margin 12
if {$setup_wns >= $eco_setup_margin && $ff_hold_wns >= $eco_hold_margin && $ss_hold_wns >= $eco_hold_margin \
        && [back_electrical] == 0 && $unbuffered == 0} {
    lappend lines "eco: nothing to repair"
} else {
    # Repair with the extracted parasitics, then place the new cells
    remove_fillers
    set before [back_snapshot $block]
    global_route -start_incremental
    if {$unbuffered} {
        buffer_ports -inputs -outputs
    }
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $eco_hold_margin -verbose

    # Only new and resized cells move in legalization.
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            set master [[$inst getMaster] getName]
            if {$master eq [lindex [dict get $before [$inst getName]] 0]} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    csip_connect_supplies

    # Wires of every net whose pins changed or moved go, and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    if {![design_is_routed]} {
        csip_fail "nets are left unrouted after the ECO"
    }
    if {[check_antennas]} {
        csip_fail "antenna violations after the ECO"
    }
    lappend lines "eco: [dict size $touched] nets rerouted"
    estimate_parasitics -global_routing
    lappend lines {*}[back_timing "eco estimate"]
}

set channel [open $reports/eco.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
csip_write [csip_env CSIP_DB_OUT]
