# One mode's constraints resolved to numbers on the final layout
source [file join [file dirname [info script]] back_common.tcl]

set db_in [csip_env CSIP_DB_IN]
set spef [csip_env CSIP_SPEF]
set sdc_in [csip_env CSIP_SDC]
set sdc_out [csip_env CSIP_SDC_OUT]
foreach path [list $db_in $spef] {
    if {![file readable $path]} {
        csip_fail "cannot read $path"
    }
}

# Every sign-off corner at once
# The budgets count from the register nearest the mean clock arrival, and
# with all three corners loaded that register is chosen to be the nearest
# at each of them, so one file serves every corner.
set corners {ss tt ff}
back_read_db $db_in $corners
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
csip_read_sdc $sdc_in
file mkdir [file dirname $sdc_out]
write_sdc -no_timestamp -digits 3 $sdc_out

# The written file must stand alone
set channel [open $sdc_out]
set text [read $channel]
close $channel
set problems {}
foreach pattern {source at_mean_arrival mean_clock_arrival /opt/signoff ::env clock_arrival} {
    if {[string first $pattern $text] >= 0} {
        lappend problems "it still names $pattern"
    }
}
# Object names may hold a dollar sign, but only inside braces.
regsub -all {\{[^{}]*\}} $text {} bare
if {[regexp -line {^[^#]*\$.*$} $bare line]} {
    lappend problems "it still reads a variable: $line"
}
foreach command {create_clock set_input_delay set_output_delay set_load} {
    if {![regexp -line "^$command " $text]} {
        lappend problems "it has no $command"
    }
}
if {[llength $problems]} {
    csip_fail "$sdc_out: [join $problems {, }]"
}
set lines [llength [split [string trim $text] \n]]
puts "Wrote $sdc_out ($lines lines) from $sdc_in"
