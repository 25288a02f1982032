source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl

# SRAM PAIRS
# Each pair holds one half of every cell: u_sram0 and u_sram2 the first
# beat, u_sram1 and u_sram3 the second. The two SRAMs of a pair share their
# write data and meet in the read select, so they face each other across a
# channel that holds those registers, and each pair's channel opens into the
# logic band across the middle of the partition. Over an SRAM only M5 is
# free, and it runs north and south, so the band and the two channels are
# one region without islands.
#
#   | u_sram0 MY    | first-beat channel  | u_sram2 R0  |
#   |               logic band, pins west and east      |
#   | u_sram1 R180  | second-beat channel | u_sram3 MX  |
#
# The lower pair is flipped, so that the read data pins of every SRAM are at
# its edge nearest the band. The SRAMs are not turned by 90 degrees: their
# supply stripes on M4 would then run parallel to the M5 straps, which could
# not reach them.
set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
lassign [macro_size fakeram7_64x256] width height
set halo {1.0 1.0 1.0 1.0}

set west_x $left
set east_x [expr { $left + [snap_down [expr { $right - $width - $left }] 0.054] }]
set top_y [snap_down [expr { $top - $height }] 0.048]
# A flipped SRAM's pins fall half an M4 pitch off the tracks (offset
# 0.012, pitch 0.048) unless its origin is 0.024 past the grid, and the
# detailed router then cannot reach them.
set bottom_y [expr { [snap_up $bottom 0.048] + 0.024 }]

lassign [macros_of fakeram7_64x256] first0 second0 first1 second1
place_block $first0 $west_x $top_y MY $halo
place_block $first1 $east_x $top_y R0 $halo
place_block $second0 $west_x $bottom_y R180 $halo
place_block $second1 $east_x $bottom_y MX $halo
