# PORT REGISTER TREES
# The tree builder balances the root gate's own registers and the always-on
# registers against the small gates' subtrees with chains of delay buffers.
# The small gates then drive their registers themselves, half of the
# partition's registers, and the mean arrival comes a subtree early, while
# the chains stay. After the gates were balanced, the always-on registers
# came 89 ps after the mean at the slow corner and the root gate's own
# port registers 42 to 62 ps, against 58.8. Moving the root gate takes the
# mean along, and moving each leaf buffer up its tree loaded the upper nets
# and made the rest later. The buffer at the head of each such register
# tree, below the chain, therefore takes its clock further up the chain,
# as the gates do in the balance before. A gate of port registers alone
# is measured again against the mean as it now stands: the ring node's
# core read registers came 54 ps late after the balance.
proc clock_port { inst } {
  set iterm [$inst findITerm CLK]
  for { set level 0 } { $level < 64 } { incr level } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [[$driver getInst] findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# The first buffer up from a register whose input net feeds it alone from
# another buffer, or else the register's clock gate, or NULL.
proc chain_head { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set level 0 } { $level < 64 && $net != "NULL" } { incr level } {
    set driver [driver_of $net]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      return [$driver getInst]
    }
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return NULL
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set above [driver_of $input]
    if { [llength [$input getITerms]] == 2 && $above != "NULL"
         && [string match BUF* [[[$above getInst] getMaster] getName]] } {
      return $buffer
    }
    set net $input
  }
  return NULL
}

set core_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_register $inst] && [clock_port $inst] == "clk" } {
    lappend core_pins "[$inst getName]/CLK"
  }
}
set total 0.0
foreach pin $core_pins {
  set total [expr { $total + [late_arrival $pin] }]
}
set core_mean [expr { $total / [llength $core_pins] }]

# Port registers by the head of their tree
set heads [dict create]
foreach pin [port_register_pins] {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if { [clock_port $inst] != "clk" } {
    continue
  }
  set head [chain_head $inst]
  if { $head != "NULL" } {
    dict lappend heads [$head getName] $pin
  }
}

set moves 0
dict for {name pins} $heads {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  set late [expr { $sum / [llength $pins] - $core_mean }]
  if { $late <= 0.0 } {
    continue
  }
  set allowed [expr { $late + $::env(PORT_GATE_LEAD_PS) }]

  # A gate moves here only when port registers are all it clocks, since the
  # balance before has placed it for its registers as a whole.
  set head [[ord::get_db_block] findInst $name]
  set input [$head findITerm A]
  if { [string match ICG* [[$head getMaster] getName]] } {
    if { [llength [gate_registers $head]] != [llength $pins] } {
      continue
    }
    set input [$head findITerm CLK]
  }
  set start [late_arrival "$name/[[$input getMTerm] getName]"]
  set target [$input getNet]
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
    if { $saving > $allowed } {
      break
    }
    set target $above
  }
  if { $target != [$input getNet] } {
    set moved [expr { $start - [late_arrival "[[[driver_of $target] getInst] getName]/[[[driver_of $target] getMTerm] getName]"] }]
    $input connect $target
    incr moves
    utl::info FLW 963 [format "%s: %d port registers %.0f ps late, clock taken %.0f ps earlier from %s." \
      $name [llength $pins] $late $moved [$target getName]]
  }
}
utl::info FLW 964 "$moves register trees moved up their chains, mean arrival [format %.0f $core_mean] ps."
