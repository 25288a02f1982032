source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl

# Every pin stands on the logic band across the middle, since the SRAMs
# close the partition's routing layers above and below it. The band starts
# above the lower SRAMs' halo. No pin is on the south edge, which the top
# keeps free for the received status words.
lassign [macro_size fakeram7_64x256] sram_width sram_height
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set band_bottom [expr { [snap_up $core_bottom 0.048] + $sram_height + 1.5 }]

# EAST
# The fabric beats enter the east edge at the foot of the band.
place_pin_column east M4 $band_bottom 0.096 {
  {frx_valid frx_ready frx_sop}
  {frx_data*}
}

# WEST
# Received words leave the west edge at the foot of the band, status words
# lowest, nearest the south edge. Clocks, resets, ring, scan and the resync
# commands stand above them.
set next [place_pin_column west M4 $band_bottom 0.096 {
  {esq_valid esq_ready}
  {esq_entry*}
  {icm_valid icm_ready}
  {icm_entry*}
}]
place_pin_column west M4 [expr { $next + 2.0 }] 0.192 {
  {resync_valid resync_mark resync_request}
  {resync_peer*}
  {refresh}
  {core_reset clk}
  {ring_clk ring_reset}
  {ring_in_valid ring_in_data*}
  {ring_out_valid ring_out_data*}
  {scan_en scan_in* scan_out*}
}

check_pins_placed
