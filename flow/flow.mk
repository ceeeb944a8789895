# csip implementation flow: approved kit views, synthesis, floorplan to detailed placement
#
# Each stage runs through flow/stage.sh, which hashes the stage's inputs and
# command and reruns it only when that hash differs from its last good run.

FLOW_THREADS := $(if $(THREADS),$(THREADS),8)
LANES ?=
CSIP_BUILD ?= build/csip
CSIP_KIT_DIR ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAGE := flow/stage.sh
OPENROAD_RUN := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
STAMPS := $(CSIP_BUILD)/stamps
LOGS := $(CSIP_BUILD)/logs
REPORTS := $(CSIP_BUILD)/reports
FLOW_COMMON := flow/common.tcl flow/settings.tcl

# Kit
KIT_STAMP := $(CSIP_KIT_DIR)/kit.stamp
KIT_SOURCES := $(sort $(foreach family,AO OA SIMPLE INVBUF SEQ,$(foreach flavor,R L SL,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavor)VT_*_nldm_*.lib*)))) \
    $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))

# Synthesis. The platform overwrites DONT_USE_CELLS, so the list goes on
# ORFS's command line. DFFHQx4 has no scan twin; the other flops have
# asynchronous pins or the wrong edge.
CSIP_RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
ORFS_WORK := $(abspath $(CSIP_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/csip/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/csip/base
CSIP_NETLIST := $(CSIP_BUILD)/synth.v
CSIP_SDC := constraints/csip_func.sdc

# One OpenROAD stage: $(call openroad_stage,NAME,SCRIPT,INPUT DB,OUTPUT DB,EXTRA INPUTS,EXTRA ENV)
define openroad_stage
	@$(STAGE) $(STAMPS)/$(1).stamp $(LOGS)/$(1).log flow/$(2) $(FLOW_COMMON) $(KIT_STAMP) $(CSIP_SDC) $(3) $(5) -- $(4) -- \
	    env CSIP_KIT=$(CSIP_KIT_DIR) CSIP_THREADS=$(FLOW_THREADS) CSIP_SDC=$(CSIP_SDC) CSIP_SCAN_FREE=1 CSIP_DB_IN=$(3) CSIP_DB_OUT=$(4) $(6) \
	    $(OPENROAD_RUN) flow/$(2)
endef

.PHONY: kit synth floorplan global-place place check-floorplan check-cells flow-ci flow-synth-run

kit:
	@$(STAGE) $(KIT_STAMP) $(LOGS)/kit.log flow/cells/approved_cells.tcl $(KIT_SOURCES) \
	    -- $(CSIP_KIT_DIR)/approved_cells.txt $(CSIP_KIT_DIR)/physical_cells.txt \
	    -- env PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/cells/approved_cells.tcl $(CSIP_KIT_DIR)

synth: kit
	@$(STAGE) $(STAMPS)/synth.stamp $(LOGS)/synth.log $(CSIP_RTL_FILES) flow/config.mk flow/synth.tcl \
	    $(KIT_STAMP) flow/cells/check_cells.tcl -- $(CSIP_NETLIST) \
	    -- $(MAKE) --no-print-directory flow-synth-run LANES=$(LANES) 'SYNTH_DONT_USE=$(SYNTH_DONT_USE)'

flow-synth-run:
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	    CSIP_KIT=$(abspath $(CSIP_KIT_DIR)) CSIP_LANES=$(LANES) NUM_CORES=$(FLOW_THREADS) \
	    'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/synth_units.txt $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_check.txt $(REPORTS)/
	tclsh flow/cells/check_cells.tcl $(ORFS_RESULTS)/1_2_yosys.v $(CSIP_KIT_DIR) $(REPORTS)/cells_synth.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(CSIP_NETLIST)

floorplan: synth
	$(call openroad_stage,floorplan,floorplan.tcl,,$(CSIP_BUILD)/floorplan.odb,$(CSIP_NETLIST),CSIP_NETLIST=$(CSIP_NETLIST))
	$(call openroad_stage,pdn,pdn.tcl,$(CSIP_BUILD)/floorplan.odb,$(CSIP_BUILD)/pdn.odb)
	$(call openroad_stage,taps,taps.tcl,$(CSIP_BUILD)/pdn.odb,$(CSIP_BUILD)/taps.odb)
	$(call openroad_stage,scan_swap,scan_swap.tcl,$(CSIP_BUILD)/taps.odb,$(CSIP_BUILD)/scan.odb)
	$(call openroad_stage,pins,pins.tcl,$(CSIP_BUILD)/scan.odb,$(CSIP_BUILD)/pins.odb)

global-place: floorplan
	$(call openroad_stage,global_place,global_place.tcl,$(CSIP_BUILD)/pins.odb,$(CSIP_BUILD)/global_place.odb)
	$(call openroad_stage,stitch,stitch.tcl,$(CSIP_BUILD)/global_place.odb,$(CSIP_BUILD)/stitched.odb,flow/scan_trace.tcl,CSIP_CHAINS=$(REPORTS)/scan_chains.txt)

place: global-place
	$(call openroad_stage,detail_place,detail_place.tcl,$(CSIP_BUILD)/stitched.odb,$(CSIP_BUILD)/placed.odb,,CSIP_REPORTS=$(REPORTS))
	$(call openroad_stage,picture,picture.tcl,$(CSIP_BUILD)/placed.odb,$(CSIP_BUILD)/layout_placed.png,,QT_QPA_PLATFORM=offscreen)

# Checks, on the placed database unless CHECK_DB names another
CHECK_DB ?= $(CSIP_BUILD)/placed.odb

check-floorplan:
	@mkdir -p $(REPORTS)
	@status=0; env CSIP_KIT=$(CSIP_KIT_DIR) CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CSIP_NETLIST) \
	    $(OPENROAD_RUN) flow/check_floorplan.tcl >$(REPORTS)/check_floorplan.txt 2>&1 || status=$$?; \
	    grep -v '^\[INFO\|STA-1212\|^OpenROAD\|^Features\|license' $(REPORTS)/check_floorplan.txt; exit $$status

check-cells:
	@mkdir -p $(REPORTS)
	tclsh flow/cells/check_cells.tcl $(CSIP_NETLIST) $(CSIP_KIT_DIR) $(REPORTS)/cells_synth.txt
	@status=0; env CHECK_DESIGN=$(CHECK_DB) CHECK_KIT=$(CSIP_KIT_DIR) CHECK_REPORT=$(REPORTS)/cells_$(basename $(notdir $(CHECK_DB))).txt \
	    $(OPENROAD_RUN) flow/cells/check_cells.tcl >$(REPORTS)/cells_check.log 2>&1 || status=$$?; \
	    grep -v '^\[INFO\|^OpenROAD\|^Features\|license' $(REPORTS)/cells_check.log; exit $$status

# CI goes on to detailed placement, because keep-outs and legality can only
# be judged on legal cells.
flow-ci: place
	$(MAKE) --no-print-directory check-cells check-floorplan CHECK_DB=$(CSIP_BUILD)/placed.odb
