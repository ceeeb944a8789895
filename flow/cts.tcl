# Clock tree for clk and pclk, the SRAM branch, then repair at SS and FF
source [file join [file dirname [info script]] common.tcl]

# Slow corner for setup, slow and fast for hold
proc back_read_db {path} {
    global csip_kit csip_platform
    if {![file readable $path]} {
        csip_fail "cannot read $path"
    }
    read_db $path
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach lib [lsort [glob $csip_kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $csip_platform/lib/NLDM/$::csip(macro_master).lib
    }
}

proc back_parasitics {} {
    global csip_platform
    source $csip_platform/setRC.tcl
    # The platform's clock wire is 51 ohm/um, but the tree runs on M5 and above.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::csip(min_routing_layer)-$::csip(max_routing_layer) \
        -clock M4-$::csip(max_routing_layer)
}

# Arrival of a rising clock at a pin, midway between early and late, in ps
proc back_arrival {pin corner} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

proc back_slacks {corner} {
    set scene [sta::find_scene $corner]
    set slacks {}
    foreach side {max min} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return $slacks
}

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

back_read_db [csip_env CSIP_DB_IN]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc [csip_env CSIP_SDC]
csip_read_sdc $sdc
back_parasitics
set reports [csip_env CSIP_REPORTS]
file mkdir $reports

# SRAM clock pins off the tree
# The builder would put the 25 fF macro pins on a macro tree of their own,
# clocked far ahead of the registers, so they are taken off the clock nets
# now and get a branch of their own once the register tree stands.
set sram_clocks {}
foreach inst [csip_macros] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        csip_fail "[$inst getName]/clk has no net"
    }
    lappend sram_clocks [list $inst [$net getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Register tree, LVT buffers as the flops
# With two corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so it balances without them.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -balance_levels \
    -dont_use_dummy_load

# Registers left on a trunk net
# A register that hangs on a net which also drives tree buffers sees the
# trunk's whole wire: one such pin had 139 ps of clock slew at TT in run
# full1. Each moves to the nearest tree buffer below that net.
proc back_move_trunk_sinks {} {
    set block [ord::get_db_block]
    set moved 0
    foreach driver [$block getInsts] {
        if {![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set net [[$driver findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set buffers {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend buffers $inst
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend sinks $iterm
            }
        }
        if {![llength $buffers]} {
            continue
        }
        foreach iterm $sinks {
            lassign [back_location [$iterm getInst]] x y
            set best ""
            set best_distance 1e30
            foreach buffer $buffers {
                lassign [back_location $buffer] buffer_x buffer_y
                set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
                if {$distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            puts [format "trunk sink %s moved to %s, %.1f um away" \
                [[$iterm getInst] getName] [$best getName] $best_distance]
            incr moved
        }
    }
    return $moved
}
set trunk_sinks [back_move_trunk_sinks]
puts "Registers moved off trunk nets: $trunk_sinks"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM branch
# Each macro pin gets a chain of its own from a trunk buffer at the top
# of its tree, ending in a strong leaf a few um from the pin. The chain's
# length sets its arrival about 30 ps ahead of the register mean, which
# clears the macro's 50 ps input hold at FF without hold buffers.
lassign [::clock_arrival::measure clk] name register_pins means
set register_mean [sta::time_sta_ui [dict get $means ss]]
set target [expr {$register_mean - 30.0}]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# The branch starts below the root buffer that the builder put on the
# macro's clock source, or at the source if it drives more than that.
proc back_branch_tap {source} {
    set loads {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $source
}

proc back_net_source {net} {
    set driver [back_driver $net]
    if {$driver ne ""} {
        return [list [back_pin $driver] {*}[back_location [$driver getInst]]]
    }
    set bterm [lindex [$net getBTerms] 0]
    return [list [sta::find_pin [$bterm getName]] {*}[back_location $bterm]]
}

# Stages stand evenly on the straight line from the tap to the leaf.
proc back_build_chain {name tap stages from to master leaf} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set net $tap
    set created {}
    for {set stage 1} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [odb::dbInst_create $block $master "${name}_stage_$stage"]
        $buffer setLocation [expr {round(($x0 + ($x1 - $x0) * $fraction) * $dbu)}] \
            [expr {round(($y0 + ($y1 - $y0) * $fraction) * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_stage_${stage}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend created $buffer
    }
    [$leaf findITerm A] connect $net
    return $created
}

proc back_remove_chain {chain leaf} {
    set input [$leaf findITerm A]
    $input disconnect
    foreach buffer [lreverse $chain] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# A stage is taken as 32 ps and 0.38 ps for each um of wire, as measured
# on this kit at SS; stages are at most 50 um apart for the slew limit.
proc back_stages {tap_arrival distance target} {
    set minimum [expr {max(1, int(ceil($distance / 50.0)))}]
    set stages [expr {round(($target - $tap_arrival - 0.38 * $distance) / 32.0)}]
    return [expr {max($minimum, $stages)}]
}

# One trunk buffer for each tap, so that the tree above sees one more
# load and not a load for each macro
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunks {}
foreach entry $sram_clocks {
    lassign $entry inst source_name
    set tap [back_branch_tap [$block findNet $source_name]]
    if {[dict exists $trunks [$tap getName]]} {
        continue
    }
    lassign [back_net_source $tap] tap_pin tap_x tap_y
    set name "sram_clk_trunk_[dict size $trunks]"
    set trunk [odb::dbInst_create $block $trunk_master $name]
    $trunk setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $tap
    set trunk_net [odb::dbNet_create $block "${name}_net"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    dict set trunks [$tap getName] [list $trunk_net $tap_x $tap_y]
}
csip_connect_supplies
estimate_parasitics -placement
sta::worst_slack_cmd max

set branches {}
foreach entry $sram_clocks {
    lassign $entry inst source_name
    set iterm [$inst findITerm clk]
    lassign [back_location $iterm] pin_x pin_y
    set box [$inst getBBox]
    set west [expr {abs($pin_x - double([$box xMin]) / $dbu) < abs($pin_x - double([$box xMax]) / $dbu)}]
    set offset [expr {$csip(macro_halo) + 1.0}]
    set leaf_x [expr {$west ? double([$box xMin]) / $dbu - $offset - 1.0 : double([$box xMax]) / $dbu + $offset}]
    set leaf_y [expr {$pin_y - 1.0}]
    set name "sram_clk_[llength $branches]"
    set leaf [odb::dbInst_create $block $leaf_master "${name}_leaf"]
    $leaf setLocation [expr {round($leaf_x * $dbu)}] [expr {round($leaf_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${name}_leaf_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net

    lassign [dict get $trunks [[back_branch_tap [$block findNet $source_name]] getName]] tap tap_x tap_y
    set tap_arrival [back_arrival [back_pin [back_driver $tap]] ss]
    set distance [expr {abs($leaf_x - $tap_x) + abs($leaf_y - $tap_y)}]
    set stages [back_stages $tap_arrival $distance $target]
    set chain [back_build_chain $name $tap $stages [list $tap_x $tap_y] [list $leaf_x $leaf_y] $stage_master $leaf]
    lappend branches [list $inst $leaf $tap $stages $chain [list $tap_x $tap_y] [list $leaf_x $leaf_y]]
}
csip_connect_supplies
estimate_parasitics -placement

# Corrections: a chain whose pin misses the target by more than half a
# stage gets the stages that the miss is worth, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set corrected {}
    set changed 0
    foreach branch $branches {
        lassign $branch inst leaf tap stages chain from to
        set miss [expr {[back_arrival [back_pin [$inst findITerm clk]] ss] - $target}]
        set change [expr {abs($miss) > 16.0 ? -round($miss / 32.0) : 0}]
        set change [expr {max($change, 1 - $stages)}]
        if {$change} {
            back_remove_chain $chain $leaf
            incr stages $change
            set chain [back_build_chain [string map {_leaf {}} [$leaf getName]] $tap $stages $from $to $stage_master $leaf]
            incr changed
        }
        lappend corrected [list $inst $leaf $tap $stages $chain $from $to]
        puts [format "SRAM branch %s: round %d, %+.1f ps off the target, %d stages from %s" \
            [$inst getName] $round $miss $stages [$tap getName]]
    }
    set branches $corrected
    csip_connect_supplies
    estimate_parasitics -placement
    if {!$changed} {
        break
    }
}
set branches [lmap branch $branches {lindex $branch 0}]

detailed_placement
estimate_parasitics -placement

# Constraints again, now against the built tree
set ::clock_tree_built 1
csip_read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at SS and FF
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -verbose
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        incr hold_buffers
    }
}
csip_connect_supplies
detailed_placement
optimize_mirroring
tee -variable placement_log {check_placement -verbose}
if {![regexp {^\s*$} $placement_log]} {
    csip_fail "check_placement:\n$placement_log"
}
csip_check_macros
csip_check_supplies
estimate_parasitics -placement

# Report
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name register_pins means
set lines {}
foreach corner {ss ff} {
    set register_mean [sta::time_sta_ui [dict get $means $corner]]
    foreach inst $branches {
        set pin [back_pin [$inst findITerm clk]]
        lappend lines [format "sram %-44s %s arrival %6.1f ps (register mean %6.1f, lead %5.1f) slew %5.1f ps" \
            [$inst getName] $corner [back_arrival $pin $corner] $register_mean \
            [expr {$register_mean - [back_arrival $pin $corner]}] \
            [get_property $pin slew_max]]
    }
}
foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {ss ff} {
        set arrivals {}
        dict for {pin corners} $pins {
            lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
        }
        lappend lines [format "cts: %s %s insertion mean %.1f ps, %.1f to %.1f ps at %d registers" $clock $corner \
            [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
}
foreach corner {ss ff} {
    lappend lines [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        {*}[back_slacks $corner]]
}
lappend lines "cts: $hold_buffers hold buffers, [llength $branches] SRAM branches, $trunk_sinks registers moved off trunk nets, [llength [$block getInsts]] instances"
puts [join $lines \n]
set channel [open $reports/cts.txt w]
puts $channel [join $lines \n]
close $channel
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/cts_hold.rpt

csip_write [csip_env CSIP_DB_OUT]
