# Approved cell compliance of a netlist or a database
#
# tclsh flow/cells/check_cells.tcl DESIGN.v [KIT_DIR] [REPORT]
# openroad -exit -no_init flow/cells/check_cells.tcl, with CHECK_DESIGN,
# CHECK_KIT and CHECK_REPORT in the environment (needed for a .odb)

if {[info exists argv] && [llength $argv]} {
    set design [lindex $argv 0]
    set kit_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/kit"}]
    set report [expr {[llength $argv] > 2 ? [lindex $argv 2] : ""}]
} else {
    set design [expr {[info exists env(CHECK_DESIGN)] ? $env(CHECK_DESIGN) : ""}]
    set kit_dir [expr {[info exists env(CHECK_KIT)] ? $env(CHECK_KIT) : "build/kit"}]
    set report [expr {[info exists env(CHECK_REPORT)] ? $env(CHECK_REPORT) : ""}]
}
set macros {fakeram_256x64}
if {[info exists env(CHECK_MACROS)]} {
    set macros $env(CHECK_MACROS)
}

proc fail {message} {
    puts stderr "check_cells: FAIL: $message"
    exit 1
}

proc read_list {path} {
    if {![file readable $path]} {
        fail "cannot read $path (run the kit step first)"
    }
    set channel [open $path r]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            dict set names $line 1
        }
    }
    close $channel
    return $names
}

if {$design eq "" || ![file readable $design]} {
    fail "no readable design given ($design)"
}
set approved [read_list $kit_dir/approved_cells.txt]
set physical [read_list $kit_dir/physical_cells.txt]
if {![dict size $approved]} {
    fail "the approved list is empty"
}

# Instance masters
set masters {}
if {[string match *.odb $design]} {
    if {[info commands ord::get_db] eq ""} {
        fail "a database needs openroad"
    }
    read_db $design
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict lappend masters [[$inst getMaster] getName] [$inst getName]
    }
} else {
    set channel [open $design r]
    set text [read $channel]
    close $channel
    set modules {}
    foreach {whole name} [regexp -all -line -inline {^\s*module\s+(\S+?)\s*[(;#]} $text] {
        dict set modules $name 1
    }
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}
    foreach {whole cell inst} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {$cell in $keywords || [dict exists $modules $cell]} {
            continue
        }
        dict lappend masters $cell $inst
    }
}

set total 0
set counts [dict create logic 0 physical 0 macro 0]
set violations {}
dict for {cell insts} $masters {
    set count [llength $insts]
    incr total $count
    if {[dict exists $approved $cell]} {
        dict incr counts logic $count
    } elseif {[dict exists $physical $cell]} {
        dict incr counts physical $count
    } elseif {$cell in $macros} {
        dict incr counts macro $count
    } else {
        dict set violations $cell $insts
    }
}
if {!$total} {
    fail "$design holds no instance"
}

set lines {}
lappend lines "Approved cell check of $design"
lappend lines "list: $kit_dir/approved_cells.txt ([dict size $approved] cells)"
lappend lines "instances: $total"
lappend lines "  approved cells: [dict get $counts logic]"
lappend lines "  physical-only cells: [dict get $counts physical]"
lappend lines "  macros ([join $macros { }]): [dict get $counts macro]"
set bad 0
dict for {cell insts} $violations {
    incr bad [llength $insts]
}
lappend lines "  not approved: $bad"
foreach cell [lsort [dict keys $violations]] {
    set insts [dict get $violations $cell]
    lappend lines "    $cell: [llength $insts] ([join [lrange $insts 0 2] {, }][expr {[llength $insts] > 3 ? ", ..." : ""}])"
}
lappend lines [expr {$bad ? "FAIL" : "PASS"}]
set text [join $lines \n]
puts $text
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel $text
    close $channel
}
exit [expr {$bad ? 1 : 0}]
