# Scan flops: every DFFHQN becomes the SDFH of its drive and flavor
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
set db [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on this kit, so the swap is done on the database.
# SDFH has the flop's CLK, D and QN plus SE and SI. SE goes to scan_en now.
# Until the chains are stitched after placement, SI takes the flop's own
# QN, which keeps the function and leaves no pin untimed.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    csip_fail "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $old -> drive flavor]} {
        continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        csip_fail "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_$name"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr swapped
}

set left 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        incr left
    } elseif {[string match SDFH* $master]} {
        incr scan
    }
}
if {$left} {
    csip_fail "$left flops or latches are still without scan"
}
puts "Scan: $swapped flops swapped, $scan SDFH in all"

csip_connect_supplies
csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
