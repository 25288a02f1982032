source $::env(SCRIPTS_DIR)/load.tcl
set summary [open $::env(WORK_HOME)/place_report.txt w]

proc record { key value } {
  puts $::summary "$key $value"
  utl::report "$key $value"
}

load_design $::env(PLACE_STAGE).odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A global placement is legalized here, so that the cells sit on the rails
# that the grid check follows, and kept as the level's placed database.
if { $::env(PLACE_STAGE) == "3_3_place_gp" } {
  detailed_placement
  write_db $::env(WORK_HOME)/placed.odb
}

# CONSTRAINTS
# The project's SDC is read again, as the flow wrote it back resolved.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set sdc_log [utl::teeStringEnd]
record constraints_matching_nothing \
  [regexp -all -line {^\[WARNING STA-\d+\] .*(not found\.|no valid objects)} $sdc_log]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [utl::teeStringEnd]
set unconstrained 0
if { [regexp {Warning: There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> count] } {
  set unconstrained $count
}
record unconstrained_endpoints $unconstrained
set unclocked 0
if { [regexp {Warning: There (?:is|are) (\d+) unclocked register} $setup_log -> count] } {
  set unclocked $count
}
record unclocked_registers $unclocked

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 941 "Macro $name is [$inst getPlacementStatus], not fixed."
    incr illegal
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 942 "Macro $name lies outside the core."
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    utl::warn FLW 943 "Macro $name is off the manufacturing grid."
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 944 "Macro $name overlaps [$other getName]."
      incr illegal
    }
  }
  lappend macros $inst
}
record macros [llength $macros]
record illegal_macros $illegal

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt } message] } {
    utl::warn FLW 945 "Grid check of $net_name failed: $message"
    incr unconnected
  }
}
record unconnected_supply_pins $unconnected

# UTILIZATION
# Standard cells with taps and buffers over the core less the SRAM footprints.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
record cells $cells
record cell_area_um2 [format %.1f $cell_area]
record core_area_um2 [format %.1f $core_area]
record utilization_pct [format %.1f [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

# TIMING
# The flow times scan_en as a functional input, so its tree leads the flow
# figures. The functional ones hold it low, as sign-off's func mode does.
proc record_timing { stage } {
  foreach corner $::env(CORNERS) {
    set wns [sta::worst_negative_slack -scene $corner -max]
    set tns [sta::total_negative_slack -scene $corner -max]
    record ${stage}_wns_${corner}_ps [format %.1f $wns]
    record ${stage}_tns_${corner}_ps [format %.1f $tns]
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    set wns [sta::worst_negative_slack -scene $corner -max]
    set tns [sta::total_negative_slack -scene $corner -max]
    record ${stage}_func_wns_${corner}_ps [format %.1f $wns]
    record ${stage}_func_tns_${corner}_ps [format %.1f $tns]
  }
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
record_timing place
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/place_func_paths.rpt
unset_case_analysis [get_ports scan_en]

# TRIAL GLOBAL ROUTE
if { $::env(TRIAL_ROUTE) } {
  set congestion $::env(REPORTS_DIR)/place_congestion.rpt
  file delete $congestion
  utl::teeStringBegin
  # The level's own congestion rounds: the top's route takes five, and 30
  # held its placement report for over 20 minutes.
  set rounds 30
  regexp -- {-congestion_iterations\s+(\d+)} $::env(GLOBAL_ROUTE_ARGS) match rounds
  global_route -allow_congestion -congestion_iterations $rounds -congestion_report_file $congestion
  set route_log [utl::teeStringEnd]
  set overflow 0
  if { [file exists $congestion] } {
    set report [open $congestion]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
      incr overflow $count
    }
    close $report
  }
  if { $overflow == 0 && [string match *GRT-0115* $route_log] } {
    utl::warn FLW 946 "The router reports congestion but no congested cell was read."
    set overflow -1
  }
  record route_overflow $overflow
  estimate_parasitics -global_routing
  record_timing route
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/route_func_paths.rpt
}

close $summary
