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
proc clock_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && [eco_drives_clock $inst] } {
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
    if { [[$inst getMaster] isBlock] || [eco_drives_clock $inst] } {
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

# The incremental route takes the routed wires as its usage. With the
# capacity taken as unlimited, route-14's closure sent the repair's new nets
# through the spine that the base route had filled, and its detailed route
# stood at 2,822 violations there. The router now keeps to the capacity, and
# a net that it sends round takes its delay into the next round's repair.
set ::incremental_route_args {}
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

# REPAIR
# The routed wires are longer than the global route's, and sign-off found
# scan enable pins over the slew limit on the top that the flow had not
# seen. The extraction is what sign-off reads, so slew and capacitance are
# repaired to a margin of 10%, not the 35% that covers the global route's
# estimate: route-14's closure took 161 slew buffers at 35%.
# Clock gates are left free, since a held gate stops the buffering of its
# scan enable net (RSZ-3006 at u_root_gate.u_icg/SE on the top). The check
# of the frozen cells below still fails the stage if one of them changed.
#
# Only the logic between registers is resized or buffered for setup. A
# partition's flow SDC bounds scan_en to the ring clock's registers, which
# no sign-off mode does, and the repair of those endpoints can stop
# (RSZ-3006). A stop keeps the moves made so far, and the slack reports
# show what is left. The pass limit is per endpoint.
#
# The repaired nets are estimated from their global routes until the
# incremental route. Without that estimate the resizer read the new nets as
# bare pins: on route-10's top the stage estimated +10 ps of hold after
# repair, and the extraction after routing gave -0.5 ps. On route-8's top
# the setup estimate read +0.8 ps and the extraction -19.4 ps, so the setup
# repair works to a margin of 25 ps. Hold keeps the flow's margin: at 25 ps
# route-9's top took 1,396 hold buffers, which crowded the spine, and the
# incremental route stalled at 370 violations there.
set close_slew_margin 10
set close_margin 25
proc close_repair { cell_record net_record { setup_args {} } } {
  set clock_nets [clock_nets]
  set tree_cells {}
  foreach inst [clock_cells] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      lappend tree_cells $inst
    }
  }
  set held [eco_hold [concat $tree_cells $clock_nets]]
  repair_design -slew_margin $::close_slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
  estimate_nets [eco_nets_to_route $cell_record $net_record]

  if { [sta::worst_slack -max] < $::close_margin } {
    if { [catch { repair_timing -setup -setup_margin $::close_margin -repair_tns $::env(TNS_END_PERCENT) \
      -skip_gate_cloning -max_passes 50 -verbose {*}$setup_args } message] } {
      utl::warn FLW 1027 "Setup repair stopped: $message"
    }
  }
  eco_release $held
  estimate_nets [eco_nets_to_route $cell_record $net_record]

  # Only the clock nets are held: hold repair inserts buffers alone, and it
  # stops (RSZ-3009) when the pin that it must buffer is on a dont_touch
  # cell. The kit's hold cells are free here, as after the tree: with
  # BUFx2 alone, route-15's closure took 516 buffers for 331 endpoints.
  set held [eco_hold $clock_nets]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $::env(DONT_USE_CELLS)
  eco_release $held

  eco_legalize $cell_record
  estimate_nets [eco_nets_to_route $cell_record $net_record]
  report_slacks "Estimated slack after repair"

  set changed {}
  set now [frozen_state]
  foreach name [lsort -unique [concat [dict keys $::frozen] [dict keys $now]]] {
    if { ![dict exists $::frozen $name] || ![dict exists $now $name] \
      || [dict get $::frozen $name] != [dict get $now $name] } {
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
}

# A round is done when the extraction meets setup and hold at both corners
# and no pin is over its slew or capacitance limit.
proc close_is_met { } {
  foreach corner $::env(CORNERS) {
    if { [sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0 } {
      return 0
    }
  }
  return [expr { [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 }]
}

proc close_route { cell_record net_record extra_nets round } {
  set start [clock seconds]
  eco_unroute [lsort -unique [concat [eco_nets_to_route $cell_record $net_record] $extra_nets]]
  eco_route $cell_record
  set violations [detailed_route_num_drvs]
  utl::info FLW 1025 "Round $round: incremental route took [expr { [clock seconds] - $start }] s and left\
    $violations violations."
  if { $violations > 0 } {
    utl::error FLW 1026 "The route after repair has $violations violations."
  }

  # The routed database takes the flow's name only once its parasitics are
  # known.
  write_db $::env(RESULTS_DIR)/close_routed.odb
  extract_in_own_session $::env(RESULTS_DIR)/close_routed.odb $::env(OBJECTS_DIR)/close_routed.spef
  read_parasitics $::env(OBJECTS_DIR)/close_routed.spef
  report_slacks "Round $round: extracted slack after routing"
  utl::report "  pins over their limit: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] capacitance"
}

# FIRST ROUND
# Signal nets that the flow's detailed route left with violations are
# routed again with the repaired ones, from the route's own report.
close_repair $cell_record $net_record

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
close_route $cell_record $net_record $violating 1

# LATER ROUNDS
# What the extraction after the route still finds is repaired again, on the
# routed wires, up to two more rounds. Clean-1's closure read the very
# misses that sign-off then found, and stopped there.
for { set round 2 } { $round <= 3 && ![close_is_met] } { incr round } {
  set round_cells [eco_record_cells]
  set round_nets [eco_record_nets]
  remove_fillers
  global_route -start_incremental {*}$::incremental_route_args

  # After the detailed route the router's global routes no longer cover
  # every net, and the resizer, which builds its buffer trees from them,
  # stopped on route-15's second round (RSZ-0074). It builds them from the
  # placement here, and the extraction is read again over that estimate.
  estimate_parasitics -placement
  read_parasitics $::env(OBJECTS_DIR)/close_routed.spef

  # The resizer's buffer removal crashed (signal 11 in UnbufferMove) in
  # route-15's second round, so the later rounds only size and insert.
  close_repair $round_cells $round_nets -skip_buffer_removal
  close_route $round_cells $round_nets {} $round
}
if { ![close_is_met] } {
  utl::warn FLW 1030 "The closure ends with misses on the extraction, which sign-off will report."
}

file rename -force $::env(RESULTS_DIR)/close_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
