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
