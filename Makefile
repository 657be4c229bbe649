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

# Functional constraints that synthesis and layout close to: the 1.2 GHz grade, whose layout is also
# signed off at the specification's 1.0 GHz with constraints/func.sdc
FLOW_FUNC_SDC ?= constraints/func_g12.sdc

# Synthesis maps to the 1.0 GHz constraints. Mapped to 833 ps, the scan netlist grew by 76 to 91 um2 and
# the starting utilization rose above 56.8% (run 028); the layout's repair closes the grade after the
# floorplan instead, with SLVT cells, which take the LVT footprints.
SYNTH_FUNC_SDC ?= constraints/func.sdc

# Functional constraints of the project checks and hand-off views: the specification's 1.0 GHz; the grade's
# checks (checks-g12) run with constraints/func_g12.sdc under build/g12
FUNC_SDC ?= constraints/func.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

.PHONY: all synth outline check-constraints floorplan spares spare-mix stitch place cts global-route route eco final power-sources equivalence equivalence-placed equivalence-final early \
        check-floorplan check-floorplan-bad check-floorplan-spares-bad scan-steps scan-steps-bad check-floorplan-final path-classes power-breakdown picture picture-congestion picture-final handoff signoff clean
all: place

$(SYNTH_DIR) $(FLOW_OUT):
	mkdir -p $@

include tools/tools.mk

# Synthesis
synth: $(SYNTH_NETLIST)

equivalence: $(SYNTH_DIR)/equivalence.ok

equivalence-placed: $(FLOW_OUT)/equivalence.ok

equivalence-final: $(FLOW_OUT)/equivalence_final.ok

# Outline from the synthesized netlist, unless a frozen copy is committed
OUTLINE_FILE := $(if $(wildcard flow/outline.mk),flow/outline.mk,$(FLOW_OUT)/outline.mk)
OUTLINE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_OUT)/outline.mk: $(SYNTH_NETLIST) flow/outline.py | $(FLOW_OUT)
	python3 flow/outline.py $(SYNTH_NETLIST) $(OUTLINE_LEFS) -o $@

outline: $(OUTLINE_FILE)

# Constraints of every mode on the synthesized netlist
CHECK_LIBS := $(SYNTH_LIBS)
CHECK_SDCS := constraints/func.sdc constraints/func_g12.sdc constraints/shift.sdc flow/$(DESIGN_NAME).sdc

$(FLOW_OUT)/constraints.ok: $(SYNTH_NETLIST) $(CHECK_SDCS) flow/check_sdc.tcl flow/check_constraints.tcl tools/check_run.tcl | $(FLOW_OUT)
	for sdc in $(CHECK_SDCS); do \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(OUTLINE_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) DESIGN_NAME=$(DESIGN_NAME) CHECK_SDC=$$sdc CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints FLOW_FUNC_SDC=$(PROJECT_DIR)/$(FLOW_FUNC_SDC) CONSTRAINT_CHECK_TCL=flow/check_constraints.tcl \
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
FLOW_SCRIPTS := flow/config.mk flow/$(DESIGN_NAME).sdc $(FLOW_FUNC_SDC) flow/pins.tcl flow/floorplan.tcl \
                flow/scan_swap.tcl flow/check_constraints.tcl flow/macro_place.tcl flow/pdn.tcl flow/check_supply.tcl
FLOW = cd $(ORFS_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_DIR) \
       OUTLINE_FILE=$(abspath $(OUTLINE_FILE)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(NUM_CORES) \
       SCAN_CHAIN_FILE=$(abspath $(FLOW_OUT))/scan_chains_cts.txt FLOW_FUNC_SDC=$(PROJECT_DIR)/$(FLOW_FUNC_SDC) \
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
$(FLOW_OUT)/ports_moved.odb: $(FLOW_OUT)/global_place.odb flow/port_registers.tcl
	ODB_FILE=$< MOVED_ODB=$@ $(PNR_RUN) flow/port_registers.tcl > $(FLOW_OUT)/port_registers.log 2>&1 || \
	  { tail -5 $(FLOW_OUT)/port_registers.log; exit 1; }
	grep "^port registers:" $(FLOW_OUT)/port_registers.log

# Spare cells after global placement, so that the stitcher puts their flops on the chains
SPARE_ENV = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/config.mk | sed -n 's/^export \(SPARE_[A-Z_]*\) = \(.*\)/\1="\2"/p')

$(FLOW_OUT)/spares.odb: $(FLOW_OUT)/ports_moved.odb flow/spares.tcl flow/config.mk
	ODB_FILE=$< SPARES_ODB=$@ $(SPARE_ENV) $(PNR_RUN) flow/spares.tcl > $(FLOW_OUT)/spares.log 2>&1 || \
	  { tail -5 $(FLOW_OUT)/spares.log; exit 1; }
	grep "^spares:" $(FLOW_OUT)/spares.log

spares: $(FLOW_OUT)/spares.odb

# Spare-cell families of the control and datapath logic
spare-mix: $(SYNTH_NETLIST)
	python3 flow/spare_mix.py $<

$(FLOW_OUT)/stitched.odb: $(FLOW_OUT)/spares.odb flow/scan_stitch.tcl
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

# Clock tree, with timing repaired on the built tree
CTS_SCRIPTS := flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_order.tcl flow/clock_arrivals.tcl flow/route_layers.tcl \
               tools/layout_procs.tcl
ROUTE_SCRIPTS := flow/route.mk flow/route_layers.tcl flow/stage_report.tcl

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/placed.odb $(CTS_SCRIPTS)
	$(FLOW) do-cts
	cp $(RESULTS_DIR)/4_cts.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/cts.def)
	grep -E "^clock tree" $(ORFS_DIR)/logs/asap7/$(DESIGN_NAME)/base/4_1_cts.log

cts: $(FLOW_OUT)/cts.odb

# Global route, then detailed route and filler cells
$(FLOW_OUT)/global_route.odb: $(FLOW_OUT)/cts.odb $(ROUTE_SCRIPTS)
	$(FLOW) do-5_1_grt
	cp $(RESULTS_DIR)/5_1_grt.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/global_route.def)
	grep -E "^global route|^worst slack" $(ORFS_DIR)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log

global-route: $(FLOW_OUT)/global_route.odb

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/global_route.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS_DIR)/5_route.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/routed.def)

route: $(FLOW_OUT)/routed.odb

# Timing ECO on the routed database: hold to its margin, then setup and limits, routed incrementally
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/routed.odb flow/eco.tcl flow/route.mk flow/clock_arrivals.tcl tools/layout_procs.tcl
	cp $< $(RESULTS_DIR)/5_route.odb
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(abspath $(FLOW_OUT))/eco.log 2>&1 || \
	  { tail -5 $(abspath $(FLOW_OUT))/eco.log; exit 1; }
	grep -E "^eco:" $(FLOW_OUT)/eco.log
	cp $(RESULTS_DIR)/5_4_eco.odb $@
	$(call WRITE_DEF,$@,$(FLOW_OUT)/eco.def)

eco: $(FLOW_OUT)/eco.odb

# Final database, DEF and GDS, the GDS merged from the final DEF with the cells kept as instances
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/eco.odb
	cp $< $(RESULTS_DIR)/5_route.odb
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS_DIR)/6_final.def $(FLOW_OUT)/final.def
	cp $(RESULTS_DIR)/6_final.gds $(FLOW_OUT)/final.gds
	cp $(RESULTS_DIR)/6_final.odb $@

final: $(FLOW_OUT)/final.odb

# Feed points of the static drop check, regenerated from the grid's M6 straps and committed
power-sources: $(FLOW_OUT)/floorplan.odb
	python3 flow/power_sources.py $(FLOW_OUT)/floorplan.def --strap-step 1 --stack-pitch 25 \
	  -o signoff/$(DESIGN_NAME).power.toml

# Checks on the placed design
early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_OUT)/placed.def

FLOORPLAN_CHECK = openroad -python -no_init -no_splash flow/check_floorplan.py --platform $(PLATFORM_DIR) --outline $(OUTLINE_FILE) \
                  --config flow/config.mk --macros $(MACRO_VIEWS) --pending signoff/pending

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

# Setup paths by unit at a stage at SS, under the grade's functional constraints by default:
# PATH_STAGE=place, cts or grt, and every endpoint at or under PATH_SLACK_LIMIT ps
PATH_STAGE ?= place
PATH_SLACK_LIMIT ?= 0
PATH_SDC ?= $(FLOW_FUNC_SDC)
path_stage_db = $(if $(filter place,$(1)),$(FLOW_OUT)/placed.odb,$(if $(filter cts,$(1)),$(FLOW_OUT)/cts.odb,$(FLOW_OUT)/global_route.odb))

path-classes: $(call path_stage_db,$(PATH_STAGE))
	mkdir -p $(CHECKS_OUT)
	LIB_FILES="$(call corner_libs,SS)" LAYOUT_FILE=$< SDC_FILE=$(PATH_SDC) PATH_STAGE=$(PATH_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	PATH_SLACK_LIMIT=$(PATH_SLACK_LIMIT) PATH_COUNT=100000 PATH_LIST=$(CHECKS_OUT)/paths_$(PATH_STAGE).txt \
	  $(PNR_RUN) flow/path_classes.tcl > $(CHECKS_OUT)/paths_$(PATH_STAGE).log 2>&1 || \
	  { tail -5 $(CHECKS_OUT)/paths_$(PATH_STAGE).log; exit 1; }
	grep "^path classes:" $(CHECKS_OUT)/paths_$(PATH_STAGE).log
	awk '{ key = $$2 " -> " $$3; count[key]++; if (!(key in worst) || $$1 < worst[key]) worst[key] = $$1 } \
	     END { for (key in count) printf "%9.1f ps %6d endpoints  %s\n", worst[key], count[key], key }' \
	  $(CHECKS_OUT)/paths_$(PATH_STAGE).txt | sort -n | head -n 30

# Power by unit, class and cell role, from each configuration's sign-off power check
POWER_RUNS ?= $(DESIGN_NAME) $(DESIGN_NAME)_g12
power-breakdown: $(FLOW_OUT)/final.def
	mkdir -p $(CHECKS_OUT)
	for run in $(POWER_RUNS); do \
	  python3 flow/power_breakdown.py --platform $(PLATFORM_DIR) $(BUILD_DIR)/signoff/$$run $< > $(CHECKS_OUT)/power_$$run.txt || \
	    { tail -3 $(CHECKS_OUT)/power_$$run.txt; exit 1; }; \
	  echo "power-breakdown: $(CHECKS_OUT)/power_$$run.txt"; \
	done

# Pictures: the placed layout with its density, the global route with its overflow, and the final layout
PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS="$(MACRO_VIEWS)" PICTURE_MODE=$(1) \
          DEF_FILE=$(2) IMAGE_FILE=$(3) CONGESTION_REPORT=$(ORFS_DIR)/reports/asap7/$(DESIGN_NAME)/base/congestion.rpt \
          timeout 300 openroad -no_init -no_splash -exit flow/picture.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }; \
          echo "picture: $(3)"

picture: $(FLOW_OUT)/placed.odb
	$(call PICTURE,density,$(FLOW_OUT)/placed.def,$(FLOW_OUT)/placed.png)

picture-congestion: $(FLOW_OUT)/global_route.odb
	$(call PICTURE,congestion,$(FLOW_OUT)/global_route.def,$(FLOW_OUT)/congestion.png)

# The final layout is drawn at 0.12 um a pixel, so that the cell rows show, with a yellow circle round each
# spare group, and kept small
picture-final: $(FLOW_OUT)/final.odb
	$(call PICTURE,layout,$(FLOW_OUT)/final.def,$(FLOW_OUT)/layout_full.png)
	python3 flow/picture_spares.py $(FLOW_OUT)/final.def --resolution 0.12 > $(FLOW_OUT)/spare_circles.txt
	convert $(FLOW_OUT)/layout_full.png -fill none -stroke yellow -strokewidth 10 -draw "$$(cat $(FLOW_OUT)/spare_circles.txt)" \
	  -resize 760x -colors 64 PNG8:$(FLOW_OUT)/layout.png
	@echo "picture: $(FLOW_OUT)/layout.png"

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

# Scan shift through every chain of the routed netlist
SCAN_LAYOUT ?= $(FLOW_OUT)/final.def
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains_cts.txt
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(OUTLINE_LEFS)
WRITE_NETLIST = @test -f $(1) || { echo "$(3): FAIL missing input $(1)"; exit 1; }; \
                mkdir -p $(dir $(2)); \
                LAYOUT_FILE=$(1) NETLIST_FILE=$(2) LEF_FILES="$(LAYOUT_LEFS)" $(PNR_CHECK_RUN) checks/write_netlist.tcl \
                  > $(2).log 2>&1 || { tail -5 $(2).log; echo "$(3): FAIL no netlist from $(1)"; exit 1; }
SCAN_SHIFT = python3 checks/scan_shift.py --netlist $(1) --chains $(2) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
             $(foreach macro,$(MACRO_VIEWS),--sram-model tb/models/$(macro).sv) --out $(3) \
             --simulate "$(call SIM_NETLIST_RUN,$(3)/files.f,scan_shift_tb)"

scan-shift:
	$(call WRITE_NETLIST,$(SCAN_LAYOUT),$(CHECKS_OUT)/scan_shift/netlist.v,scan-shift)
	$(call SCAN_SHIFT,$(CHECKS_OUT)/scan_shift/netlist.v,$(SCAN_CHAINS),$(CHECKS_OUT)/scan_shift)

# The check must refuse a listing with two neighbours swapped, and a netlist in which one
# flop of chain 3 has lost its scan enable
SCAN_BAD := $(CHECKS_OUT)/scan_shift_bad
scan-shift-bad:
	$(call WRITE_NETLIST,$(SCAN_LAYOUT),$(SCAN_BAD)/netlist.v,scan-shift-bad)
	@test -f $(SCAN_CHAINS) || { echo "scan-shift-bad: FAIL missing input $(SCAN_CHAINS)"; exit 1; }
	sed -E -f tests/cases/scan_shift_bad/swap_neighbours.sed $(SCAN_CHAINS) > $(SCAN_BAD)/swapped.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_BAD)/swapped.txt
	if $(call SCAN_SHIFT,$(SCAN_BAD)/netlist.v,$(SCAN_BAD)/swapped.txt,$(SCAN_BAD)/swapped) \
	     > $(SCAN_BAD)/swapped.log 2>&1; then \
	  echo "scan-shift-bad: the swapped listing passed"; exit 1; fi
	grep "FAIL chain 3 order 10" $(SCAN_BAD)/swapped.log
	awk -f tests/cases/scan_shift_bad/cut_chain.awk $(SCAN_CHAINS) $(SCAN_BAD)/netlist.v > $(SCAN_BAD)/cut.v
	! cmp -s $(SCAN_BAD)/netlist.v $(SCAN_BAD)/cut.v
	if $(call SCAN_SHIFT,$(SCAN_BAD)/cut.v,$(SCAN_CHAINS),$(SCAN_BAD)/cut) > $(SCAN_BAD)/cut.log 2>&1; then \
	  echo "scan-shift-bad: the cut chain passed"; exit 1; fi
	grep -m 3 "FAIL chain 3 shift" $(SCAN_BAD)/cut.log
	@echo "scan-shift-bad: refused as expected"

# Clock tree of the routed database at the slow, typical and fast corners, and the hold
# buffers at each stage of the flow
CLOCK_LAYOUT ?= $(FLOW_OUT)/final.def
CLOCK_STAGES ?= place=$(RESULTS_DIR)/3_place.odb cts=$(RESULTS_DIR)/4_1_cts.odb grt=$(RESULTS_DIR)/5_1_grt.odb \
                route=$(RESULTS_DIR)/5_2_route.odb eco=$(FLOW_OUT)/eco.odb final=$(CLOCK_LAYOUT)
# Routed layouts are timed with their extracted parasitics, the hand-off views' SPEF of each corner
CLOCK_SPEFS ?= SS=$(BUILD_DIR)/views/$(DESIGN_NAME)_ss.spef TT=$(BUILD_DIR)/views/$(DESIGN_NAME)_tt.spef FF=$(BUILD_DIR)/views/$(DESIGN_NAME)_ff.spef
corner_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*) \
              $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CLOCK_REPORT = python3 checks/clock_report.py --pnr "$(PNR_CHECK_RUN)" --layout $(1) --lef $(LAYOUT_LEFS) \
               --sdc $(FUNC_SDC) --rc-file $(PLATFORM_DIR)/setRC.tcl \
               $(foreach corner,SS TT FF,--corner $(corner) "$(strip $(call corner_libs,$(corner)))") \
               $(foreach spef,$(CLOCK_SPEFS),--spef $(subst =, ,$(spef))) \
               $(foreach stage,$(2),--stage $(subst =, ,$(stage))) --out $(3)

clock-report: $(foreach spef,$(CLOCK_SPEFS),$(word 2,$(subst =, ,$(spef))))
	$(call CLOCK_REPORT,$(CLOCK_LAYOUT),$(CLOCK_STAGES),$(CHECKS_OUT)/clock_report)

# The report must refuse the placed database, which has no clock tree yet
clock-report-bad:
	mkdir -p $(CHECKS_OUT)
	if $(call CLOCK_REPORT,$(FLOW_OUT)/placed.odb,place=$(FLOW_OUT)/placed.odb,$(CHECKS_OUT)/clock_report_bad) \
	     > $(CHECKS_OUT)/clock_report_bad.log 2>&1; then \
	  echo "clock-report-bad: the placed database passed"; exit 1; fi
	grep "FAIL SS clk: sinks hang on the clock port" $(CHECKS_OUT)/clock_report_bad.log
	@echo "clock-report-bad: refused as expected"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_OUT) $(EQUIVALENCE_FILES)

# Hand-off views
# VIEWS_STAGE=placed or cts gives a first look before routing, with estimated wires, and with ideal
# clocks on a placed layout.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_DB ?= $(FLOW_OUT)/final.odb
VIEWS_STAGE ?= routed
VIEWS_CORNERS := ss tt ff
upper_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
VIEWS_ENV = DESIGN_NAME=$(DESIGN_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
HANDOFF_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .pins \
              $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc)) \
              $(if $(filter routed,$(VIEWS_STAGE)),.gds))
MODEL_SDCS := $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_model.sdc)
TOP_ROUTING_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
NOTCH_ENV = $(shell sed -n 's/^export \(NOTCH_[A-Z]*\) = \(.*\)/\1=\2/p' $(OUTLINE_FILE))

.PHONY: views liberty-boundary liberty-boundary-bad pair-timing pair-timing-bad

$(VIEWS_DIR):
	mkdir -p $@

# Constraints of the models without input drivers
# A driver on clk would count into every arc of a model, and the chip times its own drivers.
MODEL_SDC = sed -e '1c \# Generated by make from $< without its input drivers' -e '/^set_driving_cell/d' $< > $@ && \
            ! grep -n set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN_NAME)_func_model.sdc: $(FUNC_SDC) | $(VIEWS_DIR)
	$(MODEL_SDC)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_model.sdc: constraints/shift.sdc | $(VIEWS_DIR)
	$(MODEL_SDC)

# Liberty models and parasitics, one session a mode and corner
# The functional session extracts the parasitics, and the shift session reads them back, so
# both models rest on the same SPEF.
VIEWS_MODEL = $(VIEWS_ENV) HANDOFF_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call corner_libs,$(call upper_corner,$(2)))" \
              VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_model.sdc VIEWS_PARASITICS=$(3) \
              VIEWS_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_SETRC=$(PLATFORM_DIR)/setRC.tcl \
              timeout 3600 $(PNR_VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 || \
              { tail -5 $(VIEWS_DIR)/views_$(1)_$(2).log; echo "views: FAIL $(1) at $(2)"; exit 1; }; \
              grep "^views:" $(VIEWS_DIR)/views_$(1)_$(2).log

ifeq ($(VIEWS_SHARED),)
$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_func_model.sdc \
    flow/views.tcl
	@$(call VIEWS_MODEL,func,$*,write)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_DIR)/$(DESIGN_NAME)_shift_model.sdc \
    flow/views.tcl
	@$(call VIEWS_MODEL,shift,$*,read)
endif

# Clock arrivals of each mode and corner, measured as the sign-off constraints measure them
# This runs in OpenSTA, the sign-off timer, on the hand-off netlist, because in scan shift the layout
# tool's mean arrival differed from OpenSTA's by up to 6 ps (Tools, section Notes).
ARRIVALS = $(VIEWS_ENV) HANDOFF_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call corner_libs,$(call upper_corner,$(2)))" \
           VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
           HANDOFF_SOURCE_SDC=$(call mode_sdc,$(1)) HANDOFF_ARRIVALS=$(3) \
           timeout 1800 sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/handoff_arrivals.tcl \
             > $(VIEWS_DIR)/arrivals_$(1)_$(2).log 2>&1 || \
           { tail -5 $(VIEWS_DIR)/arrivals_$(1)_$(2).log; echo "views: FAIL arrivals of $(1) at $(2)"; exit 1; }; \
           grep "^handoff-arrivals:" $(VIEWS_DIR)/arrivals_$(1)_$(2).log
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner)_arrival.txt))

$(VIEWS_DIR)/$(DESIGN_NAME)_func_%_arrival.txt: $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(FUNC_SDC) \
    flow/handoff_arrivals.tcl
	@$(call ARRIVALS,func,$*,$@)

ifeq ($(VIEWS_SHARED),)
$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%_arrival.txt: $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef constraints/shift.sdc \
    flow/handoff_arrivals.tcl
	@$(call ARRIVALS,shift,$*,$@)
endif

# Hand-off constraints of each mode and corner, with the port budgets as plain numbers
$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.sdc: $(FUNC_SDC) $(VIEWS_DIR)/$(DESIGN_NAME)_func_%_arrival.txt flow/handoff_sdc.py
	python3 flow/handoff_sdc.py $< --arrivals $(VIEWS_DIR)/$(DESIGN_NAME)_func_$*_arrival.txt --mode func --corner $* -o $@

ifeq ($(VIEWS_SHARED),)
$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.sdc: constraints/shift.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift_%_arrival.txt flow/handoff_sdc.py
	python3 flow/handoff_sdc.py $< --arrivals $(VIEWS_DIR)/$(DESIGN_NAME)_shift_$*_arrival.txt --mode shift --corner $* -o $@

# Abstract, netlist and pin order
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).pins &: $(VIEWS_DB) $(OUTLINE_FILE) \
    flow/abstract.tcl flow/abstract_lef.py | $(VIEWS_DIR)
	$(VIEWS_ENV) $(NOTCH_ENV) VIEWS_LIBS="$(call corner_libs,SS)" timeout 3600 $(PNR_VIEWS_RUN) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
	  { tail -5 $(VIEWS_DIR)/abstract.log; echo "views: FAIL abstract"; exit 1; }
	grep "^abstract:" $(VIEWS_DIR)/abstract.log
	python3 flow/abstract_lef.py $(VIEWS_DIR)/$(DESIGN_NAME)_raw.lef --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --outline $(OUTLINE_FILE) --source $(VIEWS_DB) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --pin-order $(VIEWS_DIR)/$(DESIGN_NAME).pins \
	  --top-layer $(TOP_ROUTING_LAYER)

# Layout as the flow streamed it beside the database
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_GDS) | $(VIEWS_DIR)
	cp $< $@
else
# VIEWS_SHARED names the views of the same database under the other functional constraints. Layout,
# abstract, netlist, pin order, parasitics, the Liberty models and the shift-mode constraints are
# theirs, linked; the functional constraints and their clock arrivals are this folder's own. The
# boundary check then shows whether one set of Liberty models serves both sets of constraints.
SHARED_VIEWS := $(addprefix $(DESIGN_NAME),.lef .v .pins .gds \
                $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _func_$(corner).lib _shift_$(corner).lib _shift_$(corner).sdc))

$(addprefix $(VIEWS_DIR)/,$(SHARED_VIEWS)): $(VIEWS_DIR)/%: $(VIEWS_SHARED)/% | $(VIEWS_DIR)
	ln -sfn $(abspath $<) $@
endif

views: $(VIEW_FILES) $(MODEL_SDCS)

# Hold buffers of the scan steps at the fast corner, by the clock stages that two neighbours do not share
scan-steps: $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
	@test -f $(SCAN_CHAINS) || { echo "scan-steps: FAIL missing input $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(CHECKS_OUT)
	LIB_FILES="$(call corner_libs,FF)" LAYOUT_FILE=$(SCAN_LAYOUT) LEF_FILES="$(LAYOUT_LEFS)" SDC_FILE=constraints/shift.sdc \
	SPEF_FILE=$< SCAN_CHAINS=$(SCAN_CHAINS) STEPS_FILE=$(CHECKS_OUT)/scan_steps.txt \
	  timeout 1800 $(PNR_CHECK_RUN) checks/scan_steps.tcl > $(CHECKS_OUT)/scan_steps.log 2>&1 || \
	  { tail -5 $(CHECKS_OUT)/scan_steps.log; echo "scan-steps: FAIL"; exit 1; }
	grep "^scan-steps:" $(CHECKS_OUT)/scan_steps.log

# The measurement must refuse a listing with two neighbours swapped
scan-steps-bad: $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
	@test -f $(SCAN_CHAINS) || { echo "scan-steps-bad: FAIL missing input $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/scan_steps_bad
	sed -E -f tests/cases/scan_shift_bad/swap_neighbours.sed $(SCAN_CHAINS) > $(CHECKS_OUT)/scan_steps_bad/swapped.txt
	! cmp -s $(SCAN_CHAINS) $(CHECKS_OUT)/scan_steps_bad/swapped.txt
	if LIB_FILES="$(call corner_libs,FF)" LAYOUT_FILE=$(SCAN_LAYOUT) LEF_FILES="$(LAYOUT_LEFS)" SDC_FILE=constraints/shift.sdc \
	   SPEF_FILE=$< SCAN_CHAINS=$(CHECKS_OUT)/scan_steps_bad/swapped.txt STEPS_FILE=$(CHECKS_OUT)/scan_steps_bad/scan_steps.txt \
	   timeout 1800 $(PNR_CHECK_RUN) checks/scan_steps.tcl > $(CHECKS_OUT)/scan_steps_bad/scan_steps.log 2>&1; then \
	  echo "scan-steps-bad: the swapped listing passed"; exit 1; fi
	grep "chain 3 step 9 from .* does not reach" $(CHECKS_OUT)/scan_steps_bad/scan_steps.log
	@echo "scan-steps-bad: refused as expected"

# Liberty models against the routed block, within 10 ps at every port
BOUNDARY_DIR := $(BUILD_DIR)/checks/liberty_boundary
BOUNDARY_CLOCKS = $(if $(filter placed,$(VIEWS_STAGE)),ideal,propagated)
LIBERTY_BOUNDARY = python3 checks/liberty_boundary.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --out $(1) \
                   --timer "$(PNR_VIEWS_RUN)" --limit 10 --clocks $(BOUNDARY_CLOCKS) $(addprefix --mode ,$(2)) \
                   $(foreach corner,$(3),--corner $(corner) "$(call corner_libs,$(call upper_corner,$(corner)))") $(4)

liberty-boundary: $(VIEW_FILES) $(MODEL_SDCS)
	$(call LIBERTY_BOUNDARY,$(BOUNDARY_DIR),$(HANDOFF_MODES),$(VIEWS_CORNERS))

# The check must refuse a slow functional model whose setup arc of halo_w_in[0] is 20 ps longer,
# and a slow shift model whose setup arc of scan_in[0] is 20 ps longer
BOUNDARY_BAD = awk -v pin='$(2)' -f tests/cases/liberty_boundary_bad/shift_arc.awk $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_ss.lib \
                 > $(BOUNDARY_DIR)_bad/$(DESIGN_NAME)_$(1)_ss.lib && \
               ! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_ss.lib $(BOUNDARY_DIR)_bad/$(DESIGN_NAME)_$(1)_ss.lib && \
               { if $(call LIBERTY_BOUNDARY,$(BOUNDARY_DIR)_bad,$(1),ss,--model $(1)_ss=$(BOUNDARY_DIR)_bad/$(DESIGN_NAME)_$(1)_ss.lib) \
                      > $(BOUNDARY_DIR)_bad_$(1).log 2>&1; then \
                   echo "liberty-boundary-bad: the shifted arc of the $(1) model passed"; exit 1; fi; } && \
               grep -F "FAIL $(1) ss $(2) setup_rise" $(BOUNDARY_DIR)_bad_$(1).log

liberty-boundary-bad: $(VIEW_FILES) $(MODEL_SDCS)
	mkdir -p $(BOUNDARY_DIR)_bad
	$(call BOUNDARY_BAD,func,halo_w_in[0])
	$(call BOUNDARY_BAD,shift,scan_in[0])
	@echo "liberty-boundary-bad: refused as expected"

# Two abutted copies timed flat at the slow and fast corners, in both modes
PAIR_DIR := $(BUILD_DIR)/checks/pair_timing
PAIR_CORNERS := ss ff
PAIR_MODES := func shift
PAIR_RUN = python3 checks/pair_timing.py --pair checks/pair_top.v --west $(4) --east $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
             -o $(1)/$(2)_$(3) > $(1)/$(2)_$(3).log 2>&1 && \
           PAIR_CORNER=$(2) PAIR_MODE=$(3) PAIR_LIBS="$(call corner_libs,$(call upper_corner,$(2)))" \
           PAIR_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v PAIR_TOP=checks/pair_top.v PAIR_SDC=$(PAIR_DIR)/pair_$(3).sdc \
           PAIR_SPEF_WEST=$(1)/$(2)_$(3)_west.spef PAIR_SPEF_EAST=$(1)/$(2)_$(3)_east.spef \
           PAIR_SPEF_JOINS=$(1)/$(2)_$(3)_joins.spef PAIR_REPORT=$(1)/$(2)_$(3).txt \
           timeout 1800 $(PNR_VIEWS_RUN) checks/pair_timing.tcl >> $(1)/$(2)_$(3).log 2>&1

checks/pair_top.v: rtl/$(DESIGN_NAME).sv checks/pair_top.py
	python3 checks/pair_top.py --rtl $< -o $@

$(PAIR_DIR)/pair_func.sdc: $(FUNC_SDC) checks/pair_top.py
	mkdir -p $(PAIR_DIR)
	python3 checks/pair_top.py --sdc $< -o $@

$(PAIR_DIR)/pair_shift.sdc: constraints/shift.sdc checks/pair_top.py
	mkdir -p $(PAIR_DIR)
	python3 checks/pair_top.py --sdc $< -o $@

pair-timing: $(VIEW_FILES) checks/pair_top.v checks/pair_timing.py $(foreach mode,$(PAIR_MODES),$(PAIR_DIR)/pair_$(mode).sdc)
	status=0; \
	$(foreach corner,$(PAIR_CORNERS),$(foreach mode,$(PAIR_MODES), \
	  $(call PAIR_RUN,$(PAIR_DIR),$(corner),$(mode),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) || status=1; \
	  grep "^pair-timing:" $(PAIR_DIR)/$(corner)_$(mode).log || { tail -5 $(PAIR_DIR)/$(corner)_$(mode).log; status=1; }; \
	  grep -q "^pair-timing: PASS" $(PAIR_DIR)/$(corner)_$(mode).log || status=1;)) \
	exit $$status

# The check must refuse the pair when the west copy's wires have eight times their resistance and capacitance
pair-timing-bad: $(VIEW_FILES) checks/pair_top.v checks/pair_timing.py $(PAIR_DIR)/pair_func.sdc
	mkdir -p $(PAIR_DIR)_bad
	sed -f tests/cases/pair_timing_bad/scale_spef.sed $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef > $(PAIR_DIR)_bad/west_scaled.spef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(PAIR_DIR)_bad/west_scaled.spef
	if $(call PAIR_RUN,$(PAIR_DIR)_bad,ss,func,$(PAIR_DIR)_bad/west_scaled.spef); then \
	  echo "pair-timing-bad: the scaled copy passed"; exit 1; fi
	grep -m 3 -E "^pair-timing: FAIL ss func (setup|hold)" $(PAIR_DIR)_bad/ss_func.log
	@echo "pair-timing-bad: refused as expected"

# Floorplan, scan and spare targets on the final layout
# FLOORPLAN_FLAGS=--eco counts the spares that a revision uses instead of asking for their ties.
FLOORPLAN_DEF ?= $(FLOW_OUT)/floorplan.def
FLOORPLAN_FLAGS ?=

check-floorplan-final: $(FLOW_OUT)/final.odb
	$(FLOORPLAN_CHECK) --routed --floorplan $(FLOORPLAN_DEF) --chains $(SCAN_CHAINS) $(FLOORPLAN_FLAGS) $(FLOW_OUT)/final.def

# The check must refuse a final layout in which one spare flop's D has left its tie
check-floorplan-spares-bad: $(FLOW_OUT)/final.odb
	sed -f tests/cases/floorplan_spare_untied.sed $(FLOW_OUT)/final.def > $(FLOW_OUT)/final_spare_untied.def
	! cmp -s $(FLOW_OUT)/final.def $(FLOW_OUT)/final_spare_untied.def
	if $(FLOORPLAN_CHECK) --routed --floorplan $(FLOORPLAN_DEF) --chains $(SCAN_CHAINS) $(FLOW_OUT)/final_spare_untied.def \
	     > $(FLOW_OUT)/check_floorplan_spares_bad.log 2>&1; then \
	  echo "check-floorplan-spares-bad: the untied spare flop passed"; exit 1; fi
	grep "FAIL spare ties" $(FLOW_OUT)/check_floorplan_spares_bad.log
	@echo "check-floorplan-spares-bad: refused as expected"

# Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner, and the pin order
handoff: views handoff-g12
	@echo "handoff: $(VIEWS_DIR)"

# Hand-off views against each other, read by the open tools that a chip team uses
.PHONY: handoff-check handoff-check-bad
HANDOFF_CHECK_DIR := $(BUILD_DIR)/checks/handoff_views
HANDOFF_BUDGET_CORNERS ?= ss ff
HANDOFF_CHECK = python3 checks/handoff_views.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --outline $(OUTLINE_FILE) \
                --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(strip $(call corner_libs,$(call upper_corner,$(corner))))") \
                $(foreach mode,$(HANDOFF_MODES),--mode $(mode) --signoff-sdc $(mode)=$(call mode_sdc,$(mode))) \
                $(addprefix --budget-corner ,$(or $(3),$(HANDOFF_BUDGET_CORNERS))) \
                --openroad "openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit" \
                --sta "sta -no_init -no_splash -threads $(CHECK_THREADS) -exit" --out $(1) $(2)

handoff-check: $(VIEW_FILES)
	$(call HANDOFF_CHECK,$(HANDOFF_CHECK_DIR))

# The check must refuse an abstract with one halo pin moved off the east edge, functional
# constraints that name a port which does not exist, and the slow shift model in place of the
# slow functional one
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)_bad
handoff-check-bad: $(VIEW_FILES)
	mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_bad/pin_off_edge.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(HANDOFF_BAD)/$(DESIGN_NAME).lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME).lef $(HANDOFF_BAD)/$(DESIGN_NAME).lef
	if $(call HANDOFF_CHECK,$(HANDOFF_BAD)/lef,--lef $(HANDOFF_BAD)/$(DESIGN_NAME).lef --parts "ports edges lef") \
	     > $(HANDOFF_BAD)/lef.log 2>&1; then \
	  echo "handoff-check-bad: the moved pin passed"; exit 1; fi
	grep "FAIL LEF pin halo_e_in\[0\] .* does not lie on the east edge" $(HANDOFF_BAD)/lef.log
	sed -f tests/cases/handoff_bad/port_misspelt.sed $(VIEWS_DIR)/$(DESIGN_NAME)_func_ss.sdc > $(HANDOFF_BAD)/$(DESIGN_NAME)_func_ss.sdc
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_func_ss.sdc $(HANDOFF_BAD)/$(DESIGN_NAME)_func_ss.sdc
	if $(call HANDOFF_CHECK,$(HANDOFF_BAD)/sdc,--sdc func_ss=$(HANDOFF_BAD)/$(DESIGN_NAME)_func_ss.sdc --parts "sdc budgets",ss) \
	     > $(HANDOFF_BAD)/sdc.log 2>&1; then \
	  echo "handoff-check-bad: the misspelt port passed"; exit 1; fi
	grep "FAIL $(DESIGN_NAME)_func_ss.sdc: .*evt_ready" $(HANDOFF_BAD)/sdc.log
	grep "FAIL func_ss: evt_tready has .* paths under the sign-off constraints only" $(HANDOFF_BAD)/sdc.log
	if $(call HANDOFF_CHECK,$(HANDOFF_BAD)/model,--model func_ss=$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib --parts ports) \
	     > $(HANDOFF_BAD)/model.log 2>&1; then \
	  echo "handoff-check-bad: the shift model passed as the functional one"; exit 1; fi
	grep -F "FAIL func ss Liberty $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib is library $(DESIGN_NAME)_shift_ss" $(HANDOFF_BAD)/model.log
	grep -F "FAIL func ss Liberty comment does not begin with \"Functional mode\"" $(HANDOFF_BAD)/model.log
	@echo "handoff-check-bad: refused as expected"

# Sign-off: the command on the final layout, then every check of the project's own,
# including each check's refusal of its bad input
PROJECT_CHECKS := equivalence-final check-floorplan-final check-floorplan-spares-bad reset-xcheck reset-xcheck-bad scan-shift scan-shift-bad \
                  clock-report clock-report-bad liberty-boundary liberty-boundary-bad pair-timing pair-timing-bad \
                  handoff-check handoff-check-bad

# The 1.2 GHz grade: the same database, its views linked, with the grade's functional constraints, the
# grade's hand-off constraints and its checks under build/g12
G12_DIR := $(BUILD_DIR)/g12
G12_CONFIG := signoff/$(DESIGN_NAME)_g12.toml
G12_FUNC_SDC := constraints/func_g12.sdc
G12_CHECKS := clock-report clock-report-bad liberty-boundary liberty-boundary-bad pair-timing pair-timing-bad \
              handoff-check handoff-check-bad
G12_VARS = FUNC_SDC=$(G12_FUNC_SDC) VIEWS_DIR=$(G12_DIR)/views VIEWS_SHARED=$(VIEWS_DIR) CHECKS_OUT=$(G12_DIR)/checks \
           BOUNDARY_DIR=$(G12_DIR)/checks/liberty_boundary PAIR_DIR=$(G12_DIR)/checks/pair_timing \
           HANDOFF_CHECK_DIR=$(G12_DIR)/checks/handoff_views
G12_MAKE = $(MAKE) --no-print-directory $(G12_VARS) -o $(FLOW_OUT)/final.odb NUM_CORES=$(NUM_CORES)

.PHONY: handoff-g12 checks-g12 signoff-base signoff-g12

handoff-g12: $(VIEW_FILES)
	$(G12_MAKE) views
	@echo "handoff: $(G12_DIR)/views"

checks-g12: $(VIEW_FILES)
	$(G12_MAKE) -k $(G12_CHECKS)

# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-base: $(FLOW_OUT)/final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) NUM_CORES=$(NUM_CORES); checks=$$?; \
	echo "signoff: 1.0 GHz command exit $$verdict, project checks exit $$checks"; \
	test $$verdict -eq 0 && test $$checks -eq 0

signoff-g12: $(FLOW_OUT)/final.odb
	signoff run $(G12_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) --no-print-directory checks-g12 NUM_CORES=$(NUM_CORES); checks=$$?; \
	echo "signoff: 1.2 GHz command exit $$verdict, project checks exit $$checks"; \
	test $$verdict -eq 0 && test $$checks -eq 0

# Sign-off: one routed database, at 1.0 GHz and at the 1.2 GHz grade, each by the command and then by
# every check of the project's own, including each check's refusal of its bad input
signoff: $(FLOW_OUT)/final.odb
	$(MAKE) --no-print-directory signoff-base; base=$$?; \
	$(MAKE) --no-print-directory signoff-g12; grade=$$?; \
	echo "signoff: 1.0 GHz exit $$base, 1.2 GHz exit $$grade"; \
	test $$base -eq 0 && test $$grade -eq 0
