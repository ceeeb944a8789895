# Insertion delay and skew of each clock at its registers
source [file join [file dirname [info script]] session.tcl]

set corner [check_session]
set limits [csip_env CHECK_CLOCK_LIMITS]
set failed {}
foreach {clock max_insertion max_skew} $limits {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        check_fail "$clock reaches no register"
    }
    set arrivals {}
    dict for {pin corners} $pins {
        lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set skew [expr {$high - $low}]
    puts [format "clock %s %s: %d registers, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps; limits %s ps and %s ps" \
        $clock $corner [llength $arrivals] $mean $low $high $skew $max_insertion $max_skew]
    if {$high > $max_insertion} {
        lappend failed [format "%s insertion %.1f ps over %s ps" $clock $high $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failed [format "%s skew %.1f ps over %s ps" $clock $skew $max_skew]
    }
}
if {[llength $failed]} {
    check_fail "$corner: [join $failed {; }]"
}
puts "CHECK PASS: clock tree at $corner"
