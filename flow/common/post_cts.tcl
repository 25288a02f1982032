# SRAM CLOCKS
# An SRAM wants its hold time (55 ps with the derate) at every corner, and
# its input registers stand right beside it. Clocked level with them, every
# input needs about five hold buffers, and the receive partition ran out of
# buffers that way. Each SRAM is therefore clocked from the net ahead of the
# clock gate of its input registers, about one gate and two buffers early,
# which costs setup only at its inputs, where there is most of a period to
# spare. Where those registers have no gate of their own, it takes the net
# one tree buffer ahead of theirs.

# Up the tree from a register's clock net, through buffers, to the input of
# the first clock gate, or one buffer up when the root comes first. The net
# found must itself lead to the root through buffers alone, so that no SRAM
# is gated.
proc input_of_driver { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc behind_buffers_only { net root } {
  for { set level 0 } { $level < 64 && $net != "NULL" } { incr level } {
    if { $net == $root } {
      return 1
    }
    set net [input_of_driver $net]
  }
  return 0
}

proc early_clock { net root } {
  set found NULL
  set walk $net
  for { set level 0 } { $level < 64 && $walk != $root } { incr level } {
    set driver [driver_of $walk]
    if { $driver == "NULL" } {
      return NULL
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set found [[[$driver getInst] findITerm CLK] getNet]
      break
    }
    set walk [input_of_driver $walk]
    if { $walk == "NULL" } {
      return NULL
    }
  }
  if { $found == "NULL" } {
    set found [expr { $net == $root ? $root : [input_of_driver $net] }]
  }
  if { $found == "NULL" || ![behind_buffers_only $found $root] } {
    return NULL
  }
  return $found
}

# SMALL GATED GROUPS
# The tree builder gives every clock gate a tree of its own, three of the
# kit's largest buffers even for the 12 registers of one source's expected
# sequence number. In the receive partition 130 such gates took 390 buffers,
# and their nets filled the SRAM channel so that global routing did not
# close. A gate with at most SMALL_GATE_REGISTERS registers drives them
# itself, and they are clocked a gate's subtree early.
proc gate_subtree { gate } {
  set buffers {}
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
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
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# A gate of registers on port paths keeps its subtree, because sign-off
# holds those registers near the mean arrival. Registers that launch into
# an SRAM keep theirs too. A bank's slice read address register, the first
# of a scan chain, came 79 ps early without its subtree, against 59. A
# gate that drives its registers itself is the kit's strongest plain ICG,
# since an ICGx1 with 12 registers gave them a clock slew of 159 ps at the
# typical corner, against 60.
set port_register_names [subtree_registers]
set strong_gate [[ord::get_db] findMaster $::env(SMALL_GATE_CELL)]

set flattened 0
set removed 0
foreach gate [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  lassign [gate_subtree $gate] buffers sinks
  if { [llength $buffers] == 0 || [llength $sinks] > $::env(SMALL_GATE_REGISTERS) } {
    continue
  }
  set on_port 0
  foreach sink $sinks {
    if { [dict exists $port_register_names [[$sink getInst] getName]] } {
      set on_port 1
    }
  }
  if { $on_port } {
    continue
  }
  $gate swapMaster $strong_gate
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr flattened
}
utl::info FLW 962 "$flattened clock gates drive their registers themselves, $removed tree buffers removed."

# The tree's latencies come from the SDC, which is read here with the tree
# built, and the clock gates are balanced before the SRAMs take their nets.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl
if { [info exists ::env(PARTITION_CLOCK_TCL)] } {
  source $::env(PARTITION_CLOCK_TCL)
}

set block [ord::get_db_block]
set sram_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set sram_halo [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]    ;# the macros' row halo
set sram_index 0
foreach {inst root} $::sram_clock_nets {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set register [launching_register $iterm]
    if { $register != "NULL" } {
      dict incr votes [[[$register findITerm CLK] getNet] getName]
    }
  }
  if { [dict size $votes] == 0 } {
    utl::error FLW 952 "No register drives the inputs of [$inst getName]."
  }
  set launch_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set net [early_clock [[ord::get_db_block] findNet $launch_net] $root]
  if { $net == "NULL" } {
    utl::error FLW 954 "The clock of $launch_net does not lead back to [$root getName]."
  }
  # An SRAM's clock pin is 25 fF, and the net found can lie far away: four
  # SRAMs on one such net in the receive partition came 127 ps after its
  # driver. Each SRAM therefore gets a buffer of its own beside its clock pin.
  set buffer [odb::dbInst_create $block $sram_clock_buffer "sram_clock_buffer_$sram_index"]
  set sram_clock [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_clock
  [$inst findITerm clk] connect $sram_clock
  set macro_box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set buffer_x [expr { [$macro_box xMin] - $sram_halo - [[$buffer getMaster] getWidth] }]
  } else {
    set buffer_x [expr { [$macro_box xMax] + $sram_halo }]
  }
  $buffer setLocation $buffer_x [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "[$inst getName] clocked from [$net getName], ahead of its input registers on $launch_net."
  incr sram_index
}

source $::env(PROJECT_ROOT)/flow/scan/restitch.tcl

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC can only
# take once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# HOLD CELLS
# The platform bars every cell named *xp*, the kit's delay cells among them.
# An input port's budget counts from the mean clock arrival without common
# path credit, so each input register wants 60 to 90 ps of hold delay at the
# fast corner, and the receive partition's 259 fabric inputs took it past
# the resizer's limit with BUFx2 (RSZ-0060 at 3,588 buffers). The delay
# cells are freed for the repair after the tree.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper

detailed_placement
utl::info FLW 931 "Placement violations after repair: [check_placement -verbose]."

# Repair buffers join the supplies.
global_connect
