# Well taps and row-end caps
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]

# The rows beside the macros are short, so every row gets an end cap and
# taps at most 25 um apart, inside the kit's 30 um rule.
tapcell -distance $csip(tap_distance) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $csip(macro_halo) \
    -halo_width_y $csip(macro_halo)
csip_connect_supplies
csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
