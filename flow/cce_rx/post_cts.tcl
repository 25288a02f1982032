# CLOCK GATE PLACEMENT
set moved 0
set farthest 0
foreach { inst location orient } $::placed_gates {
  lassign $location x y
  lassign [$inst getLocation] tree_x tree_y
  set distance [expr { abs($tree_x - $x) + abs($tree_y - $y) }]
  if { $distance > 0 } {
    incr moved
    set farthest [expr { max($farthest, $distance) }]
    $inst setLocation $x $y
    $inst setOrient $orient
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
utl::info FLW 941 "$moved small clock gates given back their placed positions, farthest [format %.1f [expr { double($farthest) / $dbu }]] um away."

# OTHER CELL PLACEMENT
set returned 0
foreach { inst location orient } $::placed_cells {
  if { [$inst getLocation] != $location || [$inst getOrient] != $orient } {
    $inst setLocation {*}$location
    $inst setOrient $orient
    incr returned
  }
}
utl::info FLW 949 "$returned other cells given back their positions from before the tree."

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
