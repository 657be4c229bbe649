# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIVALENCE_TOOL := eqcheck

# Place and route runs the flow's steps and the project's own scripts
PNR_RUN = $(PNR_TOOL) -exit -no_init -threads $(NUM_CORES)
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_TOOL)

# Commands of the layout tool that the flow scripts reach through procs of their own
export LAYOUT_TOOL_TCL := $(PROJECT_DIR)/tools/layout_procs.tcl

# The constraint check stops at a name that matches nothing; the unconstrained endpoints
# that check_setup lists are judged by the script itself.
PNR_CHECK = CHECK_SCRIPT=$(1) $(PNR_TOOL) --no-guess --allow STA-9760,STA-9764 -exit -no_init -threads $(NUM_CORES) \
            tools/check_run.tcl

# Synthesis
SYNTH_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
             $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
             $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEAK_PRICE ?= 0.04

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) constraints/func.sdc tools/synth.tcl | $(SYNTH_DIR)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(abspath $(SYNTH_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) MACRO_NAMES="$(MACRO_VIEWS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=constraints/func.sdc \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|Error|ERROR" $(SYNTH_DIR)/synth.log || true

# Equivalence of the synthesized netlist and the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real build folder
# with the synthesis results one folder below.
EQCHECK_WALL_S ?= 1800
EQUIVALENCE_FILES = $(addprefix $(BUILD_DIR)/eqcheck.,yaml out log json)

$(SYNTH_DIR)/equivalence.ok: $(SYNTH_NETLIST) tools/eqcheck_job.py
	cd $(realpath $(BUILD_DIR)) && python3 $(PROJECT_DIR)/tools/eqcheck_job.py --top $(DESIGN_NAME) \
	  --reference synth/reference.v --netlist synth/$(DESIGN_NAME).v --stages synth/stages \
	  --findings synth/reference.findings --clock clk --clock pclk --reset rst_n --reset presetn \
	  --constant scan_en=0 $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(NUM_CORES) \
	  --wall $(EQCHECK_WALL_S) -o eqcheck.yaml
	cd $(realpath $(BUILD_DIR)) && $(EQUIVALENCE_TOOL) --config eqcheck.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: not proved (exit $$status)"; exit 1; fi
	touch $@

# Equivalence of a layout's netlist and the RTL
# The scan chains drive scan_out in the layout while the RTL ties it low, so scan_out leaves
# both sides as a port; scan_en is held low, which also takes scan_in out of every path.
SCAN_OUTPUTS := scan_out

define layout_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	ODB_FILE=$(1) NETLIST_FILE=$(2)/layout.v $(PNR_RUN) flow/write_netlist.tcl > $(2)/layout.v.log 2>&1 || { tail -5 $(2)/layout.v.log; exit 1; }
	python3 flow/drop_outputs.py $(2)/layout.v $(2)/in/layout.v $(addprefix --port ,$(SCAN_OUTPUTS))
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  -o $(2)/in/reference.v --findings $(2)/in/reference.findings $(RTL_FILES) > $(2)/reference.log 2>&1 || { tail -5 $(2)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	cd $(2) && python3 $(PROJECT_DIR)/tools/eqcheck_job.py --top $(DESIGN_NAME) \
	  --reference in/reference.v --netlist in/layout.v --stages in/stages \
	  --findings in/reference.findings --clock clk --clock pclk --reset rst_n --reset presetn \
	  --constant scan_en=0 $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(NUM_CORES) \
	  --wall $(EQCHECK_WALL_S) -o eqcheck.yaml
	cd $(2) && $(EQUIVALENCE_TOOL) --config eqcheck.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): not proved (exit $$status)"; exit 1; fi
endef

$(FLOW_OUT)/equivalence.ok: $(FLOW_OUT)/placed.odb $(SYNTH_NETLIST) tools/eqcheck_job.py flow/write_netlist.tcl flow/drop_outputs.py
	$(call layout_equivalence,$(FLOW_OUT)/placed.odb,$(realpath $(BUILD_DIR))/equivalence_placed)
	touch $@

$(FLOW_OUT)/equivalence_final.ok: $(FLOW_OUT)/final.odb $(SYNTH_NETLIST) tools/eqcheck_job.py flow/write_netlist.tcl flow/drop_outputs.py
	$(call layout_equivalence,$(FLOW_OUT)/final.odb,$(realpath $(BUILD_DIR))/equivalence_final)
	touch $@

# Simulation
# The checks run the simulator on two threads; a netlist runs without its cells' specify blocks.
SIM_TOOL := poppy
SIM_THREADS ?= 2
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# Layout scripts of the checks run on two threads
CHECK_THREADS ?= 2
PNR_CHECK_RUN = $(PNR_TOOL) -exit -no_init -threads $(CHECK_THREADS)

# Hand-off views, the boundary check and the pair timing run on two threads
VIEWS_THREADS ?= 2
PNR_VIEWS_RUN = $(PNR_TOOL) -exit -no_init -threads $(VIEWS_THREADS)
