# CELLS OVER MACROS
# The resizer puts long-wire buffers on the Steiner path of their net, and
# that path can cross an SRAM or a partition. The legalizer looks for a site
# only within 500 sites and 100 rows, which the middle of a 33 x 47 um SRAM
# or of a partition is beyond (DPL-0036), and it can also land past the
# core's edge. Each standard cell over a macro or outside the core is
# therefore moved to the nearest row that can hold it, before every
# detailed_placement of the stage that sources this file.
proc ::move_cells_off_macros { } {
  set block [ord::get_db_block]

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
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
    set x1 [$box xMax]
    set y1 [$box yMax]
    set over [expr { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] }]
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if { $x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1 } {
        set over 1
        break
      }
    }
    if { !$over } {
      continue
    }

    set width [$master getWidth]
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
  puts "Cells moved off macros and into the core: $moved, farthest [format %.1f [expr { double($farthest) / $dbu }]] um"
}

# The flow's scripts call detailed_placement themselves, so it is wrapped
# once a session.
if { [info commands ::stock_detailed_placement] == "" } {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    move_cells_off_macros
    ::stock_detailed_placement {*}$args
  }
}
