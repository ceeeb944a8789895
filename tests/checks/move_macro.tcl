# Copy of a placed database with the north macro of the west column moved
# down, off the core top and into the gap below it
#
# openroad -exit -no_init tests/checks/move_macro.tcl, with MOVE_DB_IN,
# MOVE_DB_OUT and MOVE_DOWN (um) in the environment

read_db $env(MOVE_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chosen ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$chosen eq "" || [$box xMin] < $west || ([$box xMin] == $west && [$box yMax] > $north)} {
        set chosen $inst
        set west [$box xMin]
        set north [$box yMax]
    }
}
if {$chosen eq ""} {
    puts "move_macro: no macro in $env(MOVE_DB_IN)"
    exit 1
}

# A FIRM instance cannot be moved, so it is released and fixed again.
set location [$chosen getLocation]
set down [expr {round($env(MOVE_DOWN) * $dbu)}]
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setLocation [lindex $location 0] [expr {[lindex $location 1] - $down}]
$chosen setPlacementStatus $status
puts "move_macro: [$chosen getName] moved down by $env(MOVE_DOWN) um to [$chosen getLocation]"
write_db $env(MOVE_DB_OUT)
