# DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set lef_dir $flow_home/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $root/tests/cases/eco_base.def
source $root/flow/common/eco.tcl

set block [ord::get_db_block]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite asap7sc7p5t] != "NULL" } {
    set site [$lib findSite asap7sc7p5t]
  }
}
if { $site == "NULL" } {
  puts "FAIL the kit's site asap7sc7p5t is missing"
  exit 1
}

# ROWS
# Flipped every other row, as the base's cells are.
for { set row 0 } { $row < 24 } { incr row } {
  set orient [expr { $row % 2 == 0 ? "MX" : "R0" }]
  odb::dbRow_create $block ROW_$row $site 1080 [expr { 1080 + 270 * $row }] $orient HORIZONTAL 520 54
}

# NETS
proc connect { name driver loads } {
  set net [odb::dbNet_create $::block $name]
  foreach pin [concat [list $driver] $loads] {
    lassign [split $pin /] inst term
    [[$::block findInst $inst] findITerm $term] connect $net
  }
}
connect d0 logic_0/Y {state_reg_0/D}
connect d1 logic_3/Y {state_reg_1/D}
connect enable logic_2/Y {clock_gate_0/ENA}
connect wide logic_1/Y {logic_20/A logic_21/A logic_22/A logic_23/A logic_24/A logic_25/A
  logic_26/A logic_27/A logic_28/A}
connect beside logic_41/Y {logic_60/A}

# A logic cell abutting the first register.
set abutting [$block findInst logic_239]
$abutting setOrient R0
$abutting setLocation [[[$block findInst state_reg_0] getBBox] xMax] 6750
connect next logic_239/Y {logic_238/A}

# CASES
# Each case names the pins, the rule that holds cells in place, the nets
# to route again and the cells that must move. Every other clock cell
# must stay as it was.
set record [eco_record_cells]
proc clock_state { } {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if { [eco_is_clock_cell $inst] } {
      dict set state [$inst getName] [eco_cell_state $inst]
    }
  }
  return $state
}

set failures 0
proc expect { case what passed } {
  if { $passed } {
    puts "PASS $case: $what"
  } else {
    puts "FAIL $case: $what"
    incr ::failures
  }
}

proc net_names { nets } {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return [lsort $names]
}

proc run_case { case rule pins nets moves { clock_moves {} } } {
  set ::eco_fixed_cell $rule
  set before [clock_state]
  set iterms {}
  foreach pin $pins {
    lassign [split $pin /] inst term
    lappend iterms [[$::block findInst $inst] findITerm $term]
  }
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set found [net_names [eco_clear_pin_access $::record $iterms]]
  expect $case "routes again [expr { $nets == {} ? {no net} : $nets }]" [expr { $found == [lsort $nets] }]
  set moved {}
  foreach inst [$::block getInsts] {
    if { [dict get $places [$inst getName]] != [$inst getLocation] } {
      lappend moved [$inst getName]
    }
  }
  foreach name $moves {
    expect $case "moves $name" [expr { $name in $moved }]
  }
  set after [clock_state]
  dict for { name state } $before {
    if { $name ni $clock_moves && [dict get $after $name] != $state } {
      expect $case "keeps clock cell $name" 0
    }
  }
}

# ECO_RETRY_BAD runs the ECO's cases under the closure's rule, which lets
# registers move, so the run must fail.
set eco_rule [expr { [info exists ::env(ECO_RETRY_BAD)] ? "eco_drives_clock" : "eco_is_clock_cell" }]

# ECO RULE
# A clock gate's enable: its two-pin net is routed again
# first; named again, nothing is cleared, since only clock cells abut the
# gate.
run_case eco-gate-first $eco_rule {clock_gate_0/ENA} {enable} {}
run_case eco-gate-again $eco_rule {clock_gate_0/ENA} {} {}
# A register's data pin: its net first; named again, the register stays
# and the logic cell that abuts it moves; named a third time, nothing is
# cleared.
run_case eco-register-first $eco_rule {state_reg_0/D} {d0} {}
run_case eco-register-again $eco_rule {state_reg_0/D} {next} {logic_239}
run_case eco-register-third $eco_rule {state_reg_0/D} {} {}
# A logic cell on a net of ten pins: the net keeps its wires, the cell moves.
run_case eco-logic-wide-net $eco_rule {logic_25/A} {wide} {logic_25}

# CLOSURE RULE
# A register's data pin: its net first, then the
# register moves, and its nets, the clock leaf's too, are routed again. A
# clock buffer's pin on a clock net is neither routed again nor moved.
run_case close-register-first eco_drives_clock {state_reg_1/D} {d1} {}
run_case close-register-again eco_drives_clock {state_reg_1/D} {clk_leaf d1} {state_reg_1} {state_reg_1}
run_case close-clock-buffer eco_drives_clock {clkbuf_0_clk/A} {} {}

# CHANGED CELL BESIDE THE PIN
# That cell is legalized again and its nets
# routed again, before any other cure.
[$block findInst logic_41] swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
run_case changed-cell-beside $eco_rule {logic_42/A} {beside} {}

puts "ECO RETRY [expr { $failures ? "FAIL: $failures" : "PASS" }]"
exit [expr { $failures ? 1 : 0 }]
