# LAMBARENE-ECP build

DESIGN_NAME := lambarene_ecp
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
BUILD_DIR ?= build
NUM_CORES ?= 4
PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_VIEWS := fakeram7_256x256 fakeram7_64x256

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_OUT := $(BUILD_DIR)/flow

.PHONY: all synth outline check-constraints floorplan stitch place cts route final equivalence equivalence-placed early \
        check-floorplan check-floorplan-bad picture clean
all: place

$(SYNTH_DIR) $(FLOW_OUT):
	mkdir -p $@

include tools/tools.mk

# Synthesis
synth: $(SYNTH_NETLIST)

equivalence: $(SYNTH_DIR)/equivalence.ok

equivalence-placed: $(FLOW_OUT)/equivalence.ok

# Outline from the synthesized netlist, unless a frozen copy is committed
OUTLINE_FILE := $(if $(wildcard flow/outline.mk),flow/outline.mk,$(FLOW_OUT)/outline.mk)
OUTLINE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_OUT)/outline.mk: $(SYNTH_NETLIST) flow/outline.py | $(FLOW_OUT)
	python3 flow/outline.py $(SYNTH_NETLIST) $(OUTLINE_LEFS) -o $@

outline: $(OUTLINE_FILE)

# Constraints of every mode on the synthesized netlist
CHECK_LIBS := $(SYNTH_LIBS)
CHECK_SDCS := constraints/func.sdc constraints/shift.sdc flow/$(DESIGN_NAME).sdc

$(FLOW_OUT)/constraints.ok: $(SYNTH_NETLIST) $(CHECK_SDCS) flow/check_sdc.tcl flow/check_constraints.tcl tools/check_run.tcl | $(FLOW_OUT)
	for sdc in $(CHECK_SDCS); do \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(OUTLINE_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) DESIGN_NAME=$(DESIGN_NAME) CHECK_SDC=$$sdc CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints CONSTRAINT_CHECK_TCL=flow/check_constraints.tcl \
	  $(call PNR_CHECK,flow/check_sdc.tcl) > $(FLOW_OUT)/constraints.log 2>&1 || { tail -5 $(FLOW_OUT)/constraints.log; exit 1; }; \
	  grep "^constraints:" $(FLOW_OUT)/constraints.log; \
	done
	touch $@

check-constraints: $(FLOW_OUT)/constraints.ok

# Flow stages
ORFS_DIR := $(abspath $(FLOW_OUT))/orfs
RESULTS_DIR := $(ORFS_DIR)/results/asap7/$(DESIGN_NAME)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                 *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
FLOW_SCRIPTS := flow/config.mk flow/$(DESIGN_NAME).sdc constraints/func.sdc flow/pins.tcl flow/floorplan.tcl \
                flow/scan_swap.tcl flow/check_constraints.tcl flow/macro_place.tcl flow/pdn.tcl flow/check_supply.tcl
FLOW = cd $(ORFS_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_DIR) \
       OUTLINE_FILE=$(abspath $(OUTLINE_FILE)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_ARGS) \
       -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_RUN) flow/write_def.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(FLOW_OUT)/floorplan.odb: $(SYNTH_NETLIST) $(OUTLINE_FILE) $(FLOW_OUT)/constraints.ok $(FLOW_SCRIPTS)
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp flow/$(DESIGN_NAME).sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	cp $(RESULTS_DIR)/2_floorplan.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/floorplan.def)

floorplan: $(FLOW_OUT)/floorplan.odb

$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/floorplan.odb $(FLOW_SCRIPTS)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS_DIR)/3_3_place_gp.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/global_place.def)

# Scan chains by location on the global placement
$(FLOW_OUT)/stitched.odb: $(FLOW_OUT)/global_place.odb flow/scan_stitch.tcl
	ODB_FILE=$< STITCHED_ODB=$@ STITCHED_DEF=$(FLOW_OUT)/stitched.def CHAIN_FILE=$(FLOW_OUT)/scan_chains.txt \
	  $(PNR_RUN) flow/scan_stitch.tcl > $(FLOW_OUT)/stitch.log 2>&1 || { tail -5 $(FLOW_OUT)/stitch.log; exit 1; }
	grep "^scan stitch:" $(FLOW_OUT)/stitch.log

stitch: $(FLOW_OUT)/stitched.odb

# The resize step reads the global placement under the flow's own name, so the stitched
# database takes its place there.
$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/stitched.odb
	cp $< $(RESULTS_DIR)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS_DIR)/3_4_place_resized.odb $(FLOW_OUT)/resized.odb
	$(call WRITE_DEF,$(FLOW_OUT)/resized.odb,$(FLOW_OUT)/resized.def)
	cp $(RESULTS_DIR)/3_place.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/placed.def)

place: $(FLOW_OUT)/placed.odb

# Checks on the placed design
early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_OUT)/placed.def

FLOORPLAN_CHECK = openroad -python -no_init -no_splash flow/check_floorplan.py --platform $(PLATFORM_DIR) --outline $(OUTLINE_FILE) \
                  --config flow/config.mk --macros $(MACRO_VIEWS)

check-floorplan: $(FLOW_OUT)/placed.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_OUT)/floorplan.def $(FLOW_OUT)/placed.def

# The check must refuse a layout with one halo pin off its neighbour's offset
check-floorplan-bad: $(FLOW_OUT)/placed.odb
	sed -f tests/cases/floorplan_pin_moved.sed $(FLOW_OUT)/placed.def > $(FLOW_OUT)/placed_pin_moved.def
	! cmp -s $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed_pin_moved.def
	if $(FLOORPLAN_CHECK) --floorplan $(FLOW_OUT)/floorplan.def $(FLOW_OUT)/placed_pin_moved.def \
	     > $(FLOW_OUT)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the moved pin passed"; exit 1; fi
	grep "FAIL pin offsets" $(FLOW_OUT)/check_floorplan_bad.log

# Picture of the placed layout
picture: $(FLOW_OUT)/placed.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS="$(MACRO_VIEWS)" \
	DEF_FILE=$(FLOW_OUT)/placed.def IMAGE_FILE=$(FLOW_OUT)/placed.png \
	timeout 300 openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -5 $(FLOW_OUT)/picture.log; exit 1; }
	@echo "picture: $(FLOW_OUT)/placed.png"

# Four-state reset simulation, from X and from random two-state starts
CHECKS_OUT := $(BUILD_DIR)/checks
RESET_XCHECK = python3 checks/reset_xcheck.py --design $(DESIGN_JSON) --out $(1) $(2) \
               --run x-start "$(call SIM_RUN,$(1)/files.f,reset_xcheck_tb)" \
               $(foreach seed,1 2 3,--run random-$(seed) "$(call SIM_RUN,$(1)/files.f,reset_xcheck_tb) $(call SIM_RANDOM_START,$(seed),$(DESIGN_NAME))")

reset-xcheck:
	$(call RESET_XCHECK,$(CHECKS_OUT)/reset_xcheck)

# The check must refuse a copy of the RTL whose cnt_tvalid register has lost its reset
reset-xcheck-bad:
	mkdir -p $(CHECKS_OUT)/reset_xcheck_bad
	if $(call RESET_XCHECK,$(CHECKS_OUT)/reset_xcheck_bad,--patch tests/cases/reset_xcheck_bad/count_stream.patch) \
	     > $(CHECKS_OUT)/reset_xcheck_bad.log 2>&1; then \
	  echo "reset-xcheck-bad: the patched RTL passed"; exit 1; fi
	grep "FAIL cnt_tvalid not low" $(CHECKS_OUT)/reset_xcheck_bad.log | head -n 3
	@echo "reset-xcheck-bad: refused as expected"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_OUT) $(EQUIVALENCE_FILES)
