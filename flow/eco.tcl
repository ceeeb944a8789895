# Timing ECO on the routed database: setup, hold and slew misses left
# after extraction are repaired in place, and the nets they touch lose
# their wires for the ECO's routing session
source [file join [file dirname [info script]] back_common.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

back_open [csip_env CSIP_DB_IN]
set block [ord::get_db_block]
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

# Clock balance on the extracted tree
# The tree stage balanced its leaves on placement and global-route
# parasitics, and extraction still set the clk registers 67.1 ps apart at
# SS in run f1's routed database, with one SRAM clock pin 9.1 ps ahead of
# the register mean. Each leaf whose earliest register is more than
# eco_skew_target ps ahead of the latest gets BUFx2 delay stages (about
# eco_delay_step ps each) ahead of its driver. Each SRAM pin outside
# eco_sram_low to eco_sram_high ps ahead at SS or FF gets the threshold of
# its chain's buffers changed. That keeps 8 ps of the specification's 10
# to 50 ps window on either side, because routing moved one lead of run f4
# by 16 ps after the tree stage had set it.
set eco_skew_target 48.0
set eco_delay_step 20.0
set eco_sram_low 18.0
set eco_sram_high 42.0
lassign [eco_early_leaves clk ss $eco_skew_target $eco_delay_step] latest early_leaves
set off_srams 0
foreach entry [eco_sram_leads] {
    lassign $entry inst pin lead_ss lead_ff
    if {min($lead_ss, $lead_ff) < $eco_sram_low || max($lead_ss, $lead_ff) > $eco_sram_high} {
        incr off_srams
    }
}
lappend lines [format "eco start: latest clk register %.1f ps, %d leaves with a register over %.0f ps earlier" \
    $latest [llength $early_leaves] $eco_skew_target]
lappend lines "eco start: $off_srams SRAM clock pins outside $eco_sram_low to $eco_sram_high ps ahead of the register mean"

lassign [back_slacks ss] setup_wns
lassign [back_slacks ff] - - ff_hold_wns
lassign [back_slacks ss] - - ss_hold_wns
# Ports that meet logic with no buffer of their own. An output tied to a
# constant is left out: buffer_ports does not buffer it, so in run f3 the
# 14 tied outputs (seven apb_prdata and seven coef_data bits) were counted
# in every round and each round's buffer_ports put one more BUFx2 in series
# on all 103 outputs.
proc back_unbuffered_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength [lsearch -all -regexp $masters {^TIE(HI|LO)}]]} {
            continue
        }
        if {[llength [lsearch -all -not -glob $masters BUF*]]} {
            incr count
        }
    }
    return $count
}

set unbuffered [back_unbuffered_ports]
lappend lines "eco start: $unbuffered ports without their own buffer"
# Floors and margins
# A round starts when a slack falls under its floor, which is the target
# that sign-off must read, and repairs to a margin above it, because the
# routing of the round's own buffers took 4.5 ps of FF hold in run f4.
set eco_setup_floor 20
set eco_setup_margin 24
set eco_hold_floor 10
set eco_hold_margin 16
set eco_hold_uncertainty 8

# Sign-off reads an input port's hold against the register nearest the
# mean at that corner alone, and this session's reference lay 3.4 ps later
# at FF in run f4, so its worst path (scan_in[8]) read 11.0 ps at sign-off
# and 14.4 ps here. The paths from the inputs are judged with that offset.
set eco_reference_offset [expr {max(0.0, [eco_reference_offset clk ff], [eco_reference_offset pclk ff])}]
set eco_input_floor [expr {$eco_hold_floor + $eco_reference_offset}]
set input_hold_wns 1e30
foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner ff -group_path_count 1] {
    set input_hold_wns [expr {min($input_hold_wns, [get_property $path slack])}]
}
lappend lines [format "eco start: FF port reference %.1f ps behind the register mean, inputs' FF hold WNS %.1f ps (floor %.1f)" \
    $eco_reference_offset $input_hold_wns $eco_input_floor]
set round [csip_env CSIP_ECO_ROUND 1]

# Threshold swaps in an SRAM's clock chain keep each cell's footprint and
# pins, so the extraction still holds for them: they are made in place in
# the first round, and timing is judged after them. In run f2 the first
# round held only such swaps (16) and took 56 minutes of detailed routing
# for nothing that needed a wire.
set sram_swaps 0
if {$round == 1 && $off_srams} {
    set sram_swaps [eco_sram_trim $eco_sram_low $eco_sram_high]
    lappend lines "eco: $sram_swaps SRAM clock chain buffers swapped in place (SLVT or RVT)"
    lappend lines {*}[back_timing "eco after the swaps"]
    lassign [back_slacks ss] setup_wns
    lassign [back_slacks ff] - - ff_hold_wns
    lassign [back_slacks ss] - - ss_hold_wns
}

# Clock delay stages come first, in a round of their own. The repair has
# no wire on a net that a delay stage splits, so in run f1 seven stages
# added 5 to 13 ps more capture delay once routed than the hold repair had
# seen, and fast-corner hold fell from 12.0 to 3.8 ps. The next round
# repairs timing on the extraction of the corrected tree.
set clock_round [expr {$round == 1 && [llength $early_leaves]}]
set timing_round [expr {$setup_wns < $eco_setup_floor || $ff_hold_wns < $eco_hold_floor \
    || $input_hold_wns < $eco_input_floor \
    || $ss_hold_wns < $eco_hold_floor || [back_electrical 1] || $unbuffered}]
if {!$clock_round && !$timing_round} {
    lappend lines "eco: nothing to repair"
} else {
    remove_fillers
    set before [back_snapshot $block]
    global_route -start_incremental
    if {$clock_round} {
        set clock_delays [eco_delay_leaves $early_leaves BUFx2_ASAP7_75t_L]
        lappend lines "eco: clock delay stages only, timing is repaired on their extraction"
        lappend lines "eco: $clock_delays clock delay buffers at [llength $early_leaves] leaves"
    } else {
        if {$unbuffered} {
            buffer_ports -inputs -outputs
        }
        repair_design -slew_margin 5 -cap_margin 5
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose

        # Only registers with a hold endpoint under its floor are repaired
        # to the margin: every other register's hold uncertainty is lowered
        # by the margin's height over the floor for the repair, so that it
        # reads as met. In run f4 a plain 14 ps margin put 2,532 buffers on
        # endpoints of which 31 were under 5 ps.
        set failing [dict merge [eco_hold_registers $eco_hold_floor ff] [eco_hold_registers $eco_hold_floor ss]]
        set inputs [eco_hold_registers $eco_input_floor ff [all_inputs]]
        set relieved {}
        foreach pin [sta::all_registers -clock_pins] {
            set name [get_full_name $pin]
            if {![dict exists $failing $name] && ![dict exists $inputs $name]} {
                lappend relieved $pin
            }
        }
        set_clock_uncertainty -hold [expr {$eco_hold_uncertainty - ($eco_hold_margin - $eco_hold_floor)}] $relieved
        if {[dict size $inputs]} {
            set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_reference_offset}] [dict values $inputs]
        }
        lappend lines [format "eco: hold repair on %d registers under %.1f ps and %d under %.1f ps from inputs, %d relieved" \
            [dict size $failing] $eco_hold_floor [dict size $inputs] $eco_input_floor [llength $relieved]]
        repair_timing -hold -hold_margin $eco_hold_margin -verbose
    }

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

    # Every net whose pins changed or moved loses its wires here and gets new
    # guides; the ECO's routing session then routes all signal nets again.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        lappend changed $inst
    }
    set touched {}
    foreach inst $changed {
        back_touch_nets touched $inst
    }
    lappend lines "eco: [llength $changed] cells changed"
    back_clear_wires $touched
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    lappend lines "eco: [dict size $touched] nets with new guides"
}

set channel [open $reports/eco_$round.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
csip_write [csip_env CSIP_DB_OUT]
