# Shared flow settings

export PLATFORM = asap7
WEAVER_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export WEAVER_ROOT

# Synthesis
# Map at the slow corner, without the stock adder cells and without the
# ABC pass inside synth. At this size the stock settings gave slower
# arithmetic and long repair.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export VERILOG_FILES = $(addprefix $(WEAVER_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WEAVER_ROOT)/$(DESIGN_JSON)))

# Threshold voltages
# LVT comes first, so flops, taps, fill and clock buffers are LVT. SLVT is
# barred at synthesis by the Makefile and left to timing repair.
export ASAP7_USE_VT = LVT RVT SLVT

# Analysis corners
# The flow repairs at slow and fast. The typical libraries serve only the
# partition's typical view, which the top's sign-off reads.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)

# Leave out the stock metric reports, about half a minute a stage
export SKIP_REPORT_METRICS = 1

# Per-block setup, read after the design in every stage
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/setup.tcl

# Floorplan
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export TIE_SEPARATION = 5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WEAVER_ROOT)/flow/lib/stitch_hook.tcl
export POST_RESIZE_TCL = $(WEAVER_ROOT)/flow/lib/connect_hook.tcl
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Timing repair
# Liberty limits slew to 0.32 ns at every corner, but the flow repairs at
# the slow corner, where the routed partition's second run met the limit
# and still read 0.325 and 0.345 ns at TT and FF on one 53-load net. The
# margins keep the repair 20% inside the limits. The setup margin covers
# the loss from the repair after the tree to the routed parasitics, which
# was 9 ps on the partition's reset input in the same run
# (runs/13_partition_route.rst).
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Port budgets are read from the propagated tree, so the timing repair after
# the tree runs from eco.tcl with the SDC read again. ORFS unsets SDC_FILE
# by then, so the path is passed on as FLOW_SDC.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/eco.tcl
export FLOW_SDC = $(SDC_FILE)
