source $::env(PROJECT_ROOT)/flow/scan/stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PARTITION SCAN OUTPUTS
# A partition's scan output leaves through the small buffer that its chain
# stitch put at the pin, which the partition's timing view models as a
# stronger driver. In route-15 the top's repair left u_bank2/scan_out[0] to
# drive 180 um of wire, and the flat analysis found 400.9 ps of slew at the
# far end against 320. Each such pin drives a buffer beside it in the top.
set scan_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] || ![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> index] } {
      continue
    }
    set name "scan_out_buffer_[$inst getName]_$index"
    set buffer [odb::dbInst_create $block $scan_buffer_master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    # Just outside the partition's edge nearest the pin.
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gaps [list \
      [expr { $x - [$macro_box xMin] }] [expr { [$macro_box xMax] - $x }] \
      [expr { $y - [$macro_box yMin] }] [expr { [$macro_box yMax] - $y }]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set x [expr { [$macro_box xMin] - [$scan_buffer_master getWidth] }] }
      1 { set x [$macro_box xMax] }
      2 { set y [expr { [$macro_box yMin] - [$scan_buffer_master getHeight] }] }
      3 { set y [$macro_box yMax] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 1062 "$added partition scan outputs buffered beside their pins."

# PORT BUFFERS
# Global placement pulls a port buffer towards the logic that it serves, so
# a port whose logic lies across the die is driven over the whole distance
# by one buffer. The received words come from u_rx on the east side and
# leave on the west edge, and in route-15 esq_entry[20] was driven over
# 195 um from beside u_rx, 3 ps over the slew limit at sign-off, on a net
# that no repair split. A port buffer more than 40 um from its pin is moved
# beside the pin, so that the long wire lies on an internal net, which the
# placement's repair buffers.
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1 } {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set buffer [$iterm getInst]
  set master [$buffer getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lassign [$buffer getLocation] x y
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  if { $distance <= 40 * $dbu } {
    continue
  }
  set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  incr moved
  utl::info FLW 1060 [format "%s: port buffer moved %.0f um to its pin." [$port getName] [expr { double($distance) / $dbu }]]
}
utl::info FLW 1061 "$moved port buffers moved beside their pins."
