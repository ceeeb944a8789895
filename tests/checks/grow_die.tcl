# Copy of a placed database with its die grown to the north, where no
# port stands, so that only the outline changes
#
# openroad -exit -no_init tests/checks/grow_die.tcl, with GROW_DB_IN,
# GROW_DB_OUT and GROW_NORTH (um) in the environment

read_db $env(GROW_DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set north [expr {round($env(GROW_NORTH) * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $north}]]
set die [$block getDieArea]
puts "grow_die: die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
write_db $env(GROW_DB_OUT)
