export DESIGN_NAME = cce_top
include $(dir $(DESIGN_CONFIG))../common/common.mk

# The partitions are hardened on their own and stand here as black boxes.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(shell $(DESIGN_FILES) $(PROJECT_ROOT)/designs/cce_top.json))
export SYNTH_BLACKBOXES = cce_bank cce_rx

# The SRAM views are read only so that the partitions' RTL, which names the
# macros, elaborates before it is boxed.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# PARTITION VIEWS
# Kept out of ADDITIONAL_LIBS, so that a new view does not synthesize the
# top again.
PARTITION_VIEWS = $(PROJECT_ROOT)/build/cce_bank/cce_bank $(PROJECT_ROOT)/build/cce_rx/cce_rx
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export SLOW_LIB_FILES += $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES += $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export TYPICAL_LIB_FILES += $(addsuffix _typical.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/cce_bank/final.gds $(PROJECT_ROOT)/build/cce_rx/final.gds

# FLOORPLAN
# Banks in a 2 x 2 around the spine, the receive partition low in the east
# column with the packer above it, and a strip along the west edge for the
# event input registers. The sizes follow the partitions' own floorplans.
export DIE_AREA = 0 0 309.096 257.04
export CORE_AREA = 1.08 1.08 308.016 255.96
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# The partitions are placed with the pins, which line up with theirs.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/cce_top/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/cce_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export WEST_STRIP_WIDTH = 11.88
export SPINE_WIDTH = 12.0
export EAST_CHANNEL_WIDTH = 12.0
# Rows between the receive partition and the east edge, for the fabric
# receive ports' buffers, which stood 60 um away without them.
export EAST_STRIP_WIDTH = 4.32

# PLACEMENT
export PLACE_DENSITY = 0.55
export PLACE_SETUP_MARGIN = 20
export SCAN_CHAIN_CLOCKS = clk ring_clk
export SCAN_SYNC_FIRST_STAGE = *.meta_reg
export SCAN_BAND_HEIGHT = 10.8
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cce_top/global_place.tcl
# Buffers on long wires over the partitions are moved off them before
# legalizing.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/legalize.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cce_top/pre_cts.tcl
export PARTITION_CLOCK_TCL = $(PROJECT_ROOT)/flow/cce_top/partition_clocks.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cce_top/post_cts.tcl

# ROUTING
# Nets that cross a bank have only M6 and M7 there, and the router's
# congestion rounds send them round the banks instead: after 30 rounds the
# worst setup path read -569 ps at the global route, behind a data net of
# 80 fF, against -42 ps after three.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/cce_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/congested_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/cce_top/final_rc.tcl
