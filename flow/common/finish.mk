# CLOCK TREE
# Margins are in the kit's picoseconds.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export GATE_SKEW_PS = 25
export PORT_GATE_LEAD_PS = 15
export SMALL_GATE_REGISTERS = 12
export SMALL_GATE_CELL = ICGx5_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Kept apart, so that a change there restarts a level at its global route.
include $(PROJECT_ROOT)/flow/common/route.mk

# REPORTS
export SKIP_REPORT_METRICS = 1
