# Slew at every pin of the clock network against the SDC's clock-path limit
source [file join [file dirname [info script]] session.tcl]

set sdc [csip_env CHECK_SDC]
set channel [open $sdc]
set text [read $channel]
close $channel
set corner [check_session]
set mode [file rootname [file tail $sdc]]

# The limit as the SDC sets it, literal or through one of its variables
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $text -> limit]} {
    puts "clock slew $mode $corner: the SDC sets no clock-path slew limit"
    puts "CHECK N/A: no limit to measure against"
    exit 0
}
if {[string index $limit 0] eq "\$"} {
    set limit [set ::[string range $limit 1 end]]
}

set worst 0.0
set worst_pin ""
set count 0
set over {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} {
            continue
        }
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
        }
    }
}
if {!$count} {
    check_fail "no clock network pins found"
}
puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, limit %s ps" $mode $corner $count $worst $worst_pin $limit]
if {[llength $over]} {
    check_fail "[llength $over] clock pins over $limit ps: [join [lrange $over 0 9] {, }]"
}
puts "CHECK PASS: clock slew in $mode at $corner"
