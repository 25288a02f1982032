source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/cce_top/macros.tcl
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set middle_y [expr { ([microns [$die yMin]] + [microns [$die yMax]]) / 2 }]

# WEST
# Events enter in the upper half, beside the strip of input registers.
# Received words leave in the lower half from the height of the receive
# partition's own pins, status words lowest, so that their wires over the
# lower banks stay short.
set rx [lindex [macros_of cce_rx] 0]
place_pin_column west M4 [expr { $middle_y + 4.0 }] 0.192 {
  {gnt_valid gnt_ready gnt_peer* gnt_flow*}
  {fst_valid fst_ready fst_peer* fst_flow* fst_status}
}
set rx_outputs_y [microns [[[$rx findITerm esq_valid] getBBox] yMin]]
place_pin_column west M4 $rx_outputs_y 0.192 {
  {esq_valid esq_ready esq_entry*}
  {icm_valid icm_ready icm_entry*}
}

# EAST
# The fabric receive pins stand level with the receive partition's own, and
# the transmit pins beside the packer's beat registers above it.
place_pins_level_with $rx east M4 {frx_*}
place_pin_column east M4 [expr { [microns [[$rx getBBox] yMax]] + 12.0 }] 0.192 {
  {ftx_valid ftx_ready ftx_sop ftx_dest*}
  {ftx_data*}
}

# NORTH
# Clocks, resets, ring and scan enter at the middle of the north edge. The
# clock root there is about equally far from the banks' clock pins in the
# spine, the receive partition's and the packer's beat registers at the east
# edge, so that no branch of the tree is much longer than the others.
set die_middle_x [expr { ([microns [$die xMin]] + [microns [$die xMax]]) / 2 }]
set groups {
  {clk rst_n}
  {ring_clk ring_rst_n}
  {ring_in_valid ring_in_data*}
  {ring_out_valid ring_out_data*}
  {scan_en scan_in*}
  {scan_out*}
}
set count [llength [ports_matching [concat {*}$groups]]]
place_pin_column north M5 [expr { $die_middle_x - 0.096 * $count }] 0.192 $groups

check_pins_placed
