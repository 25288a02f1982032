# SUPPLY STACK GAP GUARD
# Sourced before the detailed route (PRE_DETAIL_ROUTE_TCL, which the
# Makefile names for a level that has this script). Each M5 strap pair (VSS,
# then VDD 192 nm east) meets the rails of its net through via stacks whose
# M3 pads stand 102 nm apart, the VSS pads on the VSS rows and the VDD pads
# on the VDD rows. Of the three M3 tracks in that gap, the outer two run
# 3 and 9 nm from the pads of the other rows, so a wire there is legal only
# between pads, and the router must end it in time. In the receive partition
# with the tree stage of 5ae97aa the detailed router left one such wire end,
# on net _02606_ at x 51.102 um, 9 nm from a VDD pad at (51.111, 116.083),
# from its 14th pass to its last, and the route repair stopped there on a
# pin without access point. The gap between the two pad columns of each
# strap pair therefore gets an M3 blockage over the columns' height: one
# track in 150 is lost, and no wire runs beside a pad of another row.
set gap_block [ord::get_db_block]
set gap_layer [[ord::get_db_tech] findLayer M3]
set gap_dbu [$gap_block getDbUnitsPerMicron]
set gap_widest [expr { round(0.12 * $gap_dbu) }]
set gap_pad_tallest [expr { round(0.1 * $gap_dbu) }]

# Pad columns of each supply net: x extent -> lowest and highest y.
foreach net_name { VDD VSS } {
  set columns_$net_name [dict create]
  set net [$gap_block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 1085 "The supply net $net_name is not in the design."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M3" || [$box getDY] > $gap_pad_tallest } {
        continue
      }
      set key [list [$box xMin] [$box xMax]]
      if { [dict exists [set columns_$net_name] $key] } {
        lassign [dict get [set columns_$net_name] $key] low high
        dict set columns_$net_name $key [list [expr { min($low, [$box yMin]) }] [expr { max($high, [$box yMax]) }]]
      } else {
        dict set columns_$net_name $key [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set gap_guards 0
dict for { vss_key vss_span } $columns_VSS {
  lassign $vss_key vss_left vss_right
  dict for { vdd_key vdd_span } $columns_VDD {
    lassign $vdd_key vdd_left vdd_right
    if { $vdd_left > $vss_right && $vdd_left - $vss_right <= $gap_widest } {
      set left $vss_right
      set right $vdd_left
    } elseif { $vss_left > $vdd_right && $vss_left - $vdd_right <= $gap_widest } {
      set left $vdd_right
      set right $vss_left
    } else {
      continue
    }
    set bottom [expr { min([lindex $vss_span 0], [lindex $vdd_span 0]) }]
    set top [expr { max([lindex $vss_span 1], [lindex $vdd_span 1]) }]
    odb::dbObstruction_create $gap_block $gap_layer $left $bottom $right $top
    incr gap_guards
  }
}
if { $gap_guards == 0 } {
  utl::error FLW 1086 "No pair of supply via columns found for the gap guard."
}
utl::info FLW 1087 "$gap_guards M3 blockages in the gaps between the VSS and VDD via columns of the M5 strap pairs."
