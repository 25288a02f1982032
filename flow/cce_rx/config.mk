export DESIGN_NAME = cce_rx
include $(dir $(DESIGN_CONFIG))../common/common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(shell $(DESIGN_FILES) $(PROJECT_ROOT)/designs/cce_rx.json))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# 105 x 144 um, on the row and site grid. The SRAMs block every routing
# layer of the partition, so the channel between the pairs carries all their
# buses. At 28 um its mouths into the band overflowed 1,122 after the clock
# tree, and at 36.5 um 72. At 126.36 um tall the band between the pairs held
# the sequence table at up to 94% local density, and the detailed route did
# not converge there; the band is 64 rows taller.
export DIE_AREA = 0 0 104.76 143.64
export CORE_AREA = 0.864 0.81 103.896 142.83
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/cce_rx/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/cce_rx/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# With the taller band at 0.62, the sequence table still packed at 80 to 94%
# beside the west SRAMs, and the first detailed route pass left 18,289
# violations there. At 0.52 the route stalled at about 840 after twelve
# passes, in the strip where the tree builder had gathered the table's
# clock gates (see pre_cts.tcl). With the gates kept in place and 0.45 it
# fell to two violations.
export PLACE_DENSITY = 0.45
export PLACE_SETUP_MARGIN = 20
export SCAN_CHAIN_CLOCKS = clk ring_clk
export SCAN_SYNC_FIRST_STAGE = *.meta_reg
export SCAN_BAND_HEIGHT = 5.4
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cce_rx/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cce_rx/post_global_place.tcl

# ROUTING
# The last two violations stood from the 23rd pass to the 34th, at four
# minutes a pass, so the route stops after 22 passes.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/congested_route.tcl
export DETAILED_ROUTE_END_ITERATION = 22

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cce_rx/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cce_rx/post_cts.tcl
export PARTITION_CLOCK_TCL = $(PROJECT_ROOT)/flow/cce_rx/partition_clocks.tcl
