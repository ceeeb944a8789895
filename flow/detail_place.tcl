# Electrical repair, detailed placement and the placed timing at SS
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
csip_timing_setup
csip_check_timing

# The placer's own repair strings buffers along the widest nets (scan_en
# reaches every flop). They are taken out and rebuilt as fanout trees.
remove_buffers
set_max_fanout $csip(max_fanout) [current_design]
estimate_parasitics -placement

# Every port gets its own buffer, so that no port meets logic directly.
buffer_ports -inputs -outputs
repair_design

# Setup repair before the tree, so that placed timing is judged on sized
# cells. The tree stage repairs again with clocks propagated.
repair_timing -setup -setup_margin 10 -repair_tns 100
csip_connect_supplies

csip_legalize
csip_stage_checks
csip_check_grid

# Placed timing
estimate_parasitics -placement
set reports [csip_env CSIP_REPORTS]
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set summary [format "placed: instances %d, utilization %.1f%%, setup WNS %.1f ps, TNS %.1f ps (SS, func, placement parasitics)" \
    [llength [$block getInsts]] $utilization [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
puts $summary
set channel [open $reports/placed.txt w]
puts $channel $summary
close $channel

csip_write [csip_env CSIP_DB_OUT]
