# Global placement, routability driven
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
csip_timing_setup

# Timing-driven placement spent over 20 minutes in its own repair at
# 150,000 cells, so the design is repaired once, after the chains are in.
global_placement -density $csip(place_density) -routability_driven
csip_connect_supplies
csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
