source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_trim.tcl

# ROUTED DATABASE
# The level's routed database, copied into this variant's results as
# close_base.odb. The flow's last timing repair worked on global-route
# parasitics, so the misses that extraction finds on the routed wires are
# repaired here.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/close_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set cell_record [eco_record_cells]
set net_record [eco_record_nets]

# FROZEN CELLS
# The clock tree's cells, found as the drivers of clock nets, and the
# partitions and macros. None of them is added, moved or resized here, so
# that the tree keeps its balance. Registers may be resized: holding them
# stops the buffering of nets that they load (RSZ-3006).
proc drives_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc clock_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && [drives_clock_net $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}

proc clock_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend nets $net
    }
  }
  return $nets
}

proc frozen_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || [drives_clock_net $inst] } {
      dict set state [$inst getName] [eco_cell_state $inst]
    }
  }
  return $state
}

set frozen [frozen_state]

# PARASITICS
# The platform's extraction rules hold one process corner, so one SPEF
# serves every timing corner. It is read for each corner by name, because
# read once without a corner it left the fast corner's hold 6 ps off
# sign-off's. Each database is extracted in a session of its own
# (extract_in_own_session in eco.tcl).
proc unannotated_drivers { corner } {
  set scene [sta::find_scene $corner]
  set missing 0
  foreach pin [get_pins -quiet */* -filter "direction == output"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" && ![sta::parasitics_annotated $pin $scene] } {
      incr missing
    }
  }
  return $missing
}

proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    if { [catch { read_spef -corner $corner $spef } message] } {
      utl::error FLW 1021 "The parasitics of corner $corner were not read: $message"
    }
    set missing [unannotated_drivers $corner]
    if { $missing > 0 } {
      utl::error FLW 1022 "$missing routed nets have no parasitics at corner $corner."
    }
  }
}

proc report_slacks { title } {
  utl::report $title
  foreach corner $::env(CORNERS) {
    utl::report [format "  %-6s setup %8.1f ps, total %9.1f ps   hold %8.1f ps, total %9.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::report "  endpoints failing: [sta::endpoint_violation_count max] setup,\
    [sta::endpoint_violation_count min] hold"
}

extract_in_own_session $::env(RESULTS_DIR)/close_base.odb $::env(OBJECTS_DIR)/close_base.spef

# CLOCK TRIM
# The port registers and clock slew of the extracted tree (clock_trim.tcl),
# planned in a session with the slow corner alone, within 10 ps of the port
# skew limit.
set trim_plan $::env(OBJECTS_DIR)/clock_trim.txt
trim_plan_in_own_session $::env(RESULTS_DIR)/close_base.odb $::env(OBJECTS_DIR)/close_base.spef $trim_plan clk 10
remove_fillers

# The incremental route sees the routed wires as its usage, and over a bank
# only M6 and M7 are free, where the global route had left overflow that
# the detailed router cleared. In route-8 it sent the repair's new nets
# round the banks through the spine (setup -1,305 ps after routing). The
# routed design's capacity is taken as unlimited here, so that new nets take
# their direct path, and the detailed router finds the tracks.
set ::incremental_route_args {-infinite_cap}
global_route -start_incremental {*}$::incremental_route_args

# The trim's changes are applied and its buffers legalized ahead of the
# parasitics, whose estimator stops a later repair (EST-0104) after edits
# that it did not see. The nets that the trim changed are estimated once
# the extraction is read, and the tree that the check below holds is the
# trimmed one.
# The router loads the routed design's guides only while every net has
# one, and a delay buffer's new net has none, so they are loaded first
# (route-14's closure stopped on EST-0005).
grt::have_routes
set trimmed [clock_trim_apply $trim_plan]
eco_legalize $cell_record
set frozen [frozen_state]
estimate_parasitics -global_routing
read_parasitics $::env(OBJECTS_DIR)/close_base.spef

# The level's SDC takes its reference registers from the built tree, and
# is read once the parasitics are known.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_nets $trimmed
report_slacks "Extracted slack before repair, the trimmed nets estimated"

# SLEW AND CAPACITANCE
# The routed wires are longer than the global route's, and sign-off found
# scan enable pins over the slew limit on the top that the flow had not
# seen. They are repaired to the same margins as after global routing.
# Clock gates are left free, since a held gate stops the buffering of its
# scan enable net (RSZ-3006 at u_root_gate.u_icg/SE on the top). The check
# of the frozen cells below still fails the stage if one of them changed.
set clock_nets [clock_nets]
set tree_cells {}
foreach inst [clock_cells] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_cells $inst
  }
}
set held [eco_hold [concat $tree_cells $clock_nets]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
estimate_nets [eco_nets_to_route $cell_record $net_record]

# SETUP REPAIR
# Only the logic between registers is resized or buffered. A partition's
# flow SDC bounds scan_en to the ring clock's registers, which no sign-off
# mode does, and the repair of those endpoints can stop (RSZ-3006). A stop
# keeps the moves made so far, and the slack reports below show what is
# left. The pass limit is per endpoint.
#
# The repaired nets are estimated from their global routes until the
# incremental route. Without that estimate the resizer read the new nets as
# bare pins: on route-10's top the stage estimated +10 ps of hold after
# repair, and the extraction after routing gave -0.5 ps. On route-8's top
# the setup estimate read +0.8 ps and the extraction -19.4 ps, so the setup
# repair works to a margin of 25 ps. Hold keeps the flow's margin: at 25 ps
# route-9's top took 1,396 hold buffers, which crowded the spine, and the
# incremental route stalled at 370 violations there.
set close_margin 25
if { [sta::worst_slack -max] < $close_margin } {
  if { [catch { repair_timing -setup -setup_margin $close_margin -repair_tns $::env(TNS_END_PERCENT) -skip_gate_cloning \
    -max_passes 50 -verbose } message] } {
    utl::warn FLW 1027 "Setup repair stopped: $message"
  }
}
eco_release $held
estimate_nets [eco_nets_to_route $cell_record $net_record]

# HOLD REPAIR
# Only the clock nets are held: hold repair inserts buffers alone, and it
# stops (RSZ-3009) when the pin that it must buffer is on a dont_touch cell.
set held [eco_hold $clock_nets]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_release $held

# LEGALIZATION
eco_legalize $cell_record
estimate_nets [eco_nets_to_route $cell_record $net_record]
report_slacks "Estimated slack after repair"

set changed {}
set now [frozen_state]
foreach name [lsort -unique [concat [dict keys $frozen] [dict keys $now]]] {
  if { ![dict exists $frozen $name] || ![dict exists $now $name] \
    || [dict get $frozen $name] != [dict get $now $name] } {
    lappend changed $name
  }
}
if { [llength $changed] > 0 } {
  utl::error FLW 1023 "Repair changed [llength $changed] clock cells or macros, [lindex $changed 0] first."
}

set added 0
set altered 0
foreach inst [eco_changed_cells $cell_record] {
  if { [dict exists $cell_record [$inst getName]] } {
    incr altered
  } else {
    incr added
  }
}
utl::info FLW 1024 "Repair added $added cells and resized or moved $altered."

# ROUTING
# Signal nets that the flow's detailed route left with violations are
# routed again with the repaired ones, from the route's own report.
set route_report $::env(WORK_HOME)/reports/$::env(PLATFORM)/$::env(DESIGN_NAME)/base/5_route_drc.rpt
if { ![file exists $route_report] } {
  utl::error FLW 1028 "The detailed route's report $route_report is missing."
}
set stream [open $route_report]
set violating {}
foreach { match name } [regexp -all -inline {net:(\S+)} [read $stream]] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net != "NULL" && ![$net isSpecial] } {
    lappend violating $net
  }
}
close $stream
set violating [lsort -unique $violating]
utl::info FLW 1029 "[llength $violating] nets with violations in the routed database."

set start [clock seconds]
eco_unroute [lsort -unique [concat [eco_nets_to_route $cell_record $net_record] $violating]]
eco_route
set violations [detailed_route_num_drvs]
utl::info FLW 1025 "Incremental route took [expr { [clock seconds] - $start }] s and left $violations violations."
if { $violations > 0 } {
  utl::error FLW 1026 "The route after repair has $violations violations."
}

# SLACK AFTER ROUTING
# The routed database takes the flow's name only once its parasitics are
# known.
write_db $::env(RESULTS_DIR)/close_routed.odb
extract_in_own_session $::env(RESULTS_DIR)/close_routed.odb $::env(OBJECTS_DIR)/close_routed.spef
read_parasitics $::env(OBJECTS_DIR)/close_routed.spef
report_slacks "Extracted slack after routing"

file rename -force $::env(RESULTS_DIR)/close_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
