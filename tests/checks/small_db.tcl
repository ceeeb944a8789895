# Unplaced database of a small netlist, for the clock checks
#
# openroad -exit -no_init tests/checks/small_db.tcl, with SMALL_NETLIST,
# SMALL_DB and SMALL_SPEF in the environment
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]

csip_read_lefs
csip_read_libs
read_verilog [csip_env SMALL_NETLIST]
link_design csip
csip_write [csip_env SMALL_DB]

# Parasitics of the clock port alone, so that only pin loads count
set spef [open [csip_env SMALL_SPEF] w]
puts $spef {*SPEF "IEEE 1481-1998"
*DESIGN "csip"
*DATE "0"
*VENDOR "csip"
*PROGRAM "small_db.tcl"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET clk 0
*CONN
*P clk I
*END
}
close $spef
