# Statistics hold on the spare cells of the routed base, ECO 1

ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_NAME).v
ECO1_PATCH_NETLIST := $(ECO1_DIR)/patch/eco1_patch.v
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FLOW_OUT := $(ECO1_DIR)/flow
ECO1_RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN_NAME)/eco1

.PHONY: eco1 eco1-synth eco1-registers-bad eco1-check eco1-check-bad eco1-timing eco1-equivalence eco1-equivalence-bad

# Revision B's RTL, from the patched copy that eco/revb.mk makes
$(ECO1_DIR)/files.txt: $(ECO_SRC)/design.json
	python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO1_SYNTH_NETLIST): $(ECO1_DIR)/files.txt constraints/func.sdc tools/synth.tcl
	$(call SYNTHESIZE_VARIANT,$(ECO1_SYNTH_DIR),$(abspath $<))

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Registers that the patch changes or adds, from the two syntheses
$(ECO1_DIR)/registers.txt: $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) tools/eco_registers.py
	$(call ECO_REGISTERS,$(SYNTH_NETLIST),$(ECO1_SYNTH_NETLIST),$(ECO1_DIR)/registers,$@)
	cat $@

# Rectification mapped onto the spare masters of flow/config.mk
SPARE_MASTERS = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/config.mk | \
                  sed -n 's/^export SPARE_GROUP_CELLS = //p' | awk '{for (i = 1; i <= NF; i += 2) print $$i}')

$(ECO1_PATCH_NETLIST): eco/eco1_patch.v tools/eco_map.tcl flow/config.mk
	$(call ECO_MAP,eco1_patch,eco/eco1_patch.v,$@,$(SPARE_MASTERS))

# Spares rewired on the base's final database
# A substitute spare, a larger gate with an input tied or repeated, is taken where it lies more than
# ECO1_SUBSTITUTE_PENALTY um nearer than a free spare of the mapped master.
ECO1_SUBSTITUTE_PENALTY ?= 8
ECO_ENV = ECO_NAME=eco1 ECO_OUT_DIR=$(ECO1_LAYOUT) ECO_LEFS="$(LAYOUT_LEFS)"

$(ECO1_LAYOUT)/patched.def: $(FLOW_OUT)/final.odb $(ECO1_PATCH_NETLIST) $(ECO1_DIR)/registers.txt eco/eco1_taps.tcl \
    flow/eco_spares.tcl
	mkdir -p $(ECO1_LAYOUT)
	$(ECO_ENV) ECO_BASE_ODB=$(FLOW_OUT)/final.odb ECO_TAPS=eco/eco1_taps.tcl ECO_PATCH_NETLIST=$(ECO1_PATCH_NETLIST) \
	ECO_REGISTERS=$(ECO1_DIR)/registers.txt ECO_SUBSTITUTE_PENALTY=$(ECO1_SUBSTITUTE_PENALTY) \
	  $(PNR_RUN) flow/eco_spares.tcl > $(ECO1_LAYOUT)/spares.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/spares.log; exit 1; }
	grep -E "^eco spares: ([0-9]+ (spares|changed)|used|gates lie|.* on spare_)" $(ECO1_LAYOUT)/spares.log

# The layout step must refuse a comparison of the syntheses that lacks one changed register
eco1-registers-bad: $(FLOW_OUT)/final.odb $(ECO1_PATCH_NETLIST) $(ECO1_DIR)/registers.txt
	mkdir -p $(ECO1_DIR)/registers_bad
	sed '/quiet\[3\]/d' $(ECO1_DIR)/registers.txt > $(ECO1_DIR)/registers_bad/registers.txt
	! cmp -s $(ECO1_DIR)/registers.txt $(ECO1_DIR)/registers_bad/registers.txt
	if ECO_NAME=eco1 ECO_OUT_DIR=$(ECO1_DIR)/registers_bad ECO_BASE_ODB=$(FLOW_OUT)/final.odb ECO_TAPS=eco/eco1_taps.tcl \
	   ECO_PATCH_NETLIST=$(ECO1_PATCH_NETLIST) ECO_REGISTERS=$(ECO1_DIR)/registers_bad/registers.txt \
	   ECO_SUBSTITUTE_PENALTY=$(ECO1_SUBSTITUTE_PENALTY) $(PNR_RUN) flow/eco_spares.tcl > $(ECO1_DIR)/registers_bad/spares.log 2>&1; then \
	  echo "eco1-registers-bad: the short list passed"; exit 1; fi
	grep "FAIL the patch drives" $(ECO1_DIR)/registers_bad/spares.log | cut -c1-160
	@echo "eco1-registers-bad: refused as expected"

# Touched nets routed with every other net held, and spliced into the patched DEF
ECO_LAYERS = ROUTE_SIGNAL_LAYERS=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)-$(TOP_ROUTING_LAYER) \
             ROUTE_CLOCK_LAYERS=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' flow/route.mk)-$(TOP_ROUTING_LAYER)

$(ECO1_LAYOUT)/spliced.def: $(ECO1_LAYOUT)/patched.def flow/eco_route.tcl flow/route_layers.tcl
	$(ECO_ENV) ECO_PATCHED_DEF=$< ECO_TOUCHED_NETS=$(ECO1_LAYOUT)/touched_nets.txt \
	$(ECO_LAYERS) \
	  $(PNR_RUN) flow/eco_route.tcl > $(ECO1_LAYOUT)/route.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/route.log; exit 1; }
	grep -E "^eco route:" $(ECO1_LAYOUT)/route.log

# Filled database of a new flow variant, then the flow's final report and GDS merge, as for the base
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_LAYOUT)/spliced.def flow/eco_final.tcl flow/route_layers.tcl $(RESULTS_DIR)/6_final.sdc
	mkdir -p $(ECO1_RESULTS)
	$(ECO_ENV) ECO_SPLICED_DEF=$< ECO_DONT_TOUCH=$(ECO1_LAYOUT)/dont_touch.txt ECO_BLOCK_SETTINGS=$(ECO1_LAYOUT)/block_settings.txt \
	ECO_FINAL_ODB=$@ $(ECO_LAYERS) \
	  $(PNR_RUN) flow/eco_final.tcl > $(ECO1_LAYOUT)/final.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/final.log; exit 1; }
	grep -E "^eco final:" $(ECO1_LAYOUT)/final.log
	cp $(RESULTS_DIR)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(RESULTS_DIR)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_FLOW_OUT)/final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO1_FLOW_OUT)
	$(FLOW) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds > $(abspath $(ECO1_FLOW_OUT))/final.log 2>&1 || \
	  { tail -5 $(abspath $(ECO1_FLOW_OUT))/final.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FLOW_OUT)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FLOW_OUT)/final.gds
	cp $(ECO1_RESULTS)/6_final.odb $@

eco1: $(ECO1_FLOW_OUT)/final.odb

# Only the touched nets differ from the base
eco1-check: $(ECO1_FLOW_OUT)/final.odb
	ECO_BASE_DEF=$(FLOW_OUT)/final.def ECO_FINAL_DEF=$(ECO1_FLOW_OUT)/final.def \
	ECO_TOUCHED_NETS=$(ECO1_LAYOUT)/touched_nets.txt ECO_SPARES=$(ECO1_LAYOUT)/spares.txt \
	  $(PNR_RUN) flow/eco_check.tcl > $(ECO1_FLOW_OUT)/check.log 2>&1; status=$$?; \
	  grep -E "^eco check:" $(ECO1_FLOW_OUT)/check.log; exit $$status

# The comparison must refuse the layout when one rerouted net is left off the touched list
eco1-check-bad: $(ECO1_FLOW_OUT)/final.odb
	grep -m 1 "^eco1_" $(ECO1_LAYOUT)/touched_nets.txt > $(ECO1_DIR)/left_off.txt
	grep -v -x -F -f $(ECO1_DIR)/left_off.txt $(ECO1_LAYOUT)/touched_nets.txt > $(ECO1_DIR)/touched_bad.txt
	if ECO_BASE_DEF=$(FLOW_OUT)/final.def ECO_FINAL_DEF=$(ECO1_FLOW_OUT)/final.def \
	   ECO_TOUCHED_NETS=$(ECO1_DIR)/touched_bad.txt ECO_SPARES=$(ECO1_LAYOUT)/spares.txt \
	   $(PNR_RUN) flow/eco_check.tcl > $(ECO1_DIR)/check_bad.log 2>&1; then \
	  echo "eco1-check-bad: the short list passed"; exit 1; fi
	grep -F "new net $$(cat $(ECO1_DIR)/left_off.txt) is not among the touched" $(ECO1_DIR)/check_bad.log
	@echo "eco1-check-bad: refused as expected"

# Setup at SS and hold at FF in both modes, on the base and on the ECO, with extracted parasitics
ECO1_TIMING := $(ECO1_DIR)/timing
ECO_TIMING = ECO_TIMING_LIBS="$(call corner_libs,$(3))" ECO_TIMING_DB=$(2) ECO_TIMING_LABEL=$(1) ECO_TIMING_CORNER=$(3) \
             ECO_TIMING_MODE=$(4) ECO_TIMING_SDC=constraints/$(4).sdc ECO_TIMING_SPEF=$(ECO1_TIMING)/$(1).spef \
             ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_TIMING_REGISTERS=$(ECO1_DIR)/registers.txt \
             ECO_TIMING_SPARES=$(5) ECO_NAME=eco1 \
             $(PNR_RUN) flow/eco_timing.tcl > $(ECO1_TIMING)/$(1)_$(4)_$(3).log 2>&1 || \
             { tail -5 $(ECO1_TIMING)/$(1)_$(4)_$(3).log; exit 1; }; \
             grep "^eco timing:" $(ECO1_TIMING)/$(1)_$(4)_$(3).log

eco1-timing: $(ECO1_FLOW_OUT)/final.odb $(ECO1_DIR)/registers.txt flow/eco_timing.tcl
	rm -rf $(ECO1_TIMING)
	mkdir -p $(ECO1_TIMING)
	$(call ECO_TIMING,base,$(FLOW_OUT)/final.odb,SS,func,)
	$(call ECO_TIMING,eco1,$(ECO1_FLOW_OUT)/final.odb,SS,func,$(ECO1_LAYOUT)/spares.txt)
	$(call ECO_TIMING,base,$(FLOW_OUT)/final.odb,SS,shift,)
	$(call ECO_TIMING,eco1,$(ECO1_FLOW_OUT)/final.odb,SS,shift,$(ECO1_LAYOUT)/spares.txt)
	$(call ECO_TIMING,base,$(FLOW_OUT)/final.odb,FF,func,)
	$(call ECO_TIMING,eco1,$(ECO1_FLOW_OUT)/final.odb,FF,func,$(ECO1_LAYOUT)/spares.txt)
	$(call ECO_TIMING,base,$(FLOW_OUT)/final.odb,FF,shift,)
	$(call ECO_TIMING,eco1,$(ECO1_FLOW_OUT)/final.odb,FF,shift,$(ECO1_LAYOUT)/spares.txt)

# Equivalence of the ECO's layout and the synthesis of the patched RTL
$(ECO1_FLOW_OUT)/equivalence.ok: $(ECO1_FLOW_OUT)/final.odb $(ECO1_SYNTH_NETLIST) $(ECO_PROOF_SCRIPTS) flow/eco_netlist.tcl \
    flow/drop_outputs.py
	$(call eco_layout_equivalence,$(ECO1_FLOW_OUT)/final.odb,$(realpath $(BUILD_DIR))/eco1/equivalence,$(ECO1_SYNTH_DIR),\
	  $(ECO1_LAYOUT)/spares.txt,0)
	touch $@

eco1-equivalence: $(ECO1_FLOW_OUT)/equivalence.ok

# The proof must refuse the base layout, whose spare flops stand for the new registers without the patch
eco1-equivalence-bad: $(FLOW_OUT)/final.odb $(ECO1_SYNTH_NETLIST) $(ECO1_LAYOUT)/patched.def
	$(call eco_layout_equivalence,$(FLOW_OUT)/final.odb,$(realpath $(BUILD_DIR))/eco1/equivalence_bad,$(ECO1_SYNTH_DIR),\
	  $(ECO1_LAYOUT)/spares.txt,1)
	@echo "eco1-equivalence-bad: refused as expected"
