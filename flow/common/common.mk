export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/$(DESIGN_NAME).sdc
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
export FLOW_SDC_FILE = $(SDC_FILE)

# SYNTHESIS
# The first Vt gives the flops, tie cells and clock buffers. Synthesis is
# timed at the slow corner, so that ABC sizes for the corner that binds.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS = 8

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
export SCAN_FLOP_MAP = DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
                       DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R \
                       DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl

# ABC buffers about one cell in seven for fanout before any placement. They
# are taken out at the floorplan and the resizer buffers what still needs it.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PLACE_REPAIR_PASSES = 1000
export PLACE_STAGE = 3_place
export TRIAL_ROUTE = 1

# CLOCK TREE, ROUTING AND REPORTS
# Kept apart, so that a change there restarts a level at its clock tree.
include $(PROJECT_ROOT)/flow/common/finish.mk
