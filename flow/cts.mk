# LAMBARENE-ECP clock tree settings

# Strong SLVT buffers keep the insertion under the limit at the slow corner; the skew bound leaves room
# for the SRAM clock pins, which lead their registers inside the same window.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export FLOW_SDC_FILE = $(FLOW_DIR)/lambarene_ecp.sdc
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50 -max_skew 40 -repair_clock_nets
export CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_SRAM_LEAD = 30
export CTS_SRAM_LEAF_SIZE = 24
export CTS_HANG_REACH = 150
export CTS_SRAM_REACH = 300
export CTS_FEEDER_SPACING = 60
export CTS_HANG_TRIALS = 20
export CTS_FEEDER_BUFFER = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# Scan chains ordered on the built tree: a step to a leaf clocked more than SCAN_ORDER_SKEW ps later at
# the fast corner needs hold buffers, so it counts SCAN_ORDER_PENALTY um of extra wire. A step between
# leaves whose clock paths part three or more stages up needs them too, so each stage beyond the first
# that the two paths do not share counts SCAN_ORDER_FORK_PENALTY um.
export SCAN_ORDER_SKEW = 0
export SCAN_ORDER_PENALTY = 50
export SCAN_ORDER_FORK_PENALTY = 25
