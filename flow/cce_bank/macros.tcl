source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl

# SRAM ROWS
# The four grant SRAMs fill the top edge as two facing pairs, and the two
# status SRAMs stand in the bottom corners facing inward. Over an SRAM only
# M5 is free, and it runs north and south, so no wire can cross a row
# sideways. No logic therefore stands level with an SRAM except in the grant
# channels, which open into the band across the middle and hold the cells at
# their pins.
#
#   | grant 2 MY | channel | grant 4 R0 | grant 3 MY | channel | grant 5 R0 |
#   |                          logic band, pins east                        |
#   | status 0   |                  logic                     | status 1   |
#
# The bottom row is flipped, so that every SRAM's read data pins are at its
# edge nearest the band.
set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
lassign [macro_size fakeram_256x64] width height
set halo {1.0 1.0 1.0 1.0}

set top_y [snap_down [expr { $top - $height }] 0.048]
# A flipped SRAM's pins fall half an M4 pitch off the tracks (offset
# 0.012, pitch 0.048) unless its origin is 0.024 past the grid, and the
# detailed router then cannot reach them.
set bottom_y [expr { [snap_up $bottom 0.048] + 0.024 }]
set channel [expr { ($right - $left - 4 * $width) / 2 }]
set west_x $left
set east_x [snap_down [expr { $right - $width }] 0.054]
set pair_x [snap_down [expr { $left + $width + $channel }] 0.054]
set second_pair_x [snap_up [expr { $pair_x + $width }] 0.054]

lassign [macros_of fakeram_256x64] status0 status1 grant2 grant3 grant4 grant5
place_block $grant2 $west_x $top_y MY $halo
place_block $grant4 $pair_x $top_y R0 $halo
place_block $grant3 $second_pair_x $top_y MY $halo
place_block $grant5 $east_x $top_y R0 $halo
place_block $status0 $west_x $bottom_y R180 $halo
place_block $status1 $east_x $bottom_y MX $halo
