# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin against its latest
# register, from the view's clock tree path, while port budgets count from
# the mean arrival at the registers. With the receive partition's first
# routed views, its pin came 178 ps early against the top's mean at the slow
# corner and its inputs missed setup by 144 ps; with its tree views, the pin
# came late and its 259 fabric inputs each took a 100 ps delay cell for
# hold. Each partition's pin is therefore moved so that the partition's
# mean register arrival, written beside its views, meets the top's mean at
# the slow corner. It takes its clock from the ungated trunk net that gives
# the nearest arrival, through a buffer every 70 um down the trunk to the
# pin's height, one beside the pin and, where the trunk ends too early,
# delay buffers beside that one.
# Hook scripts run inside a procedure, so the values that the procedures
# below share are global.
set block [ord::get_db_block]
set ::clock_buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set ::partition_halo [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
set ::arrival_tolerance 10.0
set ::buffer_step 25.0                                 ;# a BUFx24 stage at the slow corner
set buffer_step $::buffer_step

proc partition_mean { master clock } {
  set path $::env(PROJECT_ROOT)/build/$master/${master}_slow.clock
  if { ![file exists $path] } {
    utl::error FLW 995 "$path, the mean clock arrival of $master, is missing."
  }
  set channel [open $path]
  set means [read $channel]
  close $channel
  foreach { name mean } $means {
    if { $name == $clock } {
      return $mean
    }
  }
  utl::error FLW 996 "$path gives no mean arrival for $clock."
}

proc slow_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc partition_input_slacks { inst } {
  set hold 1e9
  set setup 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [regexp {^(clk|ring_clk|scan_en)$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set hold [expr { min($hold, $slack) }]
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set setup [expr { min($setup, $slack) }]
    }
  }
  return [list $hold $setup]
}

# The clock nets ahead of every clock gate, driven by a buffer, with the
# arrival at their driver's output.
proc trunk_nets { port } {
  set found {}
  set pending [list [$port getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] || [string match partition_clock_* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend found [list $output [slow_arrival "[$inst getName]/Y"]]
        lappend pending $output
      }
    }
  }
  return $found
}

proc place_clock_buffer { name net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

proc tap_clock { inst pin tap extra } {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm $pin]
  set macro_box [$inst getBBox]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set width [$::clock_buffer_master getWidth]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set side_x [expr { [$macro_box xMin] - $::partition_halo - $width }]
  } else {
    set side_x [expr { [$macro_box xMax] + $::partition_halo }]
  }
  lassign [[[driver_of $tap] getInst] getLocation] trunk_x trunk_y
  set steps [expr { int(ceil(abs($trunk_y - $pin_y) / (70.0 * [$block getDbUnitsPerMicron]))) }]
  set added {}
  set net $tap
  set name [$inst getName]
  for { set step 1 } { $step <= $steps } { incr step } {
    set y [expr { round($trunk_y + ($pin_y - $trunk_y) * $step / double($steps)) }]
    lassign [place_clock_buffer "partition_clock_${name}_${pin}_$step" $net $trunk_x $y] buffer net
    lappend added $buffer $net
  }
  for { set step 0 } { $step <= $extra } { incr step } {
    lassign [place_clock_buffer "partition_clock_${name}_${pin}_pin$step" $net $side_x $pin_y] buffer net
    lappend added $buffer $net
  }
  $clock_pin connect $net
  estimate_parasitics -placement
  return $added
}

proc untap_clock { inst pin net added } {
  [$inst findITerm $pin] connect $net
  foreach { output buffer } [lreverse $added] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Buffers of the old branch that drive nothing once the pin has moved.
proc remove_unloaded { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# TOP REGISTER SUBTREES
# The tree builder balances the top's registers against the partitions'
# latest registers, not against the top's own mean. In route-5 the 216
# ungated registers came 345 ps after the mean of the top's registers and
# the root gate's own registers 89 ps after it, and the root gate's enable,
# launched from those registers, missed setup by 85 ps. In route-8, with
# only the clock gates and the register buffers moved, the routed top's
# registers still spread from 765 to 994 ps (5th to 95th percentile) and
# port registers stood 98 ps off the mean. Each subtree root whose registers
# come late takes its clock from further up its buffer chain, and one whose
# registers come early takes delay buffers, until they are within
# GATE_SKEW_PS of the mean, or PORT_GATE_LEAD_PS ahead of it for port
# registers as at the partitions. Moving a group changes the mean, so this
# runs in rounds.
proc registers_below { net } {
  set registers {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [is_register $inst] } {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# Every clock gate and every tree buffer that drives registers of clk
# through buffers alone, leaf buffers included, roots a subtree, taken in
# the order of its clock arrival, so that a branch moves before its leaves.
proc subtree_roots { } {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set root [list [$inst getName] CLK GCLK]
    } elseif { [string match BUF* $master] && ![regexp {^(partition_clock_|sram_clock_buffer_)} [$inst getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
        continue
      }
      set root [list [$inst getName] A Y]
    } else {
      continue
    }
    lappend roots [list [slow_arrival "[$inst getName]/[lindex $root 1]"] $root]
  }
  return [lmap entry [lsort -real -index 0 $roots] { lindex $entry 1 }]
}

proc core_registers { registers } {
  set core {}
  foreach pin $registers {
    set clocks [get_property [get_pins $pin] clocks]
    if { [llength $clocks] > 0 && [get_full_name [lindex $clocks 0]] == "clk" } {
      lappend core $pin
    }
  }
  return $core
}

set ::port_registers [dict create]
foreach pin [port_register_pins] {
  dict set ::port_registers $pin 1
}

# A root whose registers come more than GATE_SKEW_PS after the mean takes
# its clock further up the tree, and one whose registers come more than
# GATE_SKEW_PS before it takes delay buffers in front (a BUFx24 stage is
# about buffer_step). Port registers aim PORT_GATE_LEAD_PS ahead of the
# mean, and take delay once they come 25 ps before it (GATE_SKEW_PS less
# the lead): in route-10 a port subtree that the estimate had put inside
# the 40 ps band came 61 ps early at sign-off, against a port skew limit of
# 58.8 ps.
set ::delay_buffers 0
proc balance_subtrees { } {
  for { set round 0 } { $round < 3 } { incr round } {
    set mean [mean_clock_arrival clk slow]
    set moves 0
    foreach root [subtree_roots] {
      lassign $root inst input output
      # A repeater moved up the tree can leave another without loads, and
      # that one is gone by its turn.
      if { [[ord::get_db_block] findInst $inst] == "NULL" } {
        continue
      }
      set inst [[ord::get_db_block] findInst $inst]
      set clock_pin [$inst findITerm $input]
      set net [$clock_pin getNet]
      if { $net == "NULL" } {
        continue
      }
      set registers [core_registers [registers_below [[$inst findITerm $output] getNet]]]
      if { [llength $registers] == 0 } {
        continue
      }
      set sum 0.0
      set on_port 0
      foreach pin $registers {
        set sum [expr { $sum + [slow_arrival $pin] }]
        if { [dict exists $::port_registers $pin] } {
          set on_port 1
        }
      }
      set excess [expr { $sum / [llength $registers] - $mean }]
      if { $on_port } {
        set excess [expr { $excess + $::env(PORT_GATE_LEAD_PS) }]
      }

      set early_limit $::env(GATE_SKEW_PS)
      if { $on_port } {
        set early_limit [expr { $::env(GATE_SKEW_PS) - $::env(PORT_GATE_LEAD_PS) }]
      }
      if { $excess < -$early_limit } {
        set stages [expr { max(1, int(round(-$excess / $::buffer_step))) }]
        set location [$inst getLocation]
        for { set stage 0 } { $stage < $stages } { incr stage } {
          lassign [place_clock_buffer "clock_delay_$::delay_buffers" $net {*}$location] buffer net
          incr ::delay_buffers
        }
        $clock_pin connect $net
        estimate_parasitics -placement
        utl::info FLW 998 [format "%s: %d registers %.0f ps early, %d delay buffers added." \
          [$inst getName] [llength $registers] [expr { -$excess }] $stages]
        incr moves
        continue
      }
      if { $excess <= $::env(GATE_SKEW_PS) && !($on_port && $excess > 0.0) } {
        continue
      }
      # A leaf buffer takes delay buffers but never climbs, because one moved
      # up the tree loads its gate's net and slows every subtree on it.
      if { [string match clkbuf_leaf_* [$inst getName]] } {
        continue
      }

      set start [slow_arrival "[$inst getName]/$input"]
      set target $net
      while { 1 } {
        set driver [driver_of $target]
        if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        set above_driver [driver_of $above]
        if { $above_driver == "NULL" } {
          break
        }
        set saving [expr { $start - [slow_arrival "[[$above_driver getInst] getName]/[[$above_driver getMTerm] getName]"] }]
        if { $saving > $excess } {
          break
        }
        set target $above
      }
      if { $target == $net } {
        continue
      }
      # The new net's extra load slows every other subtree on it, so a move
      # that does not bring its own registers at least half the expected
      # saving earlier is taken back.
      set planned [expr { $start - [slow_arrival "[[[driver_of $target] getInst] getName]/[[[driver_of $target] getMTerm] getName]"] }]
      $clock_pin connect $target
      estimate_parasitics -placement
      set after 0.0
      foreach pin $registers {
        set after [expr { $after + [slow_arrival $pin] }]
      }
      set gained [expr { ($sum - $after) / [llength $registers] }]
      if { $gained < 0.5 * $planned } {
        $clock_pin connect $net
        estimate_parasitics -placement
        continue
      }
      remove_unloaded $net
      utl::info FLW 997 [format "%s: %d registers %.0f ps after the mean, clock taken %.0f ps earlier from %s." \
        [$inst getName] [llength $registers] $excess $gained [$target getName]]
      incr moves
    }
    if { $moves == 0 } {
      break
    }
  }
}

balance_subtrees

# A subtree taken from far up the tree can be left on a net whose driver
# stands across a bank: in route-8 sixteen clock gates in the spine took
# their clock from a delay buffer in the east channel, about 140 um of wire,
# with 490 ps of slew at their clock pins and their registers 160 ps after
# the mean once routed. Such groups get repeaters as after the tree, and the
# repeaters then move up the tree as subtree roots of their own. The ring
# clock's tree is left as built: a second repeater on its branch to u_bank2
# and u_bank3 took their ring clock pins 150 ps later, and the scan inputs
# from the ports missed hold by 27 ps at the global route.
add_clock_repeaters clk
estimate_parasitics -placement
balance_subtrees

# The second balance can again take a subtree's clock from across a bank.
# In route-15 four clock gates in the spine took theirs from a delay net
# driven from the east channel, 90 um away, and sign-off found 321 ps of
# slew at two of their clock pins. Such groups get repeaters once more, and
# are not balanced again.
add_clock_repeaters clk
estimate_parasitics -placement

# PARTITION PINS
# A partition input that comes straight from a top port, through its port
# buffer at most, has no top register to share the clock's error with, and
# the hold of the receive partition's fabric inputs fell 38 ps from the tree
# to the global route in route-5, where repair buffered them 60 um away. Such
# a partition's pin is therefore taken 30 ps ahead of its target, which its
# inputs' setup budget (the fabric's 647 ps after the ECO against the
# partition's 700 ps) affords, and those nets take no buffer. Only ports
# within 20 um of the pin count, so that inputs which cross the die keep
# their repeaters.

# The top port that a net comes from, directly or through its port buffer.
proc source_port { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return [lindex [$net getBTerms] 0]
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if { $input == "NULL" || [llength [$input getBTerms]] == 0 } {
    return NULL
  }
  return [lindex [$input getBTerms] 0]
}

proc port_inputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} \
      || [regexp {^(clk|ring_clk|scan_en)$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set port [source_port $net]
    if { $port == "NULL" } {
      continue
    }
    set port_box [$port getBBox]
    set pin_box [$iterm getBBox]
    set distance [expr { abs([$port_box xMin] - [$pin_box xMin]) + abs([$port_box yMin] - [$pin_box yMin]) }]
    if { $distance <= $::port_neighbour_distance } {
      lappend nets $net
    }
  }
  return $nets
}

set ::port_partition_lead 30.0
set ::port_neighbour_distance [expr { 20 * [$block getDbUnitsPerMicron] }]

# RING CLOCK PINS
# The top's SDC counts the ring ports from the mean arrival of the top's own
# ring registers, and the flat analysis from the mean over the whole design.
# With the partitions' ring pins left where the tree builder put them, the
# two disagreed, and route-14's flat hold at ring_in_data[7] into the ring
# node read -24.6 ps where the top's sign-off passed. Each partition's ring
# pin is therefore moved to the top's mean as its clk pin is, so that both
# analyses count from the same arrival. The scan inputs of the odd chains
# then take their hold buffers at the top's repair.
proc match_partition_pins { clock pin_name } {
  set block [ord::get_db_block]
  set top_mean [mean_clock_arrival $clock slow]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set clock_pin [$inst findITerm $pin_name]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set name [$inst getName]
    set net [$clock_pin getNet]
    set target [expr { $top_mean - [partition_mean [[$inst getMaster] getName] $clock] }]
    if { $clock == "clk" } {
      set fabric [port_inputs $inst]
      if { [llength $fabric] > 0 } {
        set target [expr { $target - $::port_partition_lead }]
        foreach fabric_net $fabric {
          $fabric_net setDoNotTouch 1
        }
      }
    }
    set arrival [slow_arrival $name/$pin_name]
    lassign [partition_input_slacks $inst] hold setup
    utl::info FLW 992 [format "%s/%s at %.1f ps from %s, target %.1f ps: input hold %.1f ps, setup %.1f ps." \
      $name $pin_name $arrival [$net getName] $target $hold $setup]

    # Every pin gets a buffer of its own beside it, even when its arrival is
    # already near the target. In route-13 and clean-1 no tap came nearer
    # than the tree's own net, and u_rx/clk stayed on a tree net of 48 fF
    # with 285 ps of slew, which the view's setup time for core_reset turned
    # into 162 ps. The tap chain's own delay is learnt from each trial.
    set trunk [trunk_nets [$block findBTerm $clock]]
    set overhead 100.0
    set best {}
    set tried {}
    for { set trial 0 } { $trial < 6 } { incr trial } {
      set choice {}
      foreach entry $trunk {
        lassign $entry candidate candidate_arrival
        if { $choice == {} || abs($candidate_arrival + $overhead - $target) < abs([lindex $choice 1] + $overhead - $target) } {
          set choice $entry
        }
      }
      if { $choice == {} } {
        set choice [list $net [slow_arrival "[[[driver_of $net] getInst] getName]/[[[driver_of $net] getMTerm] getName]"]]
      }
      lassign $choice tap tap_arrival
      set extra [expr { max(0, int(round(($target - $tap_arrival - $overhead) / $::buffer_step))) }]
      if { [lsearch -exact $tried "$tap $extra"] >= 0 } {
        break
      }
      lappend tried "$tap $extra"
      set added [tap_clock $inst $pin_name $tap $extra]
      set moved [slow_arrival $name/$pin_name]
      untap_clock $inst $pin_name $net $added
      set overhead [expr { $moved - $tap_arrival - $extra * $::buffer_step }]
      utl::info FLW 993 [format "%s/%s from %s with %d delay buffers: %.1f ps." $name $pin_name [$tap getName] $extra $moved]
      if { $best == {} || abs($moved - $target) < abs([lindex $best 2] - $target) } {
        set best [list $tap $extra $moved]
      }
      if { abs($moved - $target) <= $::arrival_tolerance } {
        break
      }
    }

    lassign $best tap extra moved
    tap_clock $inst $pin_name $tap $extra
    remove_unloaded $net
    estimate_parasitics -placement
    lassign [partition_input_slacks $inst] hold setup
    utl::info FLW 994 [format "%s/%s at %.1f ps from %s with %d delay buffers, slew %.1f ps: input hold %.1f ps, setup %.1f ps." \
      $name $pin_name [slow_arrival $name/$pin_name] [$tap getName] $extra [get_property [get_pins $name/$pin_name] slew_max] $hold $setup]
  }
}

match_partition_pins clk clk
match_partition_pins ring_clk ring_clk

# REGISTERS ON TRUNK NETS
# A register that the tree builder left on a net which also drives tree
# buffers or clock gates can see the trunk's slew: route-14's
# device_id[3]_reg had 106.5 ps at the typical corner against 60 ps. Such a
# register joins the nearest leaf net within 20 um below the same clock
# gate (or the same ungated root), and only when its estimated slew at the
# slow corner is over 50 ps, so that the normal mix of registers and gates
# on a short leaf stays as built. A leaf below another gate would change
# when the register is clocked.
proc gating_root { net } {
  for { set level 0 } { $level < 32 } { incr level } {
    set driver [driver_of $net]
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

proc join_nearest_leaves { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 20 * $dbu }]
  set slew_limit 50.0
  set leaves {}
  set stranded {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set registers {}
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend registers $iterm
      } elseif { [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
        incr tree_loads
      }
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set root [gating_root $net]
    if { $root == "NULL" } {
      continue
    }
    if { $tree_loads == 0 } {
      lappend leaves [list $net $root {*}[[$driver getInst] getLocation]]
    } else {
      foreach iterm $registers {
        lappend stranded [list $iterm $root]
      }
    }
  }

  set moved 0
  foreach entry $stranded {
    lassign $entry iterm root
    set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
    if { $slew <= $slew_limit } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root leaf_x leaf_y
      if { $leaf_root != $root } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance <= $reach && ($nearest == {} || $distance < [lindex $nearest 1]) } {
        set nearest [list $leaf_net $distance]
      }
    }
    if { $nearest == {} } {
      utl::info FLW 988 [format "%s/CLK: %.1f ps on the trunk net %s, with no leaf of its gate within reach." \
        [[$iterm getInst] getName] $slew [[$iterm getNet] getName]]
      continue
    }
    lassign $nearest leaf_net distance
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 990 [format "%s/CLK: %.1f ps on the trunk net %s, to the leaf net %s, %.1f um away." \
      [[$iterm getInst] getName] $slew [$old_net getName] [$leaf_net getName] [expr { double($distance) / $dbu }]]
    incr moved
  }
  utl::info FLW 991 "$moved registers moved from trunk nets to leaf nets."
}

join_nearest_leaves
estimate_parasitics -placement

# CLOCK SLEW AT THE REGISTERS
# Reported for the run record: sign-off's limit is 60 ps at the typical
# corner, and the slow corner's estimate here reads higher.
set slow_slews {}
foreach pin [get_pins -quiet */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [is_register $inst] } {
    lappend slow_slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
set slow_slews [lsort -real -decreasing -index 1 $slow_slews]
foreach entry [lrange $slow_slews 0 4] {
  utl::info FLW 989 [format "Clock slew at the slow corner: %.1f ps at %s." [lindex $entry 1] [lindex $entry 0]]
}
