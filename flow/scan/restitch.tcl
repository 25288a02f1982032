# SCAN ORDER AFTER THE TREE
# A chain stitched in placement order steps between leaves of the clock tree
# and between clock gates at almost every flop, and each step is a shift path
# with no logic on it. At the fast corner those steps took 1,204 of the
# receive partition's 2,165 hold cells. Here every chain is stitched again
# with the flops of one leaf net together, so that a chain changes leaf only
# once per leaf. Leaves are taken in placement order of their centers and
# flops within a leaf nearest first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The flop whose scan input hangs on a net, through buffers.
proc next_on_chain { net } {
  set pending [list $net]
  for { set step 0 } { $step < 64 && [llength $pending] > 0 } { incr step } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] == "SI" } {
        return $inst
      }
      if { [string match BUF* $master] || [string match HB* $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# The net that the port's pin buffer drives, or the port's own net.
proc port_inner_net { port } {
  set net [$port getNet]
  set loads [scan_loads $net]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Boustrophedon order of items {name x y}, in bands of the given height,
# from the band and the end nearest the start point.
proc serpentine { items band start } {
  set by_band [dict create]
  foreach item $items {
    dict lappend by_band [expr { [lindex $item 2] / $band }] $item
  }
  set bands [lsort -integer [dict keys $by_band]]
  if { abs([lindex $bands end] * $band - [lindex $start 1]) < abs([lindex $bands 0] * $band - [lindex $start 1]) } {
    set bands [lreverse $bands]
  }
  set first [lsort -integer -index 1 [dict get $by_band [lindex $bands 0]]]
  set rightward [expr { abs([lindex $first 0 1] - [lindex $start 0]) <= abs([lindex $first end 1] - [lindex $start 0]) }]
  set order {}
  foreach key $bands {
    set row [lsort -integer -index 1 [dict get $by_band $key]]
    if { !$rightward } {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 0]
    }
    set rightward [expr { !$rightward }]
  }
  return $order
}

set band [expr { round($::env(SCAN_BAND_HEIGHT) * $dbu) }]
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set first_net [port_inner_net $scan_in]

  # THE CHAIN AS STITCHED
  set members {}
  set net $first_net
  while { 1 } {
    set flop [next_on_chain $net]
    if { $flop == "NULL" } {
      break
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if { [llength $members] > 100000 } {
      utl::error FLW 971 "Chain $chain does not end."
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 972 "Chain $chain has no flops."
  }
  set old_last_net $net

  # The chain's end reaches scan_out through the pin's buffers, if any.
  set out_pin $scan_out
  set net [$scan_out getNet]
  for { set step 0 } { $step < 16 && $net != $old_last_net } { incr step } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set out_pin [[$driver getInst] findITerm A]
    set net [$out_pin getNet]
  }
  if { $net != $old_last_net } {
    utl::error FLW 973 "Chain $chain does not end on scan_out\[$chain\]."
  }

  # NEW ORDER
  set leaves [dict create]
  set wire_before 0
  set previous [center_of [lindex $members 0]]
  foreach flop $members {
    set here [center_of $flop]
    set wire_before [expr { $wire_before + [distance $previous $here] }]
    set previous $here
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set start [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set centers {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [center_of $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centers [list $leaf [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
  }
  set order {}
  set here $start
  foreach leaf [serpentine $centers $band $start] {
    set left [dict get $leaves $leaf]
    while { [llength $left] > 0 } {
      set best 0
      set best_distance [distance $here [center_of [lindex $left 0]]]
      for { set i 1 } { $i < [llength $left] } { incr i } {
        set d [distance $here [center_of [lindex $left $i]]]
        if { $d < $best_distance } {
          set best $i
          set best_distance $d
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set here [center_of $flop]
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order end] getName]] } {
    for { set i [expr { [llength $order] - 2 }] } { $i >= 0 } { incr i -1 } {
      if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $i] getName]] } {
        set order [linsert [lreplace $order $i $i] end [lindex $order $i]]
        break
      }
    }
  }

  # CONNECT
  set wire_after 0
  set previous_net $first_net
  set previous [center_of [lindex $order 0]]
  foreach flop $order {
    set here [center_of $flop]
    set wire_after [expr { $wire_after + [distance $previous $here] }]
    set previous $here
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $previous_net

  utl::info FLW 974 [format "Scan chain %d: %d flops on %d leaves, chain wire %.0f um, was %.0f um." \
    $chain [llength $order] [dict size $leaves] [expr { double($wire_after) / $dbu }] [expr { double($wire_before) / $dbu }]]
}

# PORT BUFFERS
# A chain that met its scan port without a buffer now starts or ends on a
# flop, whose output also feeds logic at the end, so the port gets a buffer
# of its own. The scan_in buffer also carries the port's hold path, which
# missed by 4 ps at the fast corner straight into a flop.
proc buffer_port { port name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set port_net [$port getNet]
  set inner_net [odb::dbNet_create $block "${name}_chain"]

  # The port keeps its net, which carries the port's name in the netlist.
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if { [$port getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 976 "[$port getName] buffered."
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [scan_driver [$scan_out getNet]]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    buffer_port $scan_out "scan_out_$chain"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$scan_in getNet]]
  if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    buffer_port $scan_in "scan_in_$chain"
  }
}

# Buffers that served only a scan input before are left driving nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net != "NULL" && ([llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 975 "$removed buffers left without loads by the new order removed."
