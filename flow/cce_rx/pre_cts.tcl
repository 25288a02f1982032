source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl

# CLOCK GATE CLONES
# The placer puts each bit of a source's expected sequence number beside its
# read multiplexer, so the 12 registers of one gate lie up to 30 by 76 um
# apart. With one gate driving them all, the gated net was about 150 um of
# wire and the registers' clock slew 215 ps at the typical corner, against
# 60. Each small gate is split here by its registers' placed positions: a
# group holds registers at most 30 um apart (Manhattan), and
# each group gets its own clone of the gate at its middle, on the gate's own
# clock, enable and scan enable nets. Gates of registers on port paths or
# ahead of an SRAM keep their subtree after the tree and are left alone.
#
# The gate and its clones are SMALL_GATE_CELL from the start, because the
# tree builder leaves some clones of one or two registers without a buffer,
# and the swap after the tree would then pass them by. The kit's ICGx2
# drives no harder than ICGx1, which reaches 60 ps at about 7 fF.
proc register_groups { sinks diameter } {
  set groups {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend groups [list [list $sink $x $y]]
  }
  while { 1 } {
    set best ""
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < [llength $groups] } { incr j } {
        set span [group_span [concat [lindex $groups $i] [lindex $groups $j]]]
        if { $span <= $diameter && ($best == "" || $span < [lindex $best 0]) } {
          set best [list $span $i $j]
        }
      }
    }
    if { $best == "" } {
      return [lmap group $groups { lmap member $group { lindex $member 0 } }]
    }
    lassign $best span i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
}

proc group_span { members } {
  set span 0
  foreach a $members {
    foreach b $members {
      set span [expr { max($span, abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])) }]
    }
  }
  return $span
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kept_registers [subtree_registers]

set small_gates {}
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  set plain 1
  foreach iterm [$gated getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_register $inst] || [dict exists $kept_registers [$inst getName]] } {
      set plain 0
    }
    lappend sinks $iterm
  }
  if { $plain && [llength $sinks] > 0 && [llength $sinks] <= $::env(SMALL_GATE_REGISTERS) } {
    lappend small_gates $gate $sinks
  }
}

# A group within 30 um loads its clone with up to about 13 fF, which an
# ICGx5 drives in under 50 ps at the typical corner.
set diameter [expr { round(30.0 * $dbu) }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set strong_gate [[ord::get_db] findMaster $::env(SMALL_GATE_CELL)]
set clones 0
set column_cells {}
foreach { gate sinks } $small_gates {
  $gate swapMaster $strong_gate
  set gated [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [register_groups $sinks $diameter] {
    set clone $gate
    if { $index > 0 } {
      set clone [odb::dbInst_create $block $strong_gate "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }

    set x 0
    set y 0
    foreach sink $group {
      set box [[$sink getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [expr { $x / [llength $group] - [[$clone getMaster] getWidth] / 2 }]
    set y [expr { $y / [llength $group] }]
    set x [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
    set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend column_cells $clone
    incr index
  }
}
utl::info FLW 943 "[expr { [llength $small_gates] / 2 }] small clock gates split into [expr { [llength $small_gates] / 2 + $clones }], $clones clones added."

# SCAN ENABLE BUFFERS
# The clones triple the gates on the scan enable. The repair after the
# global route buffered them in nets of about 45 gates over up to 105 um,
# estimated at 316 ps of slew, and routed they came to 512 ps against 320.
# The gates on one scan enable net are therefore grouped in squares of
# 20 um, and each group of two or more gets a buffer of its own at its
# middle. A gate alone in its square stays on the net.
set square [expr { round(20.0 * $dbu) }]
set ::scan_enable_buffers 0

# Pins of one net by 20 um square, and a buffer at the middle of each
# square that holds at least the given number of them.
proc buffer_by_square { block net pins least master square core site_width row_height } {
  set squares [dict create]
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    dict lappend squares "[expr { $x / $square }] [expr { $y / $square }]" $pin
  }
  set buffers {}
  dict for {key group} $squares {
    if { [llength $group] < $least } {
      continue
    }
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$::scan_enable_buffers"]
    set local [odb::dbNet_create $block "scan_enable_net_$::scan_enable_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    set x 0
    set y 0
    foreach pin $group {
      $pin disconnect
      $pin connect $local
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set x [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
    set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr ::scan_enable_buffers
  }
  return $buffers
}

set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_pins [dict create]
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set pin [$gate findITerm SE]
  if { [$pin getNet] != "NULL" } {
    dict lappend enable_pins [[$pin getNet] getName] $pin
  }
}
dict for {name pins} $enable_pins {
  lappend column_cells {*}[buffer_by_square $block [$block findNet $name] $pins 2 $gate_buffer \
    $square $core $site_width $row_height]
}
utl::info FLW 945 "$::scan_enable_buffers scan enable buffers for the clock gates."

# The placement's repair leaves the registers' scan enable in nets of 66 to
# 86 loads from one BUFx24, about 20 um across. Routed, the far end of such
# a net came to 1.9 times its global-route slew (first_beat[223]_reg/SE,
# 171 ps estimated, 322 ps extracted at the fast corner, against 320). A net
# of more than 40 scan enable loads is therefore split by the same squares,
# and a square of eight loads or more gets a buffer of its own.
set register_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set crowded {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] > 40 } {
    lappend crowded $net $pins
  }
}
set gate_buffers $::scan_enable_buffers
foreach { net pins } $crowded {
  lappend column_cells {*}[buffer_by_square $block $net $pins 8 $register_buffer \
    $square $core $site_width $row_height]
}
utl::info FLW 956 "[expr { [llength $crowded] / 2 }] scan enable nets of more than 40 loads split by [expr { $::scan_enable_buffers - $gate_buffers }] buffers."

# SUPPLY VIA COLUMNS
# Each M5 strap meets every rail of its net through a stack of vias, whose
# M3 and M4 pads leave no track out of a pin beneath them. Set at their
# registers' middles, 123 gates and clones stood under a stack (38 in
# route-7), and the nets of their clock output and enable made a third of
# the last route violations, all on the column at x = 45.6 um. The gates
# and scan enable buffers are moved clear of the columns before they are
# legalized, and again after.
set columns {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" && [$box getDY] > [$box getDX] } {
        lappend columns [list [expr { [$box xMin] - $site_width }] [expr { [$box xMax] + $site_width }]]
      }
    }
  }
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column low high
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
  } else {
    lappend merged $column
  }
}
set columns $merged

proc column_over { inst columns } {
  set x [lindex [$inst getLocation] 0]
  set width [[$inst getMaster] getWidth]
  foreach column $columns {
    lassign $column low high
    if { $x < $high && $x + $width > $low } {
      return $column
    }
  }
  return ""
}

# Off a column to its nearer side, or on a later round to its farther side
# or a row up or down.
proc clear_of_columns { inst columns site_width core round } {
  set column [column_over $inst $columns]
  if { $column == "" } {
    return 0
  }
  lassign $column low high
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set core_left [$core xMin]
  set west [expr { $core_left + ($low - $width - $core_left) / $site_width * $site_width }]
  set east [expr { $core_left + ($high - $core_left + $site_width - 1) / $site_width * $site_width }]
  set nearer [expr { $x - $west <= $east - $x ? $west : $east }]
  set farther [expr { $nearer == $west ? $east : $west }]
  set row_height [[[$inst getMaster] getSite] getHeight]
  switch [expr { $round % 4 }] {
    0 { $inst setLocation $nearer $y }
    1 { $inst setLocation $farther $y }
    2 { $inst setLocation $nearer [expr { min($y + $row_height, [$core yMax] - $row_height) }] }
    3 { $inst setLocation $nearer [expr { max($y - $row_height, [$core yMin]) }] }
  }
  return 1
}

foreach inst $column_cells {
  clear_of_columns $inst $columns $site_width $core 0
}

# Every clone is legalized now, so that the positions kept below are legal.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The legalizer puts some back under a column when the site beside it is
# taken, so this is repeated from other sides.
for { set round 0 } { $round < 8 } { incr round } {
  set moved 0
  foreach inst $column_cells {
    incr moved [clear_of_columns $inst $columns $site_width $core $round]
  }
  if { $moved == 0 } {
    break
  }
  detailed_placement
}
set under 0
foreach inst $column_cells {
  if { [column_over $inst $columns] != "" } {
    incr under
  }
}
utl::info FLW 955 "[llength $column_cells] gates and buffers kept clear of [llength $columns] supply via columns, $under still under one."

# CLOCK GATE PLACEMENT
# The tree builder moves each clock gate to the middle of its registers. In
# this partition it took the sequence table's gates 14 um east on average,
# into a strip beside the west SRAMs that they filled from 55 to 77% of its
# area, and the detailed route did not converge there. The placed positions
# of the small gates and their clones are kept here and given back after
# the tree. A large gate keeps the tree builder's place at the root of its
# subtree: left at its placed position beside its enable logic, clock_gate_7
# was clocked 49 ps earlier and missed setup at its enable from frx_valid.
set ::placed_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated != "NULL" && [llength [$gated getITerms]] - 1 <= $::env(SMALL_GATE_REGISTERS) } {
    lappend ::placed_gates $inst [$inst getLocation] [$inst getOrient]
  }
}

# OTHER CELL PLACEMENT
# The tree builder first gives every small gate a subtree of its own, about
# 1,300 buffers that post_cts.tcl removes again, and the legalizer makes room
# for them among the sequence table's registers. That pushed registers up to
# 12 um aside, packed the M5 supply via column at x = 45.6 um to 90% of its
# area, and left 16 route violations there. Every other cell placed so far
# therefore goes back to this position after the tree as well.
set ::placed_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"
       || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  lappend ::placed_cells $inst [$inst getLocation] [$inst getOrient]
}

# GATE ENABLES FROM INPUT PORTS
# The reset port reaches the root gate's enable, which is clocked next to
# the root, about 450 ps ahead of the mean arrival that the port's budget
# counts from. Hold repair for the reset's registers put its delay on the
# port's trunk, which the enable shares (an HB4xp67 of 157 ps at the slow
# corner), and the enable then missed setup. For a gate that clocks other
# gates, each cell on the path from an input port that drives more than
# four loads is copied for the enable alone, and the nets that still feed
# other loads, the port's net among them, are held from repair. Hold
# delay then goes on the registers' own branches.
proc clocks_gates { gate } {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    return 0
  }
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc stops_cone { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]] }]
}

set held_nets {}
set copies 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || ![clocks_gates $gate] } {
    continue
  }
  set enable [$gate findITerm ENA]
  set fanin [dict create]
  set ports {}
  set pending [list [$enable getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $fanin [$net getName]] } {
      continue
    }
    dict set fanin [$net getName] 1
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        lappend ports $port
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || [stops_cone [$driver getInst]] } {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pending [$iterm getNet]
      }
    }
  }

  foreach port $ports {
    # Path nets from the port, in order
    set path {}
    set seen [dict create]
    set pending [list [$port getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $seen [$net getName]] || ![dict exists $fanin [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      lappend path $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [stops_cone [$iterm getInst]] } {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }

    # Private copies for the enable
    set copy_of [dict create]
    set original_of [dict create]
    foreach net $path {
      set driver [driver_of $net]
      if { $driver == "NULL" || [llength [$net getITerms]] - 1 <= 4 } {
        continue
      }
      set inst [$driver getInst]
      set copy [odb::dbInst_create $block [$inst getMaster] "enable_copy_$copies"]
      set copy_net [odb::dbNet_create $block "enable_copy_net_$copies"]
      incr copies
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set input [$iterm getNet]
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if { [dict exists $original_of [$input getName]] } {
          $pin connect $input
          $iterm disconnect
          $iterm connect [$block findNet [dict get $original_of [$input getName]]]
        } else {
          $pin connect $input
        }
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      $copy setLocation {*}[$inst getLocation]
      $copy setOrient [$inst getOrient]
      $copy setPlacementStatus PLACED
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set on_path [expr { $iterm == $enable }]
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" && [dict exists $seen [[$output getNet] getName]] } {
            set on_path 1
          }
        }
        if { $on_path } {
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      dict set copy_of [$net getName] $copy_net
      dict set original_of [$copy_net getName] [$net getName]
    }

    # Nets that feed the enable alone stay free for repair
    set final [dict create]
    foreach net $path {
      if { [dict exists $copy_of [$net getName]] } {
        set net [dict get $copy_of [$net getName]]
      }
      dict set final [$net getName] $net
    }
    set count 0
    dict for {name net} $final {
      set shared 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || $iterm == $enable } {
          continue
        }
        set on_path 0
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" && [dict exists $final [[$output getNet] getName]] } {
            set on_path 1
          }
        }
        if { !$on_path } {
          set shared 1
        }
      }
      if { $shared || [llength [$net getBTerms]] > 0 } {
        lappend held_nets $net
        incr count
      }
    }
    utl::info FLW 944 "[$port getName] to [$gate getName]/ENA: $count nets held from repair, [dict size $copy_of] cells copied."
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# The resizer's pin swap disconnects a held net's load regardless and stops
# the run (ODB-0372), so pin swaps and gate clones are left out here and in
# the repair after the global route.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
