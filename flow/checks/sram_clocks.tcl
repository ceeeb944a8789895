# Slew and arrival at each SRAM clock pin, and the hold buffers at the SRAMs
source [file join [file dirname [info script]] session.tcl]

set corner [check_session]
lassign [csip_env CHECK_SRAM_LIMITS] max_slew min_lead max_lead
lassign [::clock_arrival::measure clk] name pins means
set mean [sta::time_sta_ui [dict get $means $corner]]

# Buffers that repair put on the SRAM inputs, counted back from each pin
proc buffers_behind {iterm} {
    set count 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        incr count
        set iterm [[$driver getInst] findITerm A]
    }
    return $count
}

set failed {}
set sram_buffers 0
foreach inst [csip_macros] {
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [check_arrival $pin $corner]
    if {$arrival eq ""} {
        check_fail "[$inst getName]/clk has no clock arrival"
    }
    set slew [get_property $pin slew_max]
    set lead [expr {$mean - $arrival}]
    set buffers 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            incr buffers [buffers_behind $iterm]
        }
    }
    incr sram_buffers $buffers
    puts [format "sram %-44s %s: arrival %6.1f ps, %5.1f ps ahead of the register mean, slew %5.1f ps, %d buffers on its inputs" \
        [$inst getName] $corner $arrival $lead $slew $buffers]
    if {$slew > $max_slew} {
        lappend failed [format "%s slew %.1f ps over %s ps" [$inst getName] $slew $max_slew]
    }
    if {$lead < $min_lead || $lead > $max_lead} {
        lappend failed [format "%s is %.1f ps ahead of the registers, not %s to %s ps" [$inst getName] $lead $min_lead $max_lead]
    }
}
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "sram $corner: register mean $mean ps, $sram_buffers buffers on SRAM inputs, $hold_buffers hold buffers in the block"
if {[llength $failed]} {
    check_fail "$corner: [join $failed {; }]"
}
puts "CHECK PASS: SRAM clock pins at $corner"
