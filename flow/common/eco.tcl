# CELL RECORD
# Master, place and orientation of every standard cell with a function, as
# the ECO found them. Fill and decap are placed again at the end, and taps
# never move, so neither is recorded.
proc eco_is_own_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} }]
}

proc eco_cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_record_cells { } {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_is_own_cell $inst] } {
      dict set record [$inst getName] [eco_cell_state $inst]
    }
  }
  return $record
}

proc eco_is_unchanged { record inst } {
  set name [$inst getName]
  return [expr { [dict exists $record $name] && [dict get $record $name] == [eco_cell_state $inst] }]
}

proc eco_changed_cells { record } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_is_own_cell $inst] && ![eco_is_unchanged $record $inst] } {
      lappend changed $inst
    }
  }
  return $changed
}

# NET RECORD
# Each signal net's cell pins, and the shape of its port pin.
proc eco_net_terminals { net } {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend terminals "[$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $terminals]
}

proc eco_record_nets { } {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set record [$net getName] [eco_net_terminals $net]
    }
  }
  return $record
}

# REPAIR IN A SCOPE
# The resizer takes no list of endpoints, so what it must leave alone is
# dont_touch while it repairs, and free again after it. What was dont_touch
# before stays so. Partitions and macros stay free: the resizer has no other
# size for them, and its hold repair stops (RSZ-3009) when every load pin it
# would buffer is on a dont_touch cell.
proc eco_hold { objects } {
  set held {}
  foreach object $objects {
    if { ![$object isDoNotTouch] } {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  return $held
}

proc eco_hold_outside { cells nets } {
  set inside [dict create]
  foreach object [concat $cells $nets] {
    dict set inside $object 1
  }
  set outside {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![dict exists $inside $inst] && ![[$inst getMaster] isBlock] } {
      lappend outside $inst
    }
  }
  foreach net [$block getNets] {
    if { ![dict exists $inside $net] } {
      lappend outside $net
    }
  }
  utl::info FLW 970 "Repair is open to [llength $cells] cells and [llength $nets] nets."
  return [eco_hold $outside]
}

proc eco_release { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# LEGALIZATION
# Cells that are as they were stand LOCKED while the placer legalizes, so
# that only new, moved and resized cells move, and are PLACED again after it.
# A changed cell keeps a site clear on each side, because one placed
# against a neighbour can leave that neighbour's pin with no access point
# (DRT-1231).
set ::eco_padding_sites 1
proc eco_legalize { record { wide {} } } {
  set held {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [eco_is_own_cell $inst] } {
      if { [eco_is_unchanged $record $inst] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      } else {
        lappend changed $inst
      }
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst $::eco_padding_sites $::eco_padding_sites
  }
  foreach inst $wide {
    dpl::set_padding_inst $inst 4 4
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 971 "Legalized with [llength $held] cells held in place, [llength $changed] padded."
}

# ROUTES TO REDO
# A net is routed again when its pins changed or its port pin moved, and
# when one of its cells was added, moved or resized.
proc eco_nets_to_route { cell_record net_record } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $net_record $name] || [dict get $net_record $name] != [eco_net_terminals $net] } {
      dict set nets $net 1
    }
  }
  foreach inst [eco_changed_cells $cell_record] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco_unroute { nets } {
  set unrouted 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 972 "[llength $nets] nets to route again, $unrouted of them had wires."
}

# ROUTING AND FILL
# An ECO's detailed route on a routed block can stop with DRT-1231, a pin
# without access point. Each pin that it names is cleared in the first of
# these ways that applies, and the route starts over:
# - changed cells beside the pin's cell are legalized again with a wider
#   clearance, and their nets routed again;
# - the wire of the pin's own net is destroyed, so that the router routes
#   the net again from its guide to an access point as it finds them now.
#   This is done once a pin, and only for a signal net of at most
#   ::eco_reroute_pin_terms pins, because routing a large net such as a
#   scan enable again can stall the route;
# - the pin's own cell moves to the nearest free sites in its row, unless
#   the test that ::eco_fixed_cell names holds it in place;
# - the cells that abut a held cell in its row move to the nearest free
#   sites instead, where that test does not hold them (once a pin).
# A pin that none of them reaches is reported, and the stage stops when no
# pin could be cleared. The closure moves no cell that drives a clock net
# (eco_drives_clock). The ECO sets ::eco_fixed_cell to eco_is_clock_cell,
# which holds every register, latch and clock gate as well, since its cell
# count admits no moved clock cell.
set ::eco_fixed_cell eco_drives_clock
set ::eco_reroute_pin_terms 8
set ::eco_rerouted_pins [dict create]
set ::eco_cleared_neighbours [dict create]

proc eco_pins_without_access { log } {
  set pins {}
  foreach { match pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
    if { $iterm == "NULL" } {
      set iterm [[ord::get_db_block] findITerm $pin]
    }
    if { $iterm == "NULL" } {
      utl::error FLW 976 "The pin $pin named by DRT-1231 is not in the design."
    }
    lappend pins $iterm
  }
  return $pins
}

proc eco_drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Registers, latches, clock gates and every cell with a pin on a clock
# net: the clock cells that the ECO's cell count (scripts/eco_cells.py)
# holds unchanged.
proc eco_is_clock_cell { inst } {
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# The nearest free position, one to eight sites to either side, within the
# cell's row. Fill is removed during the route, so only functional cells
# and taps stand in the way.
proc eco_shift_to_free_sites { inst } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set row_box {}
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if { [$candidate yMin] <= [$box yMin] && [$candidate yMax] >= [$box yMax] \
      && [$candidate xMin] <= [$box xMin] && [$candidate xMax] >= [$box xMax] } {
      set row_box $candidate
      set site_width [[$row getSite] getWidth]
      break
    }
  }
  if { $row_box == {} } {
    return 0
  }
  set reach [expr { 8 * $site_width }]
  set others {}
  foreach other [$block getInsts] {
    if { $other == $inst || [[$other getMaster] getType] == "CORE_SPACER" } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] \
      && [$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach } {
      lappend others [list [$other_box xMin] [$other_box xMax]]
    }
  }
  lassign [$inst getLocation] x y
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set shift [expr { $step * $site_width }]
    set low [expr { [$box xMin] + $shift }]
    set high [expr { [$box xMax] + $shift }]
    if { $low < [$row_box xMin] || $high > [$row_box xMax] } {
      continue
    }
    set free 1
    foreach span $others {
      if { [lindex $span 0] < $high && [lindex $span 1] > $low } {
        set free 0
        break
      }
    }
    if { $free } {
      $inst setLocation [expr { $x + $shift }] $y
      return 1
    }
  }
  return 0
}

# The own cells, placed and not held by ::eco_fixed_cell, that abut a cell
# in its row, with at most one free site between.
proc eco_abutting_cells { inst } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set found {}
  foreach other [$block getInsts] {
    if { $other == $inst || ![eco_is_own_cell $other] || [$other getPlacementStatus] != "PLACED" \
      || [$::eco_fixed_cell $other] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax] } {
      continue
    }
    set left_gap [expr { [$box xMin] - [$other_box xMax] }]
    set right_gap [expr { [$other_box xMin] - [$box xMax] }]
    if { ($left_gap >= 0 && $left_gap <= $site_width) || ($right_gap >= 0 && $right_gap <= $site_width) } {
      lappend found $other
    }
  }
  return $found
}

proc eco_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets to route again, once the pins are cleared; an empty list when
# no pin could be.
proc eco_clear_pin_access { record pins } {
  set block [ord::get_db_block]
  set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
  set changed [eco_changed_cells $record]
  set crowding {}
  set moved {}
  set nets {}
  foreach iterm $pins {
    set name [eco_pin_name $iterm]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set beside {}
    foreach other $changed {
      set other_box [$other getBBox]
      if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] \
        && [$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach } {
        lappend beside $other
      }
    }
    if { [llength $beside] > 0 } {
      lappend crowding {*}$beside
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $::eco_rerouted_pins $name] && $net != "NULL" && ![$net isSpecial] \
      && [$net getSigType] == "SIGNAL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] <= $::eco_reroute_pin_terms } {
      dict set ::eco_rerouted_pins $name 1
      lappend nets $net
      utl::info FLW 1088 "$name: its net [$net getName] is routed again from its guide."
      continue
    }
    if { [eco_is_own_cell $inst] && ![$::eco_fixed_cell $inst] && [eco_shift_to_free_sites $inst] } {
      lappend moved $inst
      utl::info FLW 979 "$name: [$inst getName] moved within its row."
      continue
    }
    if { ![dict exists $::eco_cleared_neighbours $name] } {
      dict set ::eco_cleared_neighbours $name 1
      set shifted {}
      foreach other [eco_abutting_cells $inst] {
        if { [eco_shift_to_free_sites $other] } {
          lappend shifted $other
          lappend moved $other
        }
      }
      if { [llength $shifted] > 0 } {
        utl::info FLW 1090 "$name: [llength $shifted] cells beside [$inst getName], which stays, moved within\
          its row."
        continue
      }
    }
    utl::warn FLW 1089 "$name: no changed cell beside it, its net routed again before or too large,\
      its cell held in place and no cell beside it to move."
  }
  set crowding [lsort -unique $crowding]
  set moved [lsort -unique $moved]
  set cells [lsort -unique [concat $crowding $moved]]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  if { [llength $cells] > 0 } {
    eco_legalize $record $cells
    utl::info FLW 977 "[llength $crowding] changed cells beside pins without access and\
      [llength $moved] cells of such pins legalized again."
  }
  return [lsort -unique $nets]
}

proc eco_detailed_route { { record {} } } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 \
      -droute_end_iter $::eco_route_passes -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [eco_pins_without_access $log]
    if { [llength $pins] == 0 || $record == {} } {
      error $message
    }
    global_route -start_incremental {*}$::incremental_route_args
    set nets [eco_clear_pin_access $record $pins]
    if { [llength $nets] == 0 } {
      utl::error FLW 974 "[llength $pins] pins without access point, [eco_pin_name [lindex $pins 0]] first,\
        and none of them could be cleared."
    }
    eco_unroute $nets
    global_route -end_incremental {*}$::incremental_route_args
    utl::warn FLW 978 "Detailed route attempt $attempt stopped at [llength $pins] pins without access."
  }
  utl::error FLW 975 "The ECO's detailed route stopped three times."
}

# A stalled route keeps its violation count from pass to pass, so the
# passes are bounded.
set ::eco_route_passes 30
proc eco_route { { record {} } } {
  if { ![info exists ::incremental_route_args] } {
    set ::incremental_route_args {}
  }
  global_route -end_incremental {*}$::incremental_route_args
  eco_detailed_route $record
  if { ![design_is_routed] } {
    utl::error FLW 973 "The ECO leaves nets unrouted."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# EXTRACTION
# Extraction rewrites every wire that it reads in its own order, and drops
# pieces that the detailed router needs, which then finds violations and
# broken routes on nets that no repair touched. Each database is therefore
# extracted in a session of its own.
proc extract_in_own_session { odb spef } {
  set commands {
    if { [catch {
      source $::env(SCRIPTS_DIR)/load.tcl
      source_env_var_if_exists PLATFORM_TCL
      source $::env(SCRIPTS_DIR)/read_liberty.tcl
      read_db @odb@
      source $::env(PLATFORM_DIR)/setRC.tcl
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef @spef@
    } message] } {
      puts "Error: $message"
      exit 1
    }
    exit
  }
  set commands [string map [list @odb@ $odb @spef@ $spef] $commands]
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << $commands \
    >@ stdout 2>@ stderr } message] } {
    utl::error FLW 1020 "Extraction of [file tail $odb] failed: $message"
  }
}

# CHANGED NETS
# A net that a repair adds or changes has no extracted parasitics, and the
# resizer reads it as a bare pin until it is estimated.
proc estimate_nets { nets } {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net != "NULL" } {
      est::estimate_parasitic_net $sta_net
    }
  }
}
