# Slew at every pin of the clock network against the SDC's clock-path limits
source [file join [file dirname [info script]] session.tcl]

# Clock-path limits as the STA reads them, so that the options, the value
# and the objects may stand in any order the command accepts. A limit
# without -clock_path or -data_path covers the clock path too.
set limits {}
rename ::sta::set_slew_limit_clk ::sta::csip_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock transitions path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        set value [sta::time_sta_ui $slew]
        foreach transition {rise fall} {
            if {$transitions in [list $transition rise_fall]} {
                if {![dict exists $::limits $name $transition] || $value < [dict get $::limits $name $transition]} {
                    dict set ::limits $name $transition $value
                }
            }
        }
    }
    ::sta::csip_set_slew_limit_clk $clock $transitions $path_type $min_max $slew
}

set sdc [csip_env CHECK_SDC]
set corner [check_session]
set mode [file rootname [file tail $sdc]]
if {![dict size $limits]} {
    puts "clock slew $mode $corner: the SDC sets no clock-path slew limit"
    puts "CHECK N/A: no limit to measure against"
    exit 0
}
set stated {}
dict for {clock by_transition} $limits {
    dict for {transition value} $by_transition {
        lappend stated "$clock $transition $value ps"
    }
}

# Limits at a pin by transition, from the clocks that arrive there. A pin
# that no arrival names is held to the tightest limit.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
    check_fail "$sdc does not source the sign-off's sdc.tcl, which names the clocks at a pin"
}
proc pin_limits {pin} {
    set clocks {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        lappend clocks {*}[dict keys [::clock_arrival::at_vertex $vertex $edge]]
    }
    set found {}
    dict for {clock by_transition} $::limits {
        if {[llength $clocks] && $clock ni $clocks} {
            continue
        }
        dict for {transition value} $by_transition {
            if {![dict exists $found $transition] || $value < [dict get $found $transition]} {
                dict set found $transition $value
            }
        }
    }
    return $found
}

# Clock ports, then every instance pin on the clock network
set pins {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock $pin]} {
        lappend pins $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
}
if {![llength $pins]} {
    check_fail "no clock network pins found"
}

set worst 0.0
set worst_pin ""
set measured 0
set over {}
foreach pin $pins {
    set held 0
    dict for {transition limit} [pin_limits $pin] {
        set held 1
        set slew [get_property $pin slew_max_$transition]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "[get_full_name $pin] ($transition)"
        }
        if {$slew > $limit} {
            lappend over [format "%s %s %.1f ps, limit %s ps" [get_full_name $pin] $transition $slew $limit]
        }
    }
    incr measured $held
}
if {!$measured} {
    check_fail "no clock network pin is reached by a limited clock ([join $stated {, }])"
}
puts [format "clock slew %s %s: %d of %d clock network pins under a limit, worst %.1f ps at %s; limits %s" \
    $mode $corner $measured [llength $pins] $worst $worst_pin [join $stated {, }]]
if {[llength $over]} {
    foreach line $over {
        puts "  over: $line"
    }
    check_fail "[llength $over] clock pin slews over the limit in $mode at $corner"
}
puts "CHECK PASS: clock slew in $mode at $corner"
