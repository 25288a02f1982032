# LONG CLOCK WIRES
# The tree's branch points fall over the partitions and are moved to the
# nearest channel, so a branch can drive its leaf buffers from across a
# bank. In route-7 one buffer in the east channel drove nine leaf buffers in
# the spine, 96 um away, and the registers behind the farthest came 296 ps
# late. The loads of each tree net are grouped by channel (a gap of more than
# 30 um in x starts a new group), and a group of two or more loads whose
# middle lies more than 40 um from the driver gets a repeater at its load
# nearest that middle, placed at that load's pin: a partition's origin lies
# at its far corner, and in route-10 the repeater for the ring clock pins of
# u_bank2 and u_bank3 stood there, 100 um from both, with 347 ps of slew at
# its input. This runs before any clock gate is balanced, and again for clk
# after the top's subtrees are balanced (partition_clocks.tcl).
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set ::clock_repeaters 0
proc add_clock_repeaters { { clock_name "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set repeater_distance [expr { 40 * $dbu }]
  set group_gap [expr { 30 * $dbu }]

  set tree_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend tree_nets $net
    }
  }

  set added 0
  foreach net $tree_nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lassign [pin_center $iterm] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if { $driver == "NULL" || [llength $loads] < 2 } {
      continue
    }
    if { $clock_name != "" } {
      set clocks [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] clocks]
      if { [lsearch -exact [lmap clock $clocks { get_full_name $clock }] $clock_name] < 0 } {
        continue
      }
    }
    lassign [pin_center $driver] driver_x driver_y

    set groups {}
    set group {}
    set last_x {}
    foreach load [lsort -integer -index 1 $loads] {
      set x [lindex $load 1]
      if { $last_x != {} && $x - $last_x > $group_gap } {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set last_x $x
    }
    lappend groups $group

    foreach group $groups {
      if { [llength $group] < 2 } {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set middle_x [expr { $sum_x / [llength $group] }]
      set middle_y [expr { $sum_y / [llength $group] }]
      if { abs($middle_x - $driver_x) + abs($middle_y - $driver_y) <= $repeater_distance } {
        continue
      }
      set nearest {}
      foreach load $group {
        set distance [expr { abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y) }]
        if { $nearest == {} || $distance < [lindex $nearest 1] } {
          set nearest [list $load $distance]
        }
      }
      lassign [lindex $nearest 0] nearest_load x y

      set name "clock_repeater_$::clock_repeaters"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      utl::info FLW 947 [format "%s: %d loads %.0f um from the driver take a repeater at (%.1f, %.1f)." \
        [$net getName] [llength $group] [expr { double(abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / $dbu }] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      incr ::clock_repeaters
      incr added
    }
  }
  utl::info FLW 948 "$added clock repeaters added."
}

add_clock_repeaters

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
