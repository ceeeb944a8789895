# Fill, final database, GDS, netlist, parasitics and picture; with
# CSIP_VIEW_CORNER set, one corner's hand-off views instead
source [file join [file dirname [info script]] back_common.tcl]

set db_in [csip_env CSIP_DB_IN]
if {![file readable $db_in]} {
    csip_fail "cannot read $db_in"
}
set out [csip_env CSIP_OUT]
set reports [csip_env CSIP_REPORTS]
file mkdir $reports
set ::clock_tree_built 1

# Hand-off views of one corner
# Each corner has a session of its own, because with several loaded the
# fast model takes the slow clock-to-output. The SDC has no driving cell,
# which write_timing_model would add to every arc.
set view_corner [csip_env CSIP_VIEW_CORNER none]
if {$view_corner ne "none"} {
    set views [csip_env CSIP_VIEWS]
    file mkdir $views
    read_db $db_in
    back_read_libs [list $view_corner]
    csip_read_sdc [csip_env CSIP_VIEW_SDC]
    set_propagated_clock [all_clocks]
    read_spef -corner $view_corner [csip_env CSIP_SPEF]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $view_corner -library_name csip_$view_corner $views/csip_$view_corner.lib
    if {$view_corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $views/csip.lef
    }
    puts "Wrote the $view_corner views in $views"
    exit 0
}

read_db $db_in
back_read_libs {ss ff}
set block [ord::get_db_block]
csip_read_sdc [csip_env CSIP_SDC]
set_propagated_clock [all_clocks]
source $csip_platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Fill every row
# Filler only: decap cells placed after routing can break spacing to the
# M1 wires already there. Each flavor's implant needs its own filler.
remove_fillers
filler_placement [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
tee -variable placement_log {check_placement -verbose}
if {![regexp {^\s*$} $placement_log]} {
    csip_fail "check_placement:\n$placement_log"
}
csip_connect_supplies
csip_check_supplies
csip_check_macros

# Database, DEF and netlist come before extraction, which drops the
# router's patches.
csip_write $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# GDS through KLayout with the platform's layer map, cells as instances.
# The .lyt finds its LEFs relative to the DEF's folder.
set lyt $out/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $csip_platform/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files $csip_platform/lef/asap7_tech_1x_201209.lef {*}[lsort [glob $csip_kit/lef/*.lef]] \
        $csip_platform/lef/$::csip(macro_master).lef \
    --reference-dir $out
set cell_gds [lsort [glob $csip_platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]]
set ::env(GDS_ALLOW_EMPTY) "$::csip(macro_master).*"
if {[catch {exec klayout -zz -rd design_name=csip -rd in_def=$out/6_final.def \
        -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$out/6_final.gds \
        -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $reports/gds.log} message]} {
    csip_fail "GDS stream: $message (see $reports/gds.log)"
}
set channel [open $reports/gds.log]
set gds_log [read $channel]
close $channel
if {[regexp -line {^\[ERROR.*$} $gds_log problem]} {
    csip_fail "GDS stream: $problem"
}
puts "Wrote $out/6_final.gds"

# Parasitics, one set for both corners, since the kit has one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $csip_platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/6_final.spef
}

# Timing on the extracted layout
set lines {}
foreach corner {ss ff} {
    lappend lines [format "final: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $corner {*}[back_slacks $corner]]
}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical && ![[$inst getMaster] isBlock]} {
        incr placed
    }
}
lappend lines "final: $placed placed cells besides fill, taps and macros"
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set channel [open $reports/final.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Layout picture, routing shown, supply mesh hidden
set picture [file normalize $out/layout_final.png]
file delete $picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option [list Nets/Power false] -display_option [list Nets/Ground false] $picture
if {![file exists $picture] || [file size $picture] == 0} {
    csip_fail "no picture written"
}
puts "Wrote $picture"
