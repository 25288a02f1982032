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
# net's straps. The bank's west grant channel (5.3 um of rows) had no VSS
# strap over it, so its rails reached the grid only at their ends and its
# top row dropped 9.9 mV (1.4%). Each channel of 2 to 12 um gets an M3 pair on
# its centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach west $macro_boxes {
  foreach east $macro_boxes {
    set gap [expr { [$east xMin] - [$west xMax] }]
    if { $gap < 2 * $dbu || $gap > 12 * $dbu || [$east yMax] <= [$west yMin] || [$east yMin] >= [$west yMax] } {
      continue
    }
    set centre [expr { ([$west xMax] + [$east xMin]) / 2.0 }]
    set offset [expr { ($centre - $core_left) / $dbu - 0.117 }]
    add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.144 -pitch 10.8 -offset $offset -number_of_straps 1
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
