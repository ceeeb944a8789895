# One corner of the final layout with its parasitics, for the checks
source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

proc check_fail {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

proc check_session {} {
    global csip_kit csip_platform
    set db [csip_env CHECK_DB]
    set spef [csip_env CHECK_SPEF]
    foreach path [list $db $spef] {
        if {![file readable $path]} {
            check_fail "cannot read $path"
        }
    }
    set corner [csip_env CHECK_CORNER]
    read_db $db
    define_corners $corner
    set tag [string toupper $corner]
    set libs [lsort [glob -nocomplain $csip_kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]]
    if {![llength $libs]} {
        check_fail "no $tag Liberty under $csip_kit/lib"
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $csip_platform/lib/NLDM/$::csip(macro_master).lib
    set ::clock_tree_built 1
    csip_read_sdc [csip_env CHECK_SDC]
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $spef
    sta::worst_slack_cmd max
    return $corner
}

# Clock arrival at a pin, midway between early and late, in ps
proc check_arrival {pin corner} {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}
