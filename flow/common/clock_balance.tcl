# CLOCK GATE BALANCE
# The tree builder balances the registers of the always-on clock against the
# gated core tree with a chain of delay buffers, and a clock gate on that
# chain then adds its own delay and subtree on top: the bank's event input
# registers came 52 ps (fast) and 63 ps (slow) after the mean of all
# registers. Their input budgets count from that mean, so they needed about
# nine hold buffers each and broke the port skew limit. Each clock gate
# whose registers come more than GATE_SKEW_PS after the mean at the slow
# corner moves its clock input up the buffer chain, by as many buffers as
# the excess needs.
proc gate_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm [gate_output $gate]] getNet]]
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
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [is_register $inst] } {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc late_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set register_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_register $inst] } {
    lappend register_pins "[$inst getName]/CLK"
  }
}
set total 0.0
foreach pin $register_pins {
  set total [expr { $total + [late_arrival $pin] }]
}
set mean [expr { $total / [llength $register_pins] }]

# INPUT PORT REGISTERS
# An input's hold budget counts from the mean arrival with no common path
# credit, so the early and late derates alone open about 28 ps at the fast
# corner. Gates of registers that take an input port straight from its pin
# are moved until those registers are clocked up to PORT_GATE_LEAD_PS ahead
# of the mean, which the input's setup budget affords.
set port_registers [dict create]
foreach pin [port_register_pins] {
  dict set port_registers $pin 1
}

# The always-on registers hang below the foot of the tree builder's delay
# chain, a buffer whose input net serves it alone and comes from another
# buffer. In route-17's bank the input registers there came 66 to 68 ps
# after the mean at the slow corner, over the port skew limit, so such a
# buffer is moved like a clock gate.
proc is_chain_foot { inst } {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input == "NULL" || $output == "NULL" || [$input getSigType] != "CLOCK" \
    || [llength [$input getITerms]] != 2 || [llength [$output getITerms]] < 3 } {
    return 0
  }
  set driver [driver_of $input]
  return [expr { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] }]
}

proc gate_input { gate } {
  return [expr { [string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A" }]
}

proc gate_output { gate } {
  return [expr { [string match ICG* [[$gate getMaster] getName]] ? "GCLK" : "Y" }]
}

# The feet are found before any gate moves, since a gate moved onto the
# chain gives the chain's buffers loads of their own.
set balanced {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] || [is_chain_foot $inst] } {
    lappend balanced $inst
  }
}

foreach gate $balanced {
  set registers [gate_registers $gate]
  if { [llength $registers] == 0 } {
    continue
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  set excess [expr { $sum / [llength $registers] - $mean }]
  set lead 0.0
  set on_port 0
  foreach pin $registers {
    if { [dict exists $port_registers $pin] } {
      set on_port 1
    }
  }
  if { $on_port } {
    set lead $::env(PORT_GATE_LEAD_PS)
    if { $excess <= 0.0 } {
      continue
    }
  } elseif { $excess <= $::env(GATE_SKEW_PS) } {
    continue
  }
  set late $excess
  set excess [expr { $excess + $lead }]

  # Up the chain while the saving stays within the excess.
  set clock_pin [$gate findITerm [gate_input $gate]]
  if { [$clock_pin getNet] == "NULL" } {
    continue
  }
  set start [late_arrival "[$gate getName]/[gate_input $gate]"]
  set target [$clock_pin getNet]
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
    set saving [expr { $start - [late_arrival "[[$above_driver getInst] getName]/[[$above_driver getMTerm] getName]"] }]
    if { $saving > $excess } {
      break
    }
    set target $above
  }
  if { $target != [$clock_pin getNet] } {
    set moved [expr { $start - [late_arrival "[[[driver_of $target] getInst] getName]/[[[driver_of $target] getMTerm] getName]"] }]
    $clock_pin connect $target
    utl::info FLW 961 [format "%s: %d registers %.0f ps late, clock taken %.0f ps earlier from %s." \
      [$gate getName] [llength $registers] $late $moved [$target getName]]
  }
}
