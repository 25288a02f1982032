# CLOCK TRIM
# The tree stage balances registers on placement estimates of the clock
# wires, which read a subtree up to about 40 ps off its extraction. In
# route-13's top the 15 port registers behind clock_gate_17, on the west
# edge, came 61.4 ps after the clock's mean at the slow corner against a
# port skew limit of 58.8 ps: the gate took its clock from a delay chain in
# the spine over 93 um of wire, which the estimate read faster than the
# routed wire. And present[34]_reg stood alone among eight tree buffers on
# a trunk net 126 um long, with 62 ps of clock slew at the typical corner
# against 60. On the routed database with its extraction read, each such
# case gets the smallest change to the tree that mends it:
#
# - a register on a net that also drives tree buffers or clock gates joins
#   the leaf net whose buffer stands nearest;
# - a port register outside the band joins a nearby leaf below its own gate
#   whose registers stand within half the band of the mean, where one is;
# - a port register that comes more than the band after the mean has the
#   lowest cell of its branch whose driver is a buffer, itself driven by a
#   buffer, take its clock from a net higher in the tree. Where a pin of
#   such a net stands near the cell and its arrival brings the branch's port
#   registers within the band, the nearest one is tapped. Otherwise the
#   cell takes its clock from its driver's input, when the buffer's delay
#   takes no port register below the cell beyond the band before the mean.
#   A clock gate drives its branch weakly, so no cell below a gate moves up
#   onto the gate's own output;
# - a port register that comes more than the band before the mean gets a
#   delay buffer in front of the tree cell that drives it.
#
# The band is the port skew limit, 5% of the period, less a margin for what
# a change moves besides. The plan is made in a session with the slow
# corner alone, where a pin's latency is the mean of its early and late
# arrivals as in sign-off's port skew (with every corner loaded, OpenSTA
# gives the early arrival of the fast corner). The routing session applies
# it, legalizes the new buffers and routes the nets whose terminals changed.

proc trim_is_register { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match {*DFF*} $name] || [string match {SDF*} $name] }]
}

proc trim_is_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match ICG* $name] || [[$inst getMaster] isBlock] }]
}

proc trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock input and output of a tree cell.
proc trim_clock_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc trim_clock_output { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc trim_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_clocked_by { pin clock_name } {
  set clocks [get_property $pin clocks]
  return [expr { [lsearch -exact [lmap clock $clocks { get_full_name $clock }] $clock_name] >= 0 }]
}

# The latency of a rising clock at a pin, in a session with one corner.
proc trim_latency { iterm } {
  set pin [trim_pin $iterm]
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

# Port registers of a clock: registers that an input port reaches through
# logic alone, and registers that reach an output port so. Clock, ring and
# scan enable ports do not count.
proc trim_port_registers { clock_name } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^(clk|ring_clk|ring_rst_n|scan_en)$} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [trim_is_register $inst] && [trim_clocked_by [get_pins "[$inst getName]/CLK"] $clock_name] } {
      dict set registers [$inst getName] 1
    }
  }
  return [dict keys $registers]
}

# The net above a chain of buffers: a clock gate's output or the clock
# port's net.
proc trim_gating_root { net } {
  for { set level 0 } { $level < 32 } { incr level } {
    set driver [trim_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return NULL
    }
  }
  return NULL
}

# The pin of a net above a tree cell, through buffers and below the same
# clock gate, that stands nearest the cell within reach and whose arrival
# would bring the port registers below the cell, from earliest to latest
# off the mean, within the band. The stub to the pin is not estimated.
# Returns the net, its distance and the shift, or nothing.
proc trim_nearest_tap { cell earliest latest band reach } {
  lassign [$cell getLocation] x y
  set input_latency [trim_latency [trim_clock_input $cell]]
  set net [[trim_clock_input $cell] getNet]
  set best {}
  for { set level 0 } { $level < 32 } { incr level } {
    set driver [trim_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      break
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
      if { $distance > $reach } {
        continue
      }
      set shift [expr { [trim_latency $iterm] - $input_latency }]
      if { $latest + $shift > $band || $earliest + $shift < -$band } {
        continue
      }
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $net $distance $shift]
      }
    }
  }
  return $best
}

# Registers below a tree net, through buffers.
proc trim_registers_below { net } {
  set registers {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [trim_is_register $inst] } {
        lappend registers [$inst getName]
      } elseif { [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# PLAN
# Written as one command a line: move_register REGISTER NET, take_higher
# CELL, tap CELL NET, add_delay CELL.
proc clock_trim_plan { clock_name margin path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { 0.05 * [get_property [get_clocks $clock_name] period] - $margin }]
  set plan {}

  # REGISTERS ON TRUNK NETS
  # A register joins only a leaf below the same clock gate, or the same
  # ungated root, because a leaf below another gate would change when it is
  # clocked.
  set leaves {}
  set stranded {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [trim_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] \
      || ![trim_clocked_by [trim_pin $driver] $clock_name] } {
      continue
    }
    set registers {}
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [trim_is_register [$iterm getInst]] } {
        lappend registers $iterm
      } elseif { [trim_is_tree_cell [$iterm getInst]] } {
        incr tree_loads
      }
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set root [trim_gating_root $net]
    if { $root == "NULL" } {
      continue
    }
    if { $tree_loads == 0 } {
      lappend leaves [list $net $root]
    } else {
      foreach iterm $registers {
        lappend stranded [list $iterm $root]
      }
    }
  }
  foreach entry $stranded {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach entry $leaves {
      lassign $entry leaf leaf_root
      if { $leaf_root != $root } {
        continue
      }
      lassign [[[trim_driver $leaf] getInst] getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $nearest == {} || $distance < [lindex $nearest 1] } {
        set nearest [list $leaf $distance]
      }
    }
    if { $nearest == {} } {
      continue
    }
    lassign $nearest leaf distance
    lappend plan [list move_register [[$iterm getInst] getName] [$leaf getName]]
    utl::info FLW 1040 [format "%s/CLK: on the trunk net %s, to join the leaf net %s, %.1f um away." \
      [[$iterm getInst] getName] [[$iterm getNet] getName] [$leaf getName] [expr { double($distance) / $dbu }]]
  }

  # PORT REGISTERS
  set mean [mean_clock_arrival $clock_name]
  set offsets [dict create]
  foreach name [trim_port_registers $clock_name] {
    dict set offsets $name [expr { [trim_latency [[$block findInst $name] findITerm CLK]] - $mean }]
  }
  # A port register outside the band first looks for a leaf below its own
  # clock gate, within 30 um, whose registers stand nearer the mean than
  # half the band, and joins the nearest such leaf. Route-15's sign-off found
  # one port register 72.3 ps after the mean that no change to its branch
  # mended, because the branch also served port registers near the band's
  # other edge.
  set reach [expr { 30 * $dbu }]
  set leaf_offsets [dict create]
  set rehomed [dict create]
  dict for {name offset} $offsets {
    if { abs($offset) <= $band } {
      continue
    }
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    set root [trim_gating_root $net]
    lassign [$inst getLocation] x y
    set best {}
    foreach entry $leaves {
      lassign $entry leaf leaf_root
      if { $leaf_root != $root || $leaf == $net } {
        continue
      }
      lassign [[[trim_driver $leaf] getInst] getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance > $reach } {
        continue
      }
      if { ![dict exists $leaf_offsets [$leaf getName]] } {
        set sum 0.0
        set count 0
        foreach iterm [$leaf getITerms] {
          if { [$iterm isInputSignal] && [trim_is_register [$iterm getInst]] } {
            set sum [expr { $sum + [trim_latency $iterm] - $mean }]
            incr count
          }
        }
        dict set leaf_offsets [$leaf getName] [expr { $sum / $count }]
      }
      set leaf_offset [dict get $leaf_offsets [$leaf getName]]
      if { abs($leaf_offset) > $band / 2.0 } {
        continue
      }
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $leaf $distance $leaf_offset]
      }
    }
    if { $best == {} } {
      continue
    }
    lassign $best leaf distance leaf_offset
    lappend plan [list move_register $name [$leaf getName]]
    dict set rehomed $name 1
    utl::info FLW 1050 [format "%s: port register %.1f ps off the mean, to join the leaf net %s (%.1f ps), %.1f um away." \
      $name $offset [$leaf getName] $leaf_offset [expr { double($distance) / $dbu }]]
  }
  foreach name [dict keys $rehomed] {
    dict unset offsets $name
  }

  set moves [dict create]
  set delays [dict create]
  dict for {name offset} $offsets {
    set cell [[trim_driver [[[$block findInst $name] findITerm CLK] getNet]] getInst]
    if { $offset > $band } {
      for { set level 0 } { $level < 12 } { incr level } {
        set driver [trim_driver [[trim_clock_input $cell] getNet]]
        if { $driver == "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]] } {
          set cell NULL
          break
        }
        set above [trim_driver [[trim_clock_input [$driver getInst]] getNet]]
        if { [string match BUF* [[[$driver getInst] getMaster] getName]] \
          && ($above == "NULL" || [string match BUF* [[[$above getInst] getMaster] getName]]) } {
          break
        }
        set cell [$driver getInst]
      }
      if { $cell == "NULL" || $level == 12 } {
        utl::warn FLW 1041 [format "%s: %.1f ps after the mean, and no buffer above its branch to skip." $name $offset]
        continue
      }
      dict set moves [$cell getName] 1
    } elseif { $offset < -$band } {
      dict lappend delays [$cell getName] $offset
    }
  }

  # On route-19's top the leaf of four late port registers, in the east
  # channel, took its clock from repeaters at the north edge over 99 um of
  # wire back down, while the trunk below them passed 49 um away; skipping
  # one repeater left them 90 ps after the mean. A stub of up to 60 um from
  # a BUFx24 adds a few picoseconds at the slow corner, which the band's
  # margin covers.
  set tap_reach [expr { 60 * $dbu }]
  foreach cell_name [dict keys $moves] {
    set cell [$block findInst $cell_name]
    set driver [[trim_driver [[trim_clock_input $cell] getNet]] getInst]
    set moved {}
    foreach name [trim_registers_below [[trim_clock_output $cell] getNet]] {
      if { [dict exists $offsets $name] } {
        lappend moved [dict get $offsets $name]
      }
    }
    set earliest [tcl::mathfunc::min {*}$moved]
    set latest [tcl::mathfunc::max {*}$moved]
    set tap [trim_nearest_tap $cell $earliest $latest $band $tap_reach]
    if { $tap != {} } {
      lassign $tap net distance shift
      lappend plan [list tap $cell_name [$net getName]]
      utl::info FLW 1051 [format "%s: %d port registers up to %.1f ps after the mean, to tap %s %.1f um away (%.1f ps)." \
        $cell_name [llength $moved] $latest [$net getName] [expr { double($distance) / $dbu }] $shift]
      continue
    }
    set saving [expr { [trim_latency [$driver findITerm Y]] - [trim_latency [$driver findITerm A]] }]
    if { $earliest - $saving < -$band } {
      utl::warn FLW 1042 [format "%s: %d port registers from %.1f to %.1f ps off the mean, and %s takes %.1f ps." \
        $cell_name [llength $moved] $earliest $latest [$driver getName] $saving]
      continue
    }
    lappend plan [list take_higher $cell_name]
    utl::info FLW 1043 [format "%s: %d port registers up to %.1f ps after the mean, to skip %s (%.1f ps)." \
      $cell_name [llength $moved] $latest [$driver getName] $saving]
  }

  dict for {cell_name early} $delays {
    lappend plan [list add_delay $cell_name]
    utl::info FLW 1044 [format "%s: %d port registers up to %.1f ps before the mean, to take a delay buffer." \
      $cell_name [llength $early] [expr { -[tcl::mathfunc::min {*}$early] }]]
  }

  set stream [open $path w]
  foreach command $plan {
    puts $stream $command
  }
  close $stream
  utl::info FLW 1045 [format "Clock trim for %s: %d changes planned, band %.1f ps about %.1f ps." \
    $clock_name [llength $plan] $band $mean]
}

proc trim_plan_in_own_session { odb spef path clock_name margin } {
  set commands {
    if { [catch {
      source $::env(SCRIPTS_DIR)/load.tcl
      source_env_var_if_exists PLATFORM_TCL
      set ::env(CORNERS) slow
      source $::env(SCRIPTS_DIR)/read_liberty.tcl
      read_db @odb@
      source $::env(PLATFORM_DIR)/setRC.tcl
      read_spef @spef@
      set ::clock_tree_built 1
      read_sdc $::env(FLOW_SDC_FILE)
      source $::env(PROJECT_ROOT)/flow/common/clock_trim.tcl
      clock_trim_plan @clock@ @margin@ @path@
    } message] } {
      puts "Error: $message"
      exit 1
    }
    exit
  }
  set commands [string map [list @odb@ $odb @spef@ $spef @path@ $path @clock@ $clock_name @margin@ $margin] $commands]
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << $commands \
    >@ stdout 2>@ stderr } message] } {
    utl::error FLW 1046 "The clock trim's plan failed: $message"
  }
}

# APPLY
# Returns the nets whose terminals changed.
proc clock_trim_apply { path } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set stream [open $path]
  set plan [split [string trim [read $stream]] "\n"]
  close $stream
  set nets {}
  set added 0
  foreach command $plan {
    lassign $command action name target
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 1047 "The clock trim names $name, which is not in the database."
    }
    switch $action {
      move_register {
        set pin [$inst findITerm CLK]
        set net [$block findNet $target]
        lappend nets [$pin getNet] $net
        $pin disconnect
        $pin connect $net
      }
      take_higher {
        set input [trim_clock_input $inst]
        set net [$input getNet]
        set higher [[[[trim_driver $net] getInst] findITerm A] getNet]
        lappend nets $net $higher
        $input disconnect
        $input connect $higher
      }
      tap {
        set input [trim_clock_input $inst]
        set net [$block findNet $target]
        lappend nets [$input getNet] $net
        $input disconnect
        $input connect $net
      }
      add_delay {
        set input [trim_clock_input $inst]
        set net [$input getNet]
        set buffer_name "clock_trim_$added"
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set output [odb::dbNet_create $block "${buffer_name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $input disconnect
        $input connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend nets $net $output
        incr added
      }
      default {
        utl::error FLW 1048 "The clock trim's plan holds an unknown command: $command"
      }
    }
  }
  utl::info FLW 1049 "Clock trim: [llength $plan] changes applied, $added delay buffers added."
  return [lsort -unique $nets]
}
