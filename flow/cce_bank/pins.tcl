source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl

# SPINE EDGE
# Every pin is on the east edge, which faces the spine in u_bank0, within the
# band between the SRAM rows. From the bottom up: the cell bus and the
# non-empty flags, then the packer's read, the clocks, the events and resync
# commands, and the ring and scan.
lassign [macro_size fakeram_256x64] sram_width sram_height
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set band_bottom [expr { [snap_up $core_bottom 0.048] + $sram_height + 1.5 }]
place_pin_column east M4 $band_bottom 0.096 {
  {bus_valid bus_sop}
  {bus_data*}
  {nonempty*}
  {read_valid read_peer*}
  {clk core_reset}
  {gnt_valid gnt_ready gnt_peer* gnt_flow*}
  {fst_valid fst_ready fst_peer* fst_flow* fst_status}
  {resync_valid resync_mark resync_request resync_peer*}
  {refresh device_id*}
  {ring_clk ring_reset ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  {scan_en scan_in* scan_out*}
}

check_pins_placed
