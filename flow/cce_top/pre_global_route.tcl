# CELLS BETWEEN PARTITIONS
# The partitions stand 1.08 um apart, within their row halos, so the gaps
# between them hold no row. A long-wire buffer from the repair after global
# routing stood in the gap between u_bank0 and u_bank2, about 40 um from
# the nearest row and beyond the legalizer's reach (DPL-0036). Every cell
# that stands on no row is moved to the nearest row first.
proc ::move_cells_onto_rows { } {
  set block [ord::get_db_block]
  set core_bottom [[$block getCoreArea] yMin]
  set rows {}
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set row_y [expr { $core_bottom + (($y0 - $core_bottom) / $height) * $height }]
    set on_row 0
    if { [dict exists $segments $row_y] } {
      foreach segment [dict get $segments $row_y] {
        lassign $segment rx0 rx1
        if { $x0 >= $rx0 && $x0 + $width <= $rx1 } {
          set on_row 1
          break
        }
      }
    }
    if { $on_row } {
      continue
    }

    set best ""
    foreach row $rows {
      lassign $row rx0 ry rx1 orient
      if { $rx1 - $rx0 < $width } {
        continue
      }
      set x [expr { min(max($x0, $rx0), $rx1 - $width) }]
      set distance [expr { abs($x - $x0) + abs($ry - $y0) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $x $ry $orient]
      }
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
    set farthest [expr { max($farthest, $distance) }]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "Cells moved onto rows: $moved, farthest [format %.1f [expr { double($farthest) / $dbu }]] um"
}

if { [info commands ::macro_detailed_placement] == "" } {
  rename ::detailed_placement ::macro_detailed_placement
  proc ::detailed_placement { args } {
    move_cells_onto_rows
    ::macro_detailed_placement {*}$args
  }
}

# REPAIR MARGINS
# Besides the scan enable nets (see pre_cts.tcl), route-12's top had 8 pins
# over the 320 ps slew limit at sign-off that the repair after global
# routing had put under 80% of it: _19325_/B1 at 349 ps, on an 88 um net
# from a BUFx2, and repair buffers' inputs at up to 341 ps. The top's repair
# works to 65% of the slew limit, as the receive partition's does.
set ::env(SLEW_MARGIN) 35

# Hold missed by 2.9 ps at the fast corner on 4 scan paths in the packer
# (incoming[89]_reg to present[101]_reg/SI), behind 136 ps of skew between
# two leaves of the root gate's tree, where the repair after global routing
# had met its 10 ps margin: the extraction put those paths at least 13 ps
# below the global-route estimate. The top's repair keeps 20 ps.
set ::env(HOLD_SLACK_MARGIN) 20
