# The router's own check of a routed database, run in a session of its own
# after the router's. Nets named by a marker are routed again and the
# database is written back; a marker that is left stops the stage.
source [file join [file dirname [info script]] back_common.tcl]

set db [csip_env CSIP_DB_OUT]
set name [csip_env CSIP_CHECK_NAME]
if {![file readable $db]} {
    csip_fail "cannot read $db"
}
back_read_db $db
back_parasitics
back_layer_adjustments
set reports [csip_env CSIP_REPORTS]
file mkdir $reports

lassign [back_route_clean $reports $name] reroutes edges
set line "$name: router check clean after $reroutes reroutes, $edges markers on tile edges not counted"
if {$reroutes} {
    if {![design_is_routed]} {
        csip_fail "nets are left unrouted after the router check"
    }
    if {[check_antennas]} {
        csip_fail "antenna violations after the router check"
    }
    csip_write $db
}
set lines [list $line]

# Extraction for the next ECO round, with the timing it gives
set spef [csip_env CSIP_SPEF_OUT none]
if {$spef ne "none"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $csip_platform/rcx_patterns.rules
    write_spef $spef
    set ::clock_tree_built 1
    csip_read_sdc [csip_env CSIP_SDC]
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    lappend lines {*}[back_timing "$name extracted"]
}

set channel [open $reports/${name}_check.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
