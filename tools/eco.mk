# Tool commands of the ECOs

# Scripts that the ECO's proof runs
ECO_PROOF_SCRIPTS := tools/eqcheck_job.py

# Synthesis of a patched copy of the RTL, with the settings of the frozen design
# $(1): output folder, $(2): file listing the patched RTL
SYNTHESIZE_VARIANT = mkdir -p $(1) && \
                     DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(abspath $(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
                     NUM_CORES=$(NUM_CORES) MACRO_NAMES="$(MACRO_VIEWS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
                     SYNTH_FILE_LIST=$(2) SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=constraints/func.sdc \
                     $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# Registers that differ between two synthesized netlists
# $(1): frozen netlist, $(2): changed netlist, $(3): job folder, $(4): list written
ECO_REGISTERS = python3 tools/eco_registers.py --top $(DESIGN_NAME) --golden $(1) --candidate $(2) \
                $(addprefix --lib ,$(SYNTH_LIBS)) --clock clk --clock pclk --constant scan_en=0 \
                --threads $(NUM_CORES) --wall $(EQCHECK_WALL_S) --out $(3) -o $(4)

# Mapping of a patch module onto the spare masters alone
# $(1): module, $(2): its RTL, $(3): netlist written, $(4): spare masters
ECO_MAP = mkdir -p $(dir $(3)) && \
          PLATFORM_DIR=$(PLATFORM_DIR) ECO_SPARE_MASTERS="$(4)" ECO_PATCH_TOP=$(1) ECO_PATCH_RTL=$(2) \
          ECO_PATCH_NETLIST=$(abspath $(3)) $(SYNTH_TOOL) tools/eco_map.tcl > $(3).log 2>&1 || \
          { tail -20 $(3).log; exit 1; }; \
          grep -E "FLOW-040|ASAP7" $(3).log

# Equivalence of an ECO's layout and the synthesis of its patched RTL
# Both netlists lose scan_out as layout_equivalence does, and the spare flops take the names of the
# registers they hold, so that registers pair by name.
# $(1): layout, $(2): real job folder, $(3): synthesis folder of the patched RTL, $(4): the ECO's spare list,
# $(5): the exit that the checker must give, 0 for equivalent and 1 for a difference
define eco_layout_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	ODB_FILE=$(1) ECO_SPARES=$(strip $(4)) NETLIST_FILE=$(2)/layout.v $(PNR_RUN) flow/eco_netlist.tcl > $(2)/layout.v.log 2>&1 || \
	  { tail -5 $(2)/layout.v.log; exit 1; }
	grep "^eco netlist:" $(2)/layout.v.log
	python3 flow/drop_outputs.py $(2)/layout.v $(2)/in/layout.v $(addprefix --port ,$(SCAN_OUTPUTS))
	python3 flow/drop_outputs.py $(3)/$(DESIGN_NAME).v $(2)/in/synthesis.v $(addprefix --port ,$(SCAN_OUTPUTS))
	cp $(3)/reference.v.boxes $(2)/in/synthesis.v.boxes
	cp $(3)/reference.findings $(2)/in/synthesis.findings
	cp -r $(3)/stages $(2)/in/stages
	cd $(2) && python3 $(PROJECT_DIR)/tools/eqcheck_job.py --top $(DESIGN_NAME) \
	  --reference in/synthesis.v --netlist in/layout.v --stages in/stages \
	  --findings in/synthesis.findings --clock clk --clock pclk --reset rst_n --reset presetn \
	  --constant scan_en=0 $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(NUM_CORES) \
	  --wall $(EQCHECK_WALL_S) -o eqcheck.yaml
	cd $(2) && $(EQUIVALENCE_TOOL) --config eqcheck.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  if [ $$status -ne $(5) ]; then echo "equivalence of $(1): exit $$status where $(5) was due"; exit 1; fi
endef
