# csip synthesis, run by ORFS in place of its own synth.tcl
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
set top $::env(DESIGN_NAME)
hierarchy -check -top $top

# Each unit under the top stays a module until its cells are counted. The
# slang reader names a module after its instance, as NAME$csip.INSTANCE.
set units {}
foreach cell [tee -q -s result.string select -list $top/c:*] {
    set instance [string range $cell [expr {[string length $top] + 1}] end]
    if {[string index $instance 0] eq "\$"} {
        continue
    }
    foreach module [tee -q -s result.string select -list-mod "=*\$$top.$instance"] {
        lappend units $module
        setattr -mod -set keep_hierarchy 1 "=$module"
    }
}
puts "Units kept for the count: [llength $units]"

# Coarse and fine synthesis, flat inside each unit
synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $top -run fine: {*}[env_var_or_empty SYNTH_ARGS]

# Assertions and prints never reach the netlist
chformal -remove
delete t:\$print

# Flops keep their register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Latches, flops, then logic
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
    techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Cells by unit, then one flat netlist
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
