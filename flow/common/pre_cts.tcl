source $::env(PROJECT_ROOT)/flow/common/legalize.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's wires run on
# M5, with 19 ohm/um, and the tree builder sizes its buffers from this.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks an SRAM
# well ahead of the slice registers that launch its inputs and capture its
# outputs. The SRAMs' clock pins leave the clock net here and join the leaf
# net of the nearest register once the tree is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_nets $inst [$pin getNet]
  $pin disconnect
}
utl::info FLW 951 "[expr { [llength $::sram_clock_nets] / 2 }] SRAM clock pins taken off the tree."

# NETLIST QUERIES
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_register { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match {*DFF*} $name] || [string match {SDF*} $name] }]
}

# The register that drives an SRAM input, through buffers and inverters.
proc launching_register { iterm } {
  set net [$iterm getNet]
  for { set level 0 } { $level < 16 && $net != "NULL" } { incr level } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Registers that an input port reaches through logic alone, at a data or
# scan input, and registers that reach an output port so. The scan ports
# count, since the first and last register of every chain stand on a timed
# path to them in the functional mode; the clock, ring and scan enable
# ports do not.
proc port_register_pins { } {
  set seen [dict create]
  set visited [dict create]
  set pending {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [$port getNet] == "NULL" || [regexp {^(ring_|scan_en$|clk$)} [$port getName]] } {
      continue
    }
    lappend pending [list [$port getNet] [$port getIoType]]
  }
  for { set step 0 } { $step < 65536 && [llength $pending] > 0 } { incr step } {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if { [dict exists $visited $net,$direction] } {
      continue
    }
    dict set visited $net,$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      if { $direction == "INPUT" && [$iterm isInputSignal] } {
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] in {D SI} } {
            dict set seen "[$inst getName]/CLK" 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          if { [$next isOutputSignal] && [$next getNet] != "NULL" } {
            lappend pending [list [$next getNet] INPUT]
          }
        }
      } elseif { $direction == "OUTPUT" && [$iterm isOutputSignal] } {
        if { [is_register $inst] } {
          dict set seen "[$inst getName]/CLK" 1
          continue
        }
        foreach next [$inst getITerms] {
          if { [$next isInputSignal] && [$next getNet] != "NULL" } {
            lappend pending [list [$next getNet] OUTPUT]
          }
        }
      }
    }
  }
  return [dict keys $seen]
}

# Registers whose clock gate keeps its subtree after the tree: those on
# port paths and those that launch into an SRAM.
proc subtree_registers { } {
  set names [dict create]
  foreach pin [port_register_pins] {
    dict set names [file dirname $pin] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fakeram* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set register [launching_register $iterm]
        if { $register != "NULL" } {
          dict set names [$register getName] 1
        }
      }
    }
  }
  return $names
}
