# READ SELECT COLUMNS
# The two SRAMs of a pair face each other across their channel, and bit i
# of both read ports stands at the same height, with a read pin on every M4
# track of the 12 um span. The placer put each bit's select gates and read
# data register beside the west SRAM, so the east SRAM's 256 read nets
# crossed the whole channel where M4 holds only pins: the global route
# overflowed at the channel's mouth and the detailed route did not converge.
# Each bit's select gates and register are set on its own row halfway
# between the two pins, so that one M4 track serves both read nets, and
# held there through global placement.
source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl

set block [ord::get_db_block]
set column_width 20.0
set lane_width 7.0
set site_width 0.054
set row_height 0.27
set core_bottom [microns [[$block getCoreArea] yMin]]

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The gates fed by a read pin, and what they feed, up to the first register.
proc read_cells { net } {
  set cells {}
  set front [signal_loads $net]
  for { set depth 0 } { $depth < 3 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach inst $front {
      if { [lsearch -exact $cells $inst] >= 0 } {
        continue
      }
      lappend cells $inst
      if { [[$inst getMaster] isSequential] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend next {*}[signal_loads [$iterm getNet]]
        }
      }
    }
    set front $next
  }
  return $cells
}

proc pin_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# SRAM PAIRS
# The SRAMs of a pair stand at the same height.
set pairs [dict create]
foreach inst [macros_of fakeram7_64x256] {
  dict lappend pairs [lindex [$inst getOrigin] 1] $inst
}

set held {}
set ::escape_blockages {}
dict for { origin_y pair } $pairs {
  lassign [lsort -command { apply { { a b } {
    expr { [lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0] } } } } $pair] west east

  # Bits by row, from the west SRAM's read pins.
  set rows [dict create]
  foreach west_pin [$west getITerms] {
    set name [[$west_pin getMTerm] getName]
    if { ![string match rd_out* $name] } {
      continue
    }
    set east_pin [$east findITerm $name]
    if { [$west_pin getNet] == "NULL" || [$east_pin getNet] == "NULL" } {
      continue
    }
    lassign [pin_center $west_pin] west_x pin_y
    set east_x [lindex [pin_center $east_pin] 0]
    set cells [read_cells [$west_pin getNet]]
    foreach inst [read_cells [$east_pin getNet]] {
      if { [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
    set row [expr { int(($pin_y - $core_bottom) / $row_height) }]
    dict lappend rows $row [list [expr { ($west_x + $east_x) / 2.0 }] $cells]
  }

  # ESCAPE LANES
  # With the columns alone, the sequence-check table packed against the west
  # SRAM's pin edge, and global routing overflowed 1,615 there, where every
  # M4 track is a pin. No cell but the columns' stands within a lane's width
  # of a pin edge across the SRAMs' data pins while the cells are spread.
  set data_bottom 1e9
  set data_top -1e9
  foreach iterm [$west getITerms] {
    if { [regexp {^(rd_out|wd_in)} [[$iterm getMTerm] getName]] } {
      set pin_y [lindex [pin_center $iterm] 1]
      set data_bottom [expr { min($data_bottom, $pin_y) }]
      set data_top [expr { max($data_top, $pin_y) }]
    }
  }
  set west_edge [microns [[$west getBBox] xMax]]
  set east_edge [microns [[$east getBBox] xMin]]
  foreach { lane_left lane_right } [list $west_edge [expr { $west_edge + $lane_width }] \
      [expr { $east_edge - $lane_width }] $east_edge] {
    set blockage [odb::dbBlockage_create $block [dbu $lane_left] [dbu [expr { $data_bottom - 0.5 }]] \
      [dbu $lane_right] [dbu [expr { $data_top + 0.5 }]]]
    $blockage setSoft
    lappend ::escape_blockages $blockage
  }

  # Each row's bits share the column's width evenly, cells west to east in
  # the order of the path from the pins.
  dict for { row bits } $rows {
    set slot [expr { $column_width / [llength $bits] }]
    set y [dbu [expr { $core_bottom + $row * $row_height }]]
    set index 0
    foreach bit $bits {
      lassign $bit middle cells
      set x [expr { $middle - $column_width / 2.0 + $index * $slot }]
      foreach inst $cells {
        $inst setLocation [dbu [snap_down $x $site_width]] $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr { $x + [microns [[$inst getMaster] getWidth]] }]
      }
      incr index
    }
  }
}
utl::info FLW 1 "Read select columns: [llength $held] cells held for global placement."
set ::read_column_cells $held
