# Detailed routing of an ECO round, in a session of its own
#
# Every signal net is routed again from its global-route guides, so the
# router starts as it does in the routing stage. Started on the routed
# wires instead, it met markers that a fresh check of the database does not
# find, swept the whole block in every iteration without clearing them, and
# stopped on untouched pins without access (DRT-1231; run record of f5).
source [file join [file dirname [info script]] back_common.tcl]

set reports [csip_env CSIP_REPORTS]
set round [csip_env CSIP_ECO_ROUND]
file mkdir $reports
back_open [csip_env CSIP_DB_IN]
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
set line "eco: $cleared signal nets routed again from their guides"
set channel [open $reports/eco_$round.txt a]
puts $channel $line
close $channel
puts $line
set route_log $reports/eco_${round}_route.log
set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1]
} message]
if {$failed} {
    csip_fail "detailed_route in the ECO: $message"
}
if {![design_is_routed]} {
    csip_fail "nets are left unrouted after the ECO"
}
if {[check_antennas]} {
    csip_fail "antenna violations after the ECO"
}
estimate_parasitics -global_routing
set lines [back_timing "eco estimate"]
set channel [open $reports/eco_$round.txt a]
puts $channel [join $lines \n]
close $channel
csip_write [csip_env CSIP_DB_OUT]
