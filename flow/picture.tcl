# Layout picture of the placed block, without the supply mesh. It stays in
# the build folder: a stage that wrote a committed file would leave every
# clean checkout modified after a run.
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
set path [file normalize [csip_env CSIP_DB_OUT]]
file delete $path
file mkdir [file dirname $path]

# Cells show only when drawn at 0.1 um a pixel, so the picture is drawn
# large and then scaled down to about 900 pixels across.
set full [file rootname $path]_full.png
save_image -resolution 0.1 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $full
if {![file exists $full]} {
    csip_fail "no picture written"
}
exec convert $full -resize 900x -colors 128 $path
file delete $full

puts "Wrote $path"
