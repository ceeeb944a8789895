# ORFS settings for csip synthesis; the later stages are the project's own Tcl.
CSIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CSIP_KIT ?= $(CSIP_ROOT)/build/kit
CSIP_LANES ?=

export DESIGN_NAME = csip
export DESIGN_NICKNAME = csip
export PLATFORM = asap7

# Sources
CSIP_RTL ?= $(sort $(wildcard $(CSIP_ROOT)/rtl/*.v))
export VERILOG_FILES = $(CSIP_RTL)
# LANES comes from the RTL unless the make command names it
export VERILOG_TOP_PARAMS = $(if $(CSIP_LANES),LANES $(CSIP_LANES))
export SDC_FILE = $(CSIP_ROOT)/constraints/csip_func.sdc

# The RTL holds immediate assertions (assert ... else $error), which the
# stock Verilog reader cannot parse. The slang reader drops them with
# --ignore-assertions, and the synthesis script removes any that remain.
export SYNTH_HDL_FRONTEND = slang

# Approved cells only: the filtered LVT views at the slow corner. The
# platform adds no other flavor because LVT is the only one named.
export ASAP7_USE_VT = LVT
export CORNER = WC
export WC_NLDM_LIB_FILES = $(sort $(wildcard $(CSIP_KIT)/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib))
export TC_NLDM_LIB_FILES = $(sort $(wildcard $(CSIP_KIT)/lib/asap7sc7p5t_*_LVT_TT_nldm_*.lib))
export BC_NLDM_LIB_FILES = $(sort $(wildcard $(CSIP_KIT)/lib/asap7sc7p5t_*_LVT_FF_nldm_*.lib))
export SC_LEF = $(wildcard $(CSIP_KIT)/lef/asap7sc7p5t_28_L_1x_*.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
export SYNTH_SCRIPT = $(CSIP_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
# ORFS's area script maps for delay as well: on the LANES = 2 netlist it left
# +369 ps of unplaced setup slack where the speed script left -101 ps, for
# 3.5% more cells.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1162.57
