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
SYNTH_FUNC_SDC ?= $(FLOW_FUNC_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_FUNC_SDC) tools/synth.tcl | $(SYNTH_DIR)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(abspath $(SYNTH_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) MACRO_NAMES="$(MACRO_VIEWS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(SYNTH_FUNC_SDC) \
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

# Proofs of RTL variants
# The golden's reference and the candidate's netlist are compared from both resets with scan_en held
# low. A proof that stays undecided fails.
PROOF_DIR := $(BUILD_DIR)/proofs
PROOF_THREADS ?= 1
PROOF_WALL_S ?= 1800
PROOF_CASES := tests/cases/proofs
PROVE = python3 tools/eqcheck_variant.py --name $(1) --out $(PROOF_DIR)/$(1) --threads $(PROOF_THREADS) \
        --wall $(PROOF_WALL_S) $(addprefix --lib ,$(filter-out $(3),$(SYNTH_LIBS))) $(2)
TOP_PROOF = --top $(DESIGN_NAME) --clock clk --clock pclk --reset rst_n --reset presetn --constant scan_en=0
UNIT_PROOF = --top $(1) --clock clk --reset rst_n --constant test_enable=0

# Surviving mutants of the sign-off mutant check
# Mutants 8 and 102 are compared at the ports of their unit: the bank scheduler with one watched bank
# word, and the event packer. Both units take their write requests or events only once the banks are
# cleared, which the clearing proofs show from the pixel input on. Mutant 99 changes reads of line
# buffer 1, so it is compared at the block's ports with the line buffers' model on both sides.
CLEARING_PROOF_FILES := rtl/clock_gate.sv rtl/bit_sync.sv rtl/pixel_input.sv rtl/core_config.sv rtl/stage_control.sv \
                        rtl/bank_scheduler.sv
WRITES_PROOF_FILES := $(CLEARING_PROOF_FILES) rtl/update_buffer.sv checks/proofs/clearing_writes_proof.sv
EVENTS_PROOF_FILES := $(CLEARING_PROOF_FILES) rtl/event_resolver.sv checks/proofs/clearing_events_proof.sv
BANK_PROOF_FILES := rtl/clock_gate.sv rtl/bank_scheduler.sv checks/proofs/bank_scheduler_proof.sv
PACKER_PROOF_FILES := rtl/clock_gate.sv rtl/bank_scheduler.sv rtl/event_packer.sv checks/proofs/event_packer_proof.sv
LINE_MODEL := tb/models/fakeram7_64x256.sv

prove-clearing-writes:
	$(call PROVE,clearing_writes,$(call UNIT_PROOF,clearing_writes_proof) --golden $(WRITES_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/no_writes_while_clearing.patch --candidate $(WRITES_PROOF_FILES))

prove-clearing-events:
	$(call PROVE,clearing_events,$(call UNIT_PROOF,clearing_events_proof) --golden $(EVENTS_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/no_events_while_clearing.patch --candidate $(EVENTS_PROOF_FILES))

prove-mutant-8: prove-clearing-writes
	$(call PROVE,mutant_8,$(call UNIT_PROOF,bank_scheduler_proof) --golden $(BANK_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/bank_golden_side.patch --candidate $(BANK_PROOF_FILES) \
	  --patch $(PROOF_CASES)/mutant_8.patch --patch $(PROOF_CASES)/bank_candidate_side.patch)

prove-mutant-99:
	$(call PROVE,mutant_99,$(TOP_PROOF) --golden $(RTL_FILES) $(LINE_MODEL) --candidate $(RTL_FILES) $(LINE_MODEL) \
	  --patch $(PROOF_CASES)/mutant_99.patch --memory-bits 16384,%/fakeram7_64x256.lib)

prove-mutant-102: prove-clearing-events
	$(call PROVE,mutant_102,$(call UNIT_PROOF,event_packer_proof) --golden $(PACKER_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/packer_golden_side.patch --candidate $(PACKER_PROOF_FILES) \
	  --patch $(PROOF_CASES)/mutant_102.patch --patch $(PROOF_CASES)/packer_candidate_side.patch)

prove-mutants: prove-mutant-8 prove-mutant-99 prove-mutant-102

# Each proof must refuse a candidate that differs: the block with evt_tlast set in reset, the bank
# scheduler losing its write requests, the packer with one status toggle set in reset, and both
# clearing units accepting frames before the banks are cleared
prove-mutants-bad:
	$(call PROVE,mutant_bad,$(TOP_PROOF) --golden $(RTL_FILES) $(LINE_MODEL) --candidate $(RTL_FILES) $(LINE_MODEL) \
	  --patch $(PROOF_CASES)/packer_tlast_reset.patch --memory-bits 16384 --expect different,%/fakeram7_64x256.lib)
	$(call PROVE,bank_bad,$(call UNIT_PROOF,bank_scheduler_proof) --golden $(BANK_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/bank_golden_side.patch --candidate $(BANK_PROOF_FILES) \
	  --patch $(PROOF_CASES)/bank_write_lost.patch --patch $(PROOF_CASES)/bank_candidate_side.patch --expect different)
	$(call PROVE,packer_bad,$(call UNIT_PROOF,event_packer_proof) --golden $(PACKER_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/packer_golden_side.patch --candidate $(PACKER_PROOF_FILES) \
	  --patch $(PROOF_CASES)/packer_toggle_reset.patch --patch $(PROOF_CASES)/packer_candidate_side.patch --expect different)
	$(call PROVE,clearing_bad,$(call UNIT_PROOF,clearing_writes_proof) --golden $(WRITES_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/no_writes_while_clearing.patch --candidate $(WRITES_PROOF_FILES) \
	  --patch $(PROOF_CASES)/accept_while_clearing.patch --expect different)
	$(call PROVE,clearing_events_bad,$(call UNIT_PROOF,clearing_events_proof) --golden $(EVENTS_PROOF_FILES) \
	  --golden-patch $(PROOF_CASES)/no_events_while_clearing.patch --candidate $(EVENTS_PROOF_FILES) \
	  --patch $(PROOF_CASES)/accept_while_clearing.patch --expect different)

# Lanes of release 1.1 against those of release 1.0, with the settings and beat records they read
# The lanes of release 1.0 come from its commit. The rest of the unit did not change between the releases.
RELEASE_1_0 := b24dca8
LANE_PROOF_FILES := rtl/clock_gate.sv rtl/bit_sync.sv rtl/pixel_input.sv rtl/core_config.sv rtl/stage_control.sv
LANE_1_0 := $(PROOF_DIR)/release_1_0/correction_lane.sv

$(LANE_1_0):
	mkdir -p $(dir $@)
	git show $(RELEASE_1_0):rtl/correction_lane.sv > $@

prove-lanes: $(LANE_1_0)
	$(call PROVE,lanes,$(call UNIT_PROOF,correction_lanes_proof) \
	  --golden $(LANE_PROOF_FILES) rtl/correction_lane.sv checks/proofs/correction_lanes_proof_1_1.sv \
	  --candidate $(LANE_PROOF_FILES) $(LANE_1_0) checks/proofs/correction_lanes_proof_1_0.sv)

# The lane copies of release 1.0 equal the working set whenever a lane reads them for a beat
prove-lane-settings:
	$(call PROVE,lane_settings,$(call UNIT_PROOF,lane_settings_proof) --golden $(LANE_PROOF_FILES) \
	  checks/proofs/lane_settings_proof.sv --golden-patch $(PROOF_CASES)/copy_always_current.patch \
	  --candidate $(LANE_PROOF_FILES) checks/proofs/lane_settings_proof.sv)

# Each proof must refuse a candidate that differs: lanes that take tau one stage early, before the
# working set of a new frame arrives, and lane copies that load one stage late
prove-lanes-bad: $(LANE_1_0)
	$(call PROVE,lanes_bad,$(call UNIT_PROOF,correction_lanes_proof) \
	  --golden $(LANE_PROOF_FILES) rtl/correction_lane.sv checks/proofs/correction_lanes_proof_1_1.sv \
	  --golden-patch $(PROOF_CASES)/lanes_tau_early.patch \
	  --candidate $(LANE_PROOF_FILES) $(LANE_1_0) checks/proofs/correction_lanes_proof_1_0.sv --expect different)
	$(call PROVE,lane_settings_bad,$(call UNIT_PROOF,lane_settings_proof) --golden $(LANE_PROOF_FILES) \
	  checks/proofs/lane_settings_proof.sv --golden-patch $(PROOF_CASES)/copy_always_current.patch \
	  --candidate $(LANE_PROOF_FILES) checks/proofs/lane_settings_proof.sv \
	  --patch $(PROOF_CASES)/copy_one_stage_late.patch --expect different)

.PHONY: prove-clearing-writes prove-clearing-events prove-mutant-8 prove-mutant-99 prove-mutant-102 prove-mutants \
        prove-mutants-bad prove-lanes prove-lane-settings prove-lanes-bad
