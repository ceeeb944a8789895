# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh, SRAM pins from M5
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
csip_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $csip(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 to V8, so
# the cuts are set to the via rules' own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply rails meet the core M5 straps that cross them
define_pdn_grid -name sram -macro -cells $csip(macro_master) -orient $csip(macro_orients) \
    -halo [lrepeat 4 $csip(macro_halo)] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
