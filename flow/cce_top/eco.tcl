source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# BASE DATABASE
# The routed base top, copied into this variant's results as eco_base.odb.
# The fabric ports are timed at the ECO's budget, which the SDC takes from
# FABRIC_DELAY.
if { ![info exists ::env(FABRIC_DELAY)] } {
  utl::error FLW 980 "The ECO needs FABRIC_DELAY, its fabric port budget."
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_record [eco_record_cells]
set net_record [eco_record_nets]

# CELL KINDS
proc is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { [regexp {^(BUF|HB)} [$master getName]] && [$master findMTerm A] != "NULL" \
    && [$master findMTerm Y] != "NULL" }]
}

# Registers, latches and the clock tree's cells (eco_is_clock_cell in
# eco.tcl) are not changed here, and the route's retry after a pin without
# access point moves none of them either.
set ::eco_fixed_cell eco_is_clock_cell

# FIRST ROUND
# The status pins move, their old route goes and their port buffers follow
# them. Global routes of the changed nets then give the repair below its
# parasitics: the estimator refuses odb edits made after its estimate.
remove_fillers
global_route -start_incremental

# STATUS PINS
# The received status words leave the south edge below the channel between
# the receive partition and the bank west of it, the edge nearest to the
# partition's own esq_* pins. They stand on M5 off the channel's supply
# straps, spread evenly over the slots of the widest pitch that holds them
# all, and in the order of the partition's pins from the bottom up, taken
# from east to west, so that their wires turn down the channel without
# crossing. The east strip left the channel 7.7 um wide, which holds 74
# slots at 0.096 um, so the last resort is every free M5 track.
set rx [lindex [macros_of cce_rx] 0]
set rx_box [$rx getBBox]
set status_ports [ports_matching {esq_valid esq_ready esq_entry*}]

set channel_west [$die xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && $inst != $rx && [$box xMax] <= [$rx_box xMin] \
    && [$box yMin] < [$rx_box yMax] && [$box yMax] > [$rx_box yMin] } {
    set channel_west [expr { max($channel_west, [$box xMax]) }]
  }
}
set channel_east [$rx_box xMin]
set clearance [dbu 0.1]

set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" && [$box yMin] < [$rx_box yMin] \
        && [$box xMax] >= $channel_west && [$box xMin] <= $channel_east } {
        lappend straps [list [expr { [$box xMin] - [dbu 0.048] }] [expr { [$box xMax] + [dbu 0.048] }]]
      }
    }
  }
}

proc south_slots { west east pitch straps } {
  set track [dbu 0.048]
  set offset [dbu 0.012]
  set x [expr { (($west - $offset + $track - 1) / $track) * $track + $offset }]
  set slots {}
  for { } { $x <= $east } { incr x $pitch } {
    set free 1
    foreach strap $straps {
      lassign $strap low high
      if { $x >= $low && $x <= $high } {
        set free 0
      }
    }
    if { $free } {
      lappend slots $x
    }
  }
  return $slots
}

set slots {}
foreach pitch {0.192 0.144 0.096 0.048} {
  set slots [south_slots [expr { $channel_west + $clearance }] [expr { $channel_east - $clearance }] \
    [dbu $pitch] $straps]
  if { [llength $slots] >= [llength $status_ports] } {
    break
  }
}
if { [llength $slots] < [llength $status_ports] } {
  utl::error FLW 981 "The channel south of [$rx getName] holds [llength $slots] of\
    [llength $status_ports] status pins."
}
set count [llength $status_ports]
set spread {}
for { set i 0 } { $i < $count } { incr i } {
  set index [expr { $count == 1 ? [llength $slots] / 2 : round(double($i) * ([llength $slots] - 1) / ($count - 1)) }]
  lappend spread [lindex $slots $index]
}
set slots [lreverse $spread]

set by_height {}
foreach name $status_ports {
  set pin [$rx findITerm $name]
  if { $pin == "NULL" } {
    utl::error FLW 982 "[$rx getName] has no pin $name."
  }
  lappend by_height [list $name [[$pin getBBox] yMin]]
}
set pin_x [dict create]
foreach entry [lsort -integer -index 1 $by_height] x $slots {
  set name [lindex $entry 0]
  place_pin -pin_name $name -layer M5 -location [list [microns $x] [expr { [microns [$die yMin]] + 0.048 }]] \
    -pin_size {0.024 0.096} -force_to_die_boundary
  dict set pin_x $name $x
}
foreach name $status_ports {
  if { [[[$block findBTerm $name] getBBox] yMin] != [$die yMin] } {
    utl::error FLW 983 "$name is not on the south edge."
  }
}
utl::info FLW 984 "[llength $status_ports] status pins on the south edge from\
  [format %.3f [microns [lindex $slots end]]] to [format %.3f [microns [lindex $slots 0]]] um."

# OLD ROUTE
# Each status port met its partition pin through a chain of top buffers: the
# port buffer beside the west pin and repeaters across the lower banks. The
# repeaters go, the partition pin joins the port buffer's inner net, and the
# port buffer moves to the south pin. The chain must hold buffers alone, each
# net joining one cell to the next.
proc status_chain { port rx } {
  set chain {}
  set net [$port getNet]
  set from NULL
  for { set step 0 } { $step < 16 } { incr step } {
    set next {}
    foreach iterm [$net getITerms] {
      if { $iterm != $from } {
        lappend next $iterm
      }
    }
    set ports [llength [$net getBTerms]]
    if { [llength $next] != 1 || $ports != ($step == 0 ? 1 : 0) } {
      utl::error FLW 985 "[$port getName]: net [$net getName] joins more than one cell to the next."
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if { $inst == $rx } {
      if { [[$iterm getMTerm] getName] != [$port getName] } {
        utl::error FLW 986 "[$port getName] reaches [$rx getName] at [[$iterm getMTerm] getName]."
      }
      return [list $chain $iterm]
    }
    if { ![is_buffer $inst] } {
      utl::error FLW 987 "[$port getName] passes [$inst getName], which is no buffer."
    }
    lappend chain $inst
    set from [$inst findITerm [expr { [[$iterm getMTerm] getName] == "A" ? "Y" : "A" }]]
    set net [$from getNet]
  }
  utl::error FLW 988 "[$port getName] does not reach [$rx getName]."
}

set lowest_row_orient R0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] == [$core yMin] } {
    set lowest_row_orient [$row getOrient]
  }
}
set removed 0
set port_buffers {}
foreach name $status_ports {
  set port [$block findBTerm $name]
  lassign [status_chain $port $rx] chain rx_pin
  if { [llength $chain] == 0 } {
    utl::error FLW 989 "$name has no port buffer."
  }
  set port_buffer [lindex $chain 0]
  set inner [[$port_buffer findITerm [expr { [$port getIoType] == "OUTPUT" ? "A" : "Y" }]] getNet]
  set old_nets {}
  foreach repeater [lrange $chain 1 end] {
    foreach iterm [$repeater getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && $net != $inner && ![$net isSpecial] } {
        lappend old_nets $net
      }
    }
  }
  lappend old_nets [$rx_pin getNet]
  $rx_pin disconnect
  foreach repeater [lrange $chain 1 end] {
    odb::dbInst_destroy $repeater
    incr removed
  }
  foreach net [lsort -unique $old_nets] {
    if { $net != $inner && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  $rx_pin connect $inner

  set width [[$port_buffer getMaster] getWidth]
  $port_buffer setOrient $lowest_row_orient
  $port_buffer setLocation [expr { [dict get $pin_x $name] - $width / 2 }] [$core yMin]
  lappend port_buffers $port_buffer
}
utl::info FLW 990 "$removed repeaters of the west route removed, [llength $port_buffers] port buffers\
  moved to the south pins."

eco_legalize $cell_record
global_route -end_incremental

# SECOND ROUND
# The routed base is timed on its own extraction, as at sign-off, and only
# the nets that the ECO changes are estimated from their global routes. The
# database's guides serve the first estimate of a session alone. After the
# first round's incremental route, an estimate from global routes covers
# only that round's nets, and the rest of the top, its clock tree included,
# reads as bare pins with hold misses that sign-off does not see.
file mkdir $::env(OBJECTS_DIR)
set base_spef $::env(OBJECTS_DIR)/eco_base.spef
extract_in_own_session $::env(RESULTS_DIR)/eco_base.odb $base_spef
global_route -start_incremental
estimate_parasitics -global_routing

# The base's SPEF names the removed repeaters and their nets, which are
# gone. The nets that the first round changed are estimated again after it.
suppress_message STA 1648
suppress_message STA 1650
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_spef
}
unsuppress_message STA 1648
unsuppress_message STA 1650
estimate_nets [eco_nets_to_route $cell_record $net_record]
report_parasitic_annotation

# The SDC is read once the parasitics are known, so that the reference
# register for the port budgets is taken from the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

proc report_ports { title patterns } {
  utl::report $title
  report_checks -path_delay min_max -from [get_ports $patterns -filter "direction == input"] \
    -format end -group_path_count 1
  report_checks -path_delay min_max -to [get_ports $patterns -filter "direction == output"] \
    -format end -group_path_count 1
}
report_ports "Fabric ports at $::env(FABRIC_DELAY) ps, before repair" {ftx_* frx_*}
report_ports "Status ports on the south edge, before repair" {esq_*}

# FABRIC PATHS
# The cells between the fabric ports and the first register or partition pin,
# which the tighter budget asks more of.
proc port_cone { patterns } {
  set cells [dict create]
  set pending {}
  foreach name [ports_matching $patterns] {
    set port [[ord::get_db_block] findBTerm $name]
    lappend pending [list [$port getNet] [$port getIoType]]
  }
  set visited [dict create]
  for { set step 0 } { $step < 65536 && [llength $pending] > 0 } { incr step } {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [eco_is_clock_cell $inst] } {
        continue
      }
      if { $direction == "INPUT" && [$iterm isInputSignal] } {
        set further [$inst getITerms]
        set side isOutputSignal
      } elseif { $direction == "OUTPUT" && [$iterm isOutputSignal] } {
        set further [$inst getITerms]
        set side isInputSignal
      } else {
        continue
      }
      dict set cells $inst 1
      foreach next $further {
        if { [$next $side] && [$next getNet] != "NULL" } {
          lappend pending [list [$next getNet] $direction]
        }
      }
    }
  }
  return [dict keys $cells]
}

# REPAIR
# Slew and load are repaired on the status ports' new route alone, and setup
# on the fabric paths and that route, with all else dont_touch. Hold is
# repaired wherever it fails, which the shorter status route can make it do,
# with only the clock nets held: hold repair inserts buffers alone, and it
# stops (RSZ-3009) when the pin it must buffer, a clock gate's enable say,
# is on a dont_touch cell. No register or clock cell is resized, and no
# buffer is removed, so that no base cell goes beyond the repeaters above.
proc signal_nets { cells } {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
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

set held [eco_hold_outside $port_buffers [signal_nets $port_buffers]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
eco_release $held
estimate_nets [eco_nets_to_route $cell_record $net_record]

# Hold buffers are capped at what the 2% share leaves, less forty for the
# passes below, since the base's own misses at the fast corner would
# otherwise take them all. Resized cells do not count against the share.
proc share_left { record } {
  set used 0
  foreach inst [eco_changed_cells $record] {
    set name [$inst getName]
    if { ![dict exists $record $name] \
      || [lrange [dict get $record $name] 1 end] != [lrange [eco_cell_state $inst] 1 end] } {
      incr used
    }
  }
  return [expr { int(0.02 * [dict size $record]) - $used }]
}

proc repair_hold { count } {
  set percent [expr { max(0.0, 100.0 * $count / [llength [[ord::get_db_block] getInsts]]) }]
  utl::info FLW 993 "Hold repair may add $count buffers ([format %.3f $percent]%)."
  if { $count <= 0 } {
    return
  }
  set held [eco_hold [clock_nets]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $percent -verbose
  eco_release $held
}

repair_hold [expr { [share_left $cell_record] - 40 }]

# Setup paths that neither start at a fabric input nor end at a fabric
# output are cut for the fabric repair, which therefore comes after the SDC
# has been written. At the ECO's budget the base's own worst endpoints (at
# fst_ready_reg and the root clock gate's enable) lie outside the repair's
# scope, and while they are timed the repair stops at them with the fabric
# paths short of the 20 ps margin. The cuts are never removed in this
# session, because unset_path_exceptions runs for many minutes on the top.
# The SDC written above holds none of them.
proc outside_fabric_paths { } {
  set other_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![string match {f[tr]x_*} [get_full_name $port]] } {
      lappend other_inputs $port
    }
  }
  set other_outputs {}
  foreach port [all_outputs] {
    if { ![string match {f[tr]x_*} [get_full_name $port]] } {
      lappend other_outputs $port
    }
  }
  set partitions [get_cells {u_bank* u_rx}]
  set gates [get_cells * -filter "ref_name =~ ICG*"]
  set launch [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects $partitions -filter "name == clk || name == ring_clk"]]
  set capture [concat [all_registers -data_pins] \
    [get_pins -of_objects $partitions -filter "direction == input && name != clk && name != ring_clk"] \
    [get_pins -quiet -of_objects $gates -filter "direction == input && name != CLK"]]
  return [list [list -from $launch -to $capture] [list -from $launch -to $other_outputs] \
    [list -from $other_inputs]]
}

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set scope_cells [lsort -unique [concat [port_cone {ftx_* frx_*}] $port_buffers]]
set held [eco_hold_outside $scope_cells [signal_nets $scope_cells]]
set cuts [outside_fabric_paths]
foreach cut $cuts {
  set_false_path -setup {*}$cut
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -verbose
eco_release $held
estimate_nets [eco_nets_to_route $cell_record $net_record]

# SPLIT DRIVERS
# A fabric path that the repair leaves short can pass a gate at its largest
# size that drives several loads, whose net the resizer fails to buffer
# (RSZ-0075), such as an AOI21x1 ahead of several clock gate enables. The
# gate with the slowest output on the path is copied, and the copy drives
# the path's load alone. Each endpoint is split once, and the cuts above
# keep the search to fabric paths.
proc fabric_path_ends { margin } {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin] {
    set pins [[$end path] pins]
    if { [string match {f[tr]x_*} [get_full_name [lindex $pins end]]] \
      || [string match {f[tr]x_*} [get_full_name [lindex $pins 0]]] } {
      lappend ends $end
    }
  }
  return $ends
}

proc split_driver { end name } {
  set block [ord::get_db_block]
  set pins [[$end path] pins]
  set best 0
  set best_slew 0.0
  for { set i 1 } { $i < [llength $pins] } { incr i } {
    set pin [lindex $pins $i]
    set load [lindex $pins [expr { $i - 1 }]]
    if { [$pin is_top_level_port] || [$load is_top_level_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] || [eco_is_clock_cell $inst] } {
      continue
    }
    set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 3 } {
      continue
    }
    if { [get_property $pin slew_max] > $best_slew } {
      set best $i
      set best_slew [get_property $pin slew_max]
    }
  }
  if { $best == 0 } {
    return 0
  }

  set pin [lindex $pins $best]
  set load [lindex $pins [expr { $best - 1 }]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set output [lindex [split [get_full_name $pin] /] end]
  set load_iterm [[sta::sta_to_db_inst [$load instance]] findITerm [lindex [split [get_full_name $load] /] end]]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set nets [list [[$inst findITerm $output] getNet]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      lappend nets [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm $output] connect $copy_net
  $load_iterm disconnect
  $load_iterm connect $copy_net
  lappend nets $copy_net
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  estimate_nets $nets
  utl::info FLW 977 [format "%s: %s copied as %s for %s (%.1f ps slew, %.1f ps slack)." \
    [get_full_name [$end pin]] [$inst getName] $name [get_full_name $load] $best_slew \
    [get_property [$end pin] slack_max]]
  return 1
}

set split_ends [dict create]
set splits 0
while { $splits < 8 } {
  set found 0
  foreach end [fabric_path_ends [expr { $::env(SETUP_SLACK_MARGIN) / 2.0 }]] {
    set endpoint [get_full_name [$end pin]]
    if { ![dict exists $split_ends $endpoint] } {
      dict set split_ends $endpoint [$end pin]
      set name split_$splits
      while { [$block findInst $name] != "NULL" } {
        append name _
      }
      if { [split_driver $end $name] } {
        incr splits
        set found 1
        break
      }
    }
  }
  if { !$found } {
    break
  }
}
dict for { endpoint pin } $split_ends {
  utl::info FLW 978 [format "%s after the splits: %.1f ps." $endpoint [get_property $pin slack_max]]
}

# LAST HOLD REPAIR
# The fabric setup repair speeds paths that the hold repair above had
# left with little slack (from ftx_ready into ftx_data). Hold buffers are
# added again, within the share less five for legalization. The setup cuts
# still stand here, so a cut path through a new hold buffer is not checked
# for setup until sign-off.
repair_hold [expr { [share_left $cell_record] - 5 }]
estimate_nets [eco_nets_to_route $cell_record $net_record]

# THRESHOLD VOLTAGE SWAPS
# A cell that only took another threshold voltage keeps its footprint and
# pin shapes, so its routed wires still connect. It is held in place as if
# unchanged, and its nets are not routed again, because such swaps moved
# by the padding and routed again in the congested east region leave
# violations that the detailed route does not clear.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_footprint { old_name master } {
  set old [[ord::get_db] findMaster $old_name]
  return [expr { $old != "NULL" && [$old getWidth] == [$master getWidth] \
    && [$old getHeight] == [$master getHeight] && [pin_shapes $old] == [pin_shapes $master] }]
}

proc route_record { record } {
  set swapped 0
  foreach inst [eco_changed_cells $record] {
    set name [$inst getName]
    if { ![dict exists $record $name] } {
      continue
    }
    set before [dict get $record $name]
    set now [eco_cell_state $inst]
    if { [lrange $before 1 end] == [lrange $now 1 end] && [same_footprint [lindex $before 0] [$inst getMaster]] } {
      dict set record $name $now
      incr swapped
    }
  }
  utl::info FLW 1091 "$swapped cells that only changed threshold voltage keep their place and wires."
  return $record
}

set route_cells [route_record $cell_record]

# LEGALIZATION
eco_legalize $route_cells
estimate_nets [eco_nets_to_route $route_cells $net_record]
report_ports "Fabric ports at $::env(FABRIC_DELAY) ps, after repair" {ftx_* frx_*}
report_ports "Status ports on the south edge, after repair" {esq_*}

# CELL COUNT
# The share of added and moved cells and the frozen clock tree are checked
# here, before the long route, by the same script that checks the result.
write_db $::env(RESULTS_DIR)/eco_placed.odb
if { [catch { exec $::env(PROJECT_ROOT)/scripts/eco_cells.py $::env(RESULTS_DIR)/eco_base.odb \
  $::env(RESULTS_DIR)/eco_placed.odb 2>@1 } count] } {
  utl::report $count
  utl::error FLW 991 "The placed ECO fails its cell count."
}
utl::report $count

# ROUTING
eco_unroute [eco_nets_to_route $route_cells $net_record]
eco_route $route_cells

write_db $::env(RESULTS_DIR)/6_1_fill.odb
