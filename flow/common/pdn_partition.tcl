# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins, which the top joins from M6.
# M3 straps run between them and tie the rails together.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.144 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# CHANNEL STRAPS
# A channel between two SRAMs that is narrower than the M5 pitch can miss a
# net's straps. In the bank's west grant channel (5.3 um of rows) both VSS
# straps fell in the SRAM halos, its rails reached the grid only through the
# band at the channel's mouth, and its top row dropped 9.9 mV (1.4%). Where
# a channel of 2 to 12 um has no strap of one net fully over its rows, it
# gets one more M5 pair on its centre line. An M3 pair there does not serve,
# because M3 meets M5 nowhere, and it pushed the stacked vias off the M5
# straps beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set strap_width 0.12
set strap_step 0.192                ;# VSS centre to VDD centre
set strap_pitch 5.4
set strap_offset 1.5
set halo 1.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
proc strap_over { first left right pitch width } {
  set k [expr { ceil(($left + $width / 2 - $first) / $pitch) }]
  return [expr { $first + $k * $pitch + $width / 2 <= $right }]
}
foreach west $macro_boxes {
  foreach east $macro_boxes {
    set gap [expr { [$east xMin] - [$west xMax] }]
    if { $gap < 2 * $dbu || $gap > 12 * $dbu || [$east yMax] <= [$west yMin] || [$east yMin] >= [$west yMax] } {
      continue
    }
    set left [expr { double([$west xMax]) / $dbu + $halo }]
    set right [expr { double([$east xMin]) / $dbu - $halo }]
    set vss_first [expr { $core_left + $strap_offset }]
    set vdd_first [expr { $vss_first + $strap_step }]
    if { [strap_over $vss_first $left $right $strap_pitch $strap_width] \
      && [strap_over $vdd_first $left $right $strap_pitch $strap_width] } {
      continue
    }
    set centre [expr { ($left + $right) / 2 }]
    set offset [expr { $centre - $strap_step / 2 - $core_left }]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
      -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# Every SRAM has its supplies on M4 stripes across its width, met by the M5
# straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
