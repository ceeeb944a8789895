# Approved cell compliance of every netlist of a run, in one report
#
# tclsh flow/handoff_cells.tcl KIT_DIR REPORT WORK_DIR STAGE=PATH...
# A .v is checked in tclsh, a .odb in openroad ($CSIP_OPENROAD, default
# "openroad -exit -no_init -no_splash -threads 4").

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh handoff_cells.tcl KIT_DIR REPORT WORK_DIR STAGE=PATH..."
    exit 2
}
lassign $argv kit_dir report work
set stages [lrange $argv 3 end]
set checker [file join [file dirname [file normalize [info script]]] cells check_cells.tcl]
set openroad {openroad -exit -no_init -no_splash -threads 4}
if {[info exists env(CSIP_OPENROAD)] && $env(CSIP_OPENROAD) ne ""} {
    set openroad $env(CSIP_OPENROAD)
}
file mkdir $work [file dirname $report]

proc list_names {path} {
    if {![file readable $path]} {
        return {}
    }
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

set approved_list [list_names $kit_dir/approved_cells.txt]
set physical_list [list_names $kit_dir/physical_cells.txt]
set rows {}
set failures {}
if {![llength $approved_list] || ![llength $physical_list]} {
    lappend failures "the approved or physical-only list in $kit_dir is missing or empty"
}

foreach entry $stages {
    if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
        puts stderr "handoff_cells: '$entry' is not STAGE=PATH"
        exit 2
    }
    set log $work/cells_$stage.txt
    file delete $log
    if {![file readable $path]} {
        lappend rows [list $stage $path - - - - - MISSING]
        lappend failures "$stage: $path is missing"
        continue
    }

    if {[string match *.odb $path]} {
        set status [catch {exec env CHECK_DESIGN=$path CHECK_KIT=$kit_dir CHECK_REPORT=$log \
            {*}$openroad $checker 2>@1} output]
    } else {
        set status [catch {exec tclsh $checker $path $kit_dir $log 2>@1} output]
    }

    # The checker's own report, read back line by line
    set figures {}
    foreach {key pattern} {
        total {^instances: ([0-9]+)$}
        approved {^  approved cells: ([0-9]+)$}
        physical {^  physical-only cells: ([0-9]+)$}
        macros {^  macros \([^)]*\): ([0-9]+)$}
        unapproved {^  not approved: ([0-9]+)$}
        verdict {^(PASS|FAIL)$}
    } {
        if {[regexp -line $pattern $output -> value]} {
            dict set figures $key $value
        }
    }
    if {[dict size $figures] != 6} {
        lappend rows [list $stage $path - - - - - "NO REPORT"]
        set last [lrange [split [string trim $output] \n] end-4 end]
        lappend failures "$stage: the check gave no full report (exit [expr {$status ? "non-zero" : 0}]): [join $last { / }]"
        continue
    }
    dict with figures {
        set sum [expr {$approved + $physical + $macros + $unapproved}]
        set verdict_here $verdict
        if {$sum != $total} {
            set verdict_here FAIL
            lappend failures "$stage: $approved + $physical + $macros + $unapproved instances is not the total $total"
        } elseif {$unapproved} {
            lappend failures "$stage: $unapproved instances outside the approved list"
        } elseif {$verdict ne "PASS" || $status} {
            set verdict_here FAIL
            lappend failures "$stage: the check says $verdict (exit status [expr {$status ? "non-zero" : 0}])"
        }
        lappend rows [list $stage $path $total $approved $physical $macros $unapproved $verdict_here]
    }
    foreach line [split $output \n] {
        if {[regexp {^    (\S+): } $line]} {
            lappend failures "$stage:[string range $line 3 end]"
        }
    }
}

# Report
set lines {}
lappend lines "Approved cell compliance of every netlist from synthesis to the final database"
lappend lines "approved list: $kit_dir/approved_cells.txt ([llength $approved_list] cells), written by flow/cells/approved_cells.tcl"
lappend lines "excepted as physical-only ([llength $physical_list] cells): [join $physical_list {, }]"
lappend lines ""
set format "%-10s %9s %9s %9s %7s %9s  %-7s %s"
lappend lines [format $format stage instances approved physical macros unapproved result netlist]
foreach row $rows {
    lassign $row stage path total approved_count physical_count macros unapproved verdict
    lappend lines [format $format $stage $total $approved_count $physical_count $macros $unapproved $verdict $path]
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL" : "PASS"}]
set text [join $lines \n]
set channel [open $report w]
puts $channel $text
close $channel
puts $text
exit [expr {[llength $failures] ? 1 : 0}]
