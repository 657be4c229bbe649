# LAMBARENE-ECP flow settings

export DESIGN_NAME = lambarene_ecp
export DESIGN_NICKNAME = lambarene_ecp
export PLATFORM = asap7
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_VIEWS = fakeram7_256x256 fakeram7_64x256

# Libraries, LVT first
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_DIR)/lambarene_ecp.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Floorplan
include $(OUTLINE_FILE)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl
export CONSTRAINT_CHECK_TCL = $(FLOW_DIR)/check_constraints.tcl
export HALO_PIN_PITCH = 0.96
export NORTH_PIN_PITCH = 0.48
export PIXEL_PIN_PITCH = 0.96
export PIXEL_PIN_CORNER_CLEARANCE = 3.84
export PIN_STRAP_CLEARANCE = 0.15
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_CHANNEL_WIDTH = 16.4
export MACRO_PAIR_GAP = 0.432
export MACRO_PLACE_HALO = 2 2
export LINE_BUFFER_NOTCH_CLEARANCE = 10.8
export CHANNEL_MOUTH_DEPTH = 8.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.7

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M3_STRAP_WIDTH = 0.09
export M3_STRAP_SPACING = 0.09
export M6_STRAP_PITCH = 10.8
export M6_STRAP_WIDTH = 0.416
export M6_STRAP_OFFSET = 0.513
export V5_CUT_PITCH = 0.078 0.08

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_constraints.tcl

# Spare cells after global placement
# Families and drives follow the synthesized control and datapath logic (make spare-mix). Groups
# follow the logic's density; more are added until every register lies within the reach.
export SPARE_GROUP_CELLS = INVx1_ASAP7_75t_L 2 AO332x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 \
                           OA332x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 \
                           NOR2x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_GROUP_FLOPS = 1
export SPARE_PCLK_FLOPS = 4
export SPARE_GROUPS = 40
export SPARE_REACH = 25
export SPARE_BIN = 10

# Clock tree and routing
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
