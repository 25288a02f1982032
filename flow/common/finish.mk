# CLOCK TREE
# Margins are in the kit's picoseconds.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export GATE_SKEW_PS = 25
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# More rip-up rounds than the stock 30, because the SRAM channels' mouths
# are the last cells to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# REPORTS
export SKIP_REPORT_METRICS = 1
