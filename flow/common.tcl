# Views, settings and checks common to the csip stages
set csip_flow [file dirname [file normalize [info script]]]
set csip_root [file dirname $csip_flow]
source $csip_flow/settings.tcl

proc csip_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        csip_fail "$name is not set"
    }
    return $default
}

proc csip_fail {message} {
    puts "CSIP-FAIL: $message"
    exit 1
}

set csip_platform [csip_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set csip_kit [csip_env CSIP_KIT $csip_root/build/kit]
set csip_threads [csip_env CSIP_THREADS 8]
set_thread_count $csip_threads
source $csip_platform/liberty_suppressions.tcl

proc csip_read_lefs {} {
    global csip_platform csip_kit
    read_lef $csip_platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef [lindex [glob $csip_kit/lef/asap7sc7p5t_28_${flavor}_1x_*.lef] 0]
    }
    read_lef $csip_platform/lef/$::csip(macro_master).lef
}

# Slow corner only until the tree is built
proc csip_read_libs {} {
    global csip_platform csip_kit
    foreach lib [lsort [glob $csip_kit/lib/asap7sc7p5t_*_SS_nldm_*.lib]] {
        read_liberty $lib
    }
    read_liberty $csip_platform/lib/NLDM/$::csip(macro_master).lib
}

proc csip_read_db {path} {
    if {![file readable $path]} {
        csip_fail "cannot read $path"
    }
    read_db $path
    csip_read_libs
}

# A constraint whose object query matches nothing stops the stage.
proc csip_read_sdc {path} {
    if {![file readable $path]} {
        csip_fail "cannot read $path"
    }
    set capture [file join [csip_env TMPDIR /tmp] csip_sdc_[pid].log]
    set failed [catch {tee -file $capture [list read_sdc $path]} message]
    set log ""
    if {[file exists $capture]} {
        set channel [open $capture r]
        set log [read $channel]
        close $channel
        file delete $capture
    }
    set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $unmatched]} {
        csip_fail "$path names objects that do not exist:\n[join $unmatched \n]"
    }
    if {$failed} {
        csip_fail "read_sdc $path: $message"
    }
    set ::csip_sdc_read 1
}

proc csip_check_timing {} {
    tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $log] ne ""} {
        csip_fail "check_setup:\n$log"
    }
}

proc csip_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::csip(macro_master)} {
            lappend found $inst
        }
    }
    return $found
}

# Macros placed, inside the core, on the grid, apart, in R0 or MY
proc csip_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    set macros [csip_macros]
    if {![llength $macros]} {
        csip_fail "no $::csip(macro_master) instance"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
            continue
        }
        if {[$inst getOrient] ni $::csip(macro_orients)} {
            lappend problems "$name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                lappend problems "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {[llength $problems]} {
        csip_fail "macros:\n[join $problems \n]"
    }
    puts "Macros: [llength $macros] fixed, inside the core, apart, in $::csip(macro_orients)"
}

# Every supply pin on a supply net of its kind
proc csip_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        csip_fail "[llength $open] supply pins unconnected, e.g. [join [lrange $open 0 9] {, }]"
    }
    puts "Supplies: every supply pin is connected"
}

proc csip_check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            csip_fail "check_power_grid $net: $message"
        }
    }
}

proc csip_connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Legal placement, mirrored for wire length
proc csip_legalize {} {
    detailed_placement
    optimize_mirroring
    tee -variable placement_log {check_placement -verbose}
    if {![regexp {^\s*$} $placement_log]} {
        csip_fail "check_placement:\n$placement_log"
    }
}

# The checks every stage ends with
proc csip_stage_checks {} {
    if {![info exists ::csip_sdc_read]} {
        csip_read_sdc [csip_env CSIP_SDC]
    }
    csip_check_timing
    csip_check_macros
    csip_check_supplies
}

proc csip_write {path} {
    file mkdir [file dirname $path]
    write_db $path
    puts "Wrote $path"
}

proc csip_timing_setup {} {
    global csip_platform
    csip_read_sdc [csip_env CSIP_SDC]
    source $csip_platform/setRC.tcl
    set_routing_layers -signal $::csip(min_routing_layer)-$::csip(max_routing_layer)
}

# Ports whose names match one of the patterns
proc csip_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# Top of the south band: the lowest macro edge less the halo, in um
proc csip_band_top {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lowest ""
    foreach inst [csip_macros] {
        set y [[$inst getBBox] yMin]
        if {$lowest eq "" || $y < $lowest} {
            set lowest $y
        }
    }
    return [expr {double($lowest) / $dbu - $::csip(macro_halo)}]
}

# The RTL's tie-off of a scan output (a TIELO, and the buffer that
# synthesis put behind it) is left driving nothing once the port moves to
# its chain, so it goes, or the netlist would drive the port twice.
proc remove_tie_off {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            return
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && ![llength [$input getBTerms]]} {
            odb::dbNet_destroy $input
            return
        }
        set net $input
    }
}
