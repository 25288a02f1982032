#!/usr/bin/env tclsh

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

set levels {cce_top cce_bank cce_rx}
set partition_levels {cce_bank cce_rx}
set corners {slow fast}
set modes {func shift}
set unannotated_limit 10           ;# loaded nets without parasitics, and SPEF names not in the netlist
set self_test_uncertainty 835      ;# ps of setup uncertainty on clk, 800 over the constraints' own
set self_test_slew 40              ;# ps of transition limit on the whole design

# The SRAMs have a typical view only. The partitions' constraints derate
# them twice as much as the cells, and the top's constraints do not name
# them, so the flat session repeats the partitions' derates.
set sram_derates {
  {-cell_delay -early 0.90}
  {-cell_delay -late 1.10}
  {-cell_check -early 1.10}
  {-cell_check -late 1.10}
}

# Slack where no path is constrained is infinite.
proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# DATABASE STEP
# Runs in openroad on one level's database: its netlist, and with an
# estimate its placement parasitics. RC per unit length comes from the
# platform, so one Liberty is read only for the session's units.
proc database_step {setup} {
  dict with setup {}
  read_liberty $units_liberty
  read_db $database
  if {$netlist ne ""} {
    write_verilog $netlist
  }
  if {$spef ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }
}

# TIMING SESSION
# Runs in sta, one corner and one mode per process, because with several
# corners loaded the reference registers and derates mix them.
proc captured {commands} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $commands} message options]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    return -options $options $message
  }
  return $output
}

proc path_summary {path_end} {
  if {$path_end eq ""} {
    return {slack none from {} to {}}
  }
  set start [[[$path_end path] start_path] pin]
  return [list slack [ps [$path_end slack]] from [get_full_name $start] to [get_full_name [$path_end pin]]]
}

# The worst of the paths found, its report appended to the session's paths.
proc worst_path {paths_file label args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst ne ""} {
    sta::redirect_file_append_begin $paths_file
    sta::report_line "Worst $label"
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
  }
  return [path_summary $worst]
}

proc stage {name} {
  puts "-- [format %.1f [expr {([clock milliseconds] - $::session_started) / 1000.0}]] s: $name"
  flush stdout
}

proc time_session {setup} {
  dict with setup {}
  set started [clock milliseconds]
  set ::session_started $started
  set result [dict create name $name role $role corner $corner mode $mode]
  set problems {}
  set paths_file [file join $out $name.paths]

  # LIBRARIES
  foreach library $libraries {
    read_liberty $library
  }
  stage libraries

  # NETLISTS
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  stage link

  # LINK
  # Taps, fillers and decaps have no timing view and stay black boxes.
  set cells 0
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    incr cells
    set kind [get_property $instance ref_name]
    if {[get_property $instance liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7} $kind]} {
      dict lappend unlinked $kind [get_full_name $instance]
    }
  }
  dict set result cells $cells
  dict for {kind instances} $unlinked {
    lappend problems "$name: [llength $instances] instances of $kind have no model (first [lindex $instances 0])"
  }

  set partitions {}
  foreach instance [get_cells *] {
    set kind [get_property $instance ref_name]
    if {$kind in $::partition_levels} {
      lappend partitions [get_full_name $instance] $kind
    }
  }
  dict set result partitions $partitions
  if {$role eq "flat"} {
    foreach level $::partition_levels {
      if {![llength [dict keys [dict filter $partitions value $level]]]} {
        lappend problems "$name: the top has no copy of $level"
      }
    }
  }
  stage "link check"

  # PARASITICS
  # Each copy of a partition gets its level's SPEF under its own path. The
  # self-test leaves the last copy of the bank without one.
  set skipped ""
  if {$self_test && $role eq "flat"} {
    set skipped [lindex [dict keys [dict filter $partitions value cce_bank]] end]
    dict set result skipped_spef $skipped
  }
  set spef_output [captured [list read_spef [dict get $spefs $top]]]
  if {$role eq "flat"} {
    dict for {instance kind} $partitions {
      if {$instance ne $skipped} {
        append spef_output [captured [list read_spef -path $instance [dict get $spefs $kind]]]
      }
    }
  }
  set mismatches [regexp -all -line {not found} $spef_output]
  dict set result spef_mismatches $mismatches
  if {$mismatches > $::unannotated_limit} {
    lappend problems "$name: $mismatches SPEF names are not in the netlist (at most $::unannotated_limit)"
  }

  # Drivers of nets without a load, such as unused SRAM outputs, need no
  # parasitics and are not counted.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      continue
    }
    if {[llength [get_pins -of_objects [$pin net]]] > 1} {
      lappend unannotated $pin_name
    }
  }
  dict set result unannotated [llength $unannotated]
  if {[llength $unannotated] > $::unannotated_limit} {
    lappend problems "$name: [llength $unannotated] loaded nets have no parasitics (at most $::unannotated_limit), first [lindex $unannotated 0]"
  }
  stage parasitics

  # CONSTRAINTS
  # The SDC picks its reference registers from propagated clock arrivals
  # once the tree is marked built.
  set ::env(SIGNOFF_MODE) $mode
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  if {$role eq "flat"} {
    foreach macro {fakeram_256x64 fakeram7_64x256} {
      foreach derate $::sram_derates {
        set_timing_derate {*}$derate [get_lib_cells */$macro]
      }
    }
  }
  set sdc_output [captured [list source $sdc]]
  foreach line [split $sdc_output \n] {
    if {[string match "*not found*" $line]} {
      lappend problems "$name: [string trim $line]"
    }
  }
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
  if {$self_test && $role eq "flat"} {
    set_clock_uncertainty -setup $::self_test_uncertainty [get_clocks clk]
    set_max_transition $::self_test_slew [current_design]
  }
  dict set result references [list core [uplevel #0 {set core_clock}] ring [uplevel #0 {set ring_clock}]]
  stage constraints

  # SLACK
  # The first report sets the format of the path reports that follow.
  report_checks -path_delay max -format full_clock_expanded -fields {net capacitance slew} > $paths_file
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    dict set result $check [list \
      wns [ps $worst] \
      tns [ps [sta::total_negative_slack_cmd $side]] \
      violations [sta::endpoint_violation_count $side] \
      worst [worst_path $paths_file $check -path_delay $side]]
    if {[ps $worst] eq "none"} {
      lappend problems "$name: no constrained $check path"
    }
  }
  stage slack

  # SLEW
  # A partition's view has no transition limit on its inputs, so only the
  # flat design holds the top's nets into a partition to the limits of the
  # cells that they reach.
  if {$role eq "flat"} {
    set violators {}
    set slew_report [captured {report_check_types -max_slew -violators}]
    foreach line [split $slew_report \n] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend violators [list $pin $limit $slew]
      } elseif {[string match "*VIOLATED*" $line]} {
        lappend problems "$name: slew report line not read: [string trim $line]"
      }
    }
    set violators [lsort -real -decreasing -index 2 $violators]
    dict set result slew [list violations [llength $violators] worst [lindex $violators 0]]
    stage slew
  }

  # PARTITION BOUNDARIES
  # Worst path through each copy's pins, and worst path ending inside it.
  if {$role eq "flat"} {
    dict for {instance kind} $partitions {
      set pins [get_pins $instance/*]
      set cells [get_cells $instance/*]
      foreach {check side} {setup max hold min} {
        set through [worst_path $paths_file "$check through the pins of $instance" -path_delay $side -through $pins]
        set inside [worst_path $paths_file "$check ending in $instance" -path_delay $side -to $cells]
        dict set result boundary $instance $check [list through $through inside $inside]
        if {[dict get $through slack] eq "none"} {
          lappend problems "$name: no $check path crosses the pins of $instance"
        }
        stage "$instance $check"
      }
    }
  }

  dict set result problems $problems
  dict set result seconds [expr {([clock milliseconds] - $started) / 1000}]
  set channel [open [file join $out $name.result] w]
  puts $channel $result
  close $channel
}

# JOBS
# Each job is a separate process with its output in its own log, at most
# $limit at a time.
proc run_jobs {jobs limit} {
  global job_state
  set job_state [dict create]
  set waiting $jobs
  set running 0
  while {[llength $waiting] || $running} {
    while {[llength $waiting] && $running < $limit} {
      set waiting [lassign $waiting job]
      dict with job {}
      set ::env(FLAT_TIMING_STEP) $step
      set ::env(FLAT_TIMING_SETUP) $setup
      set channel [open |[list {*}$command 2>@1] r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list job_output $channel $name [open $log w]]
      dict set job_state $name started [clock milliseconds]
      incr running
    }
    vwait job_state
    set running 0
    dict for {name state} $job_state {
      if {![dict exists $state status]} {
        incr running
      }
    }
  }
  unset ::env(FLAT_TIMING_STEP) ::env(FLAT_TIMING_SETUP)
  return $job_state
}

proc job_output {channel name log} {
  global job_state
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status [expr {[catch {close $channel}] ? "failed" : "ok"}]
  set seconds [expr {([clock milliseconds] - [dict get $job_state $name started]) / 1000}]
  dict set job_state $name status $status
  dict set job_state $name seconds $seconds
}

proc last_lines {log count} {
  if {![file exists $log]} {
    return "(no log)"
  }
  set channel [open $log]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return [join [lrange $lines end-[expr {$count - 1}] end] "\n    "]
}

# CHECK
proc usage {} {
  puts "usage: scripts/flat_timing.tcl \[--netlist LEVEL=FILE\]... \[--spef LEVEL=FILE\]... \[--db LEVEL=FILE\]...
       \[--view LEVEL=PREFIX\]... \[--estimate\] \[--ideal-clocks\] \[--corners slow,fast\]
       \[--jobs N\] \[--out DIR\] \[--self-test\]
LEVEL is one of: $::levels"
  exit 2
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc main {arguments} {
  global root levels partition_levels corners modes script

  # OPTIONS
  set inputs [dict create netlist {} spef {} db {} view {}]
  set estimate 0
  set ideal 0
  set self_test 0
  set jobs 4
  set out [file join $root build flat_timing]
  set chosen_corners $corners
  while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
      --netlist - --spef - --db - --view {
        set arguments [lassign $arguments value]
        if {![regexp {^(\w+)=(.+)$} $value -> level file] || $level ni $levels} {
          usage
        }
        dict set inputs [string range $option 2 end] $level [file join [pwd] $file]
      }
      --estimate { set estimate 1 }
      --ideal-clocks { set ideal 1 }
      --self-test { set self_test 1 }
      --jobs { set arguments [lassign $arguments jobs] }
      --out { set arguments [lassign $arguments out] }
      --corners { set arguments [lassign $arguments value]; set chosen_corners [split $value ,] }
      default { usage }
    }
  }
  if {$ideal && !$estimate} {
    fail "--ideal-clocks is only for estimates; sign-off timing propagates the clocks"
  }
  foreach corner $chosen_corners {
    if {$corner ni $corners} {
      usage
    }
  }
  set out [file join [pwd] $out]
  file mkdir $out
  foreach old [glob -nocomplain -directory $out *.result *.paths] {
    file delete $old
  }

  # INPUTS
  # A level's netlist and SPEF default to its flow results. A database given
  # instead gives the netlist, and with --estimate the parasitics too.
  set problems {}
  set database_jobs {}
  set any_spef [dict size [dict get $inputs spef]]
  set any_database [dict size [dict get $inputs db]]
  set units_liberty [file join $::env(FLOW_HOME) platforms asap7 lib NLDM asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
  foreach level $levels {
    set results [file join $root build $level results asap7 $level base]
    set database [expr {[dict exists $inputs db $level] ? [dict get $inputs db $level] : ""}]
    set netlist [expr {[dict exists $inputs netlist $level] ? [dict get $inputs netlist $level] : ""}]
    set spef [expr {[dict exists $inputs spef $level] ? [dict get $inputs spef $level] : ""}]
    set write_netlist ""
    set write_spef ""
    if {$netlist eq "" && $database ne ""} {
      set write_netlist [file join $out $level.v]
      set netlist $write_netlist
    } elseif {$netlist eq ""} {
      set netlist [file join $results 6_final.v]
    }
    if {$spef eq "" && $estimate} {
      if {$database eq ""} {
        lappend problems "$level: --estimate needs the placed database (--db $level=FILE)"
      }
      set write_spef [file join $out $level.estimate.spef]
      set spef $write_spef
    } elseif {$spef eq "" && !$any_spef && !$any_database} {
      set spef [file join $results 6_final.spef]
    } elseif {$spef eq ""} {
      lappend problems "$level: no SPEF given (--spef $level=FILE), and timing without parasitics needs --estimate"
    }
    foreach file [list $database [expr {$write_netlist eq "" ? $netlist : ""}] [expr {$write_spef eq "" ? $spef : ""}]] {
      if {$file ne "" && ![file exists $file]} {
        lappend problems "$level: $file does not exist"
      }
    }
    dict set inputs netlist $level $netlist
    dict set inputs spef $level $spef
    if {$write_netlist ne "" || $write_spef ne ""} {
      lappend database_jobs [dict create name database-$level step database \
        setup [dict create units_liberty $units_liberty database $database netlist $write_netlist spef $write_spef] \
        command [list openroad -no_init -no_splash -threads 1 -exit $script] log [file join $out database-$level.log]]
    }
  }
  foreach level $partition_levels {
    if {![dict exists $inputs view $level]} {
      dict set inputs view $level [file join $root build $level $level]
    }
  }
  foreach level $levels {
    set sdc [file join $root flow sdc $level.sdc]
    if {![file exists $sdc]} {
      lappend problems "$level: $sdc does not exist"
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts $problem
    }
    fail "inputs missing"
  }

  set label "parasitics from the SPEF files"
  if {$estimate} {
    set label "ESTIMATE from placement parasitics[expr {$ideal ? ", ideal clocks" : ""}]"
  }
  puts "Flat timing of cce_top, $label"
  foreach level $levels {
    puts [format "  %-9s %s" $level [dict get $inputs netlist $level]]
    puts [format "  %-9s %s" "" [dict get $inputs spef $level]]
  }

  # LIBRARIES
  # The flow's own lists for the top: the kit's NLDM views of every Vt in
  # use and the SRAMs. Its partition views are left out, since the top alone
  # reads the views given by --view.
  set make_log [file join $out libraries.log]
  lappend database_jobs [dict create name libraries step none log $make_log setup {} \
    command [list make --no-print-directory -f [file join $::env(FLOW_HOME) Makefile] \
      DESIGN_CONFIG=[file join $root flow cce_top config.mk] WORK_HOME=[file join $out orfs] \
      FLOW_VARIANT=base print-SLOW_LIB_FILES print-FAST_LIB_FILES]]

  # PREPARATION
  set prepared [run_jobs $database_jobs $jobs]
  dict for {name state} $prepared {
    if {[dict get $state status] ne "ok"} {
      puts "$name failed, see [file join $out $name.log]:\n    [last_lines [file join $out $name.log] 5]"
      fail "could not prepare the inputs"
    }
  }
  set channel [open $make_log]
  set listing [read $channel]
  close $channel
  foreach corner $corners {
    set key [string toupper $corner]_LIB_FILES
    if {![regexp -line "^$key: (.*)$" $listing -> files]} {
      fail "the flow gave no $key"
    }
    set kit {}
    foreach file $files {
      if {[regexp "/(cce_\\w+)_$corner\\.lib$" $file]} {
        continue
      }
      if {![file exists $file]} {
        fail "$file, in the flow's $key, does not exist"
      }
      lappend kit $file
    }
    dict set libraries $corner $kit
  }

  # SESSIONS
  # The flat sessions take longest and start first. The self-test times the
  # flat design at the slow corner in func only.
  if {$self_test} {
    set chosen_corners slow
  }
  set sessions {}
  foreach corner $chosen_corners {
    foreach mode [expr {$self_test ? "func" : $modes}] {
      lappend sessions [list flat-$corner-$mode flat $corner $mode]
    }
  }
  foreach corner [expr {$self_test ? "" : $chosen_corners}] {
    foreach level $levels {
      lappend sessions [list $level-$corner-func $level $corner func]
    }
  }
  set session_jobs {}
  foreach session $sessions {
    lassign $session name role corner mode
    set kit [dict get $libraries $corner]
    switch -- $role {
      flat {
        set top cce_top
        set netlists [lmap level $levels { dict get $inputs netlist $level }]
      }
      cce_top {
        set top cce_top
        set netlists [list [dict get $inputs netlist cce_top]]
        foreach level $partition_levels {
          set view [dict get $inputs view $level]_$corner.lib
          if {![file exists $view]} {
            fail "$view does not exist"
          }
          lappend kit $view
        }
      }
      default {
        set top $role
        set netlists [list [dict get $inputs netlist $role]]
      }
    }
    set setup [dict create name $name role $role corner $corner mode $mode top $top libraries $kit \
      netlists $netlists spefs [dict get $inputs spef] sdc [file join $root flow sdc $top.sdc] \
      ideal $ideal self_test $self_test out $out]
    lappend session_jobs [dict create name $name step session setup $setup log [file join $out $name.log] \
      command [list sta -no_init -no_splash -threads 1 -exit $script]]
  }
  set timed [run_jobs $session_jobs $jobs]

  # RESULTS
  set failures {}
  set results {}
  dict for {name state} $timed {
    set file [file join $out $name.result]
    if {[dict get $state status] ne "ok" || ![file exists $file]} {
      lappend failures "$name: the session stopped, see [file join $out $name.log]"
      puts "$name stopped:\n    [last_lines [file join $out $name.log] 5]"
      continue
    }
    set channel [open $file]
    dict set results $name [read $channel]
    close $channel
    dict set results $name seconds [dict get $state seconds]
    lappend failures {*}[dict get $results $name problems]
  }

  puts ""
  puts "Flat, ps                setup wns      tns  viol   hold wns      tns  viol   cells  unannotated  time"
  foreach corner $chosen_corners {
    foreach mode $modes {
      set name flat-$corner-$mode
      if {![dict exists $results $name]} {
        continue
      }
      set result [dict get $results $name]
      puts [format "  %-5s %-6s %16s %8s %5s %10s %8s %5s %7s %12s %4ss" $corner $mode \
        [dict get $result setup wns] [dict get $result setup tns] [dict get $result setup violations] \
        [dict get $result hold wns] [dict get $result hold tns] [dict get $result hold violations] \
        [dict get $result cells] [dict get $result unannotated] [dict get $result seconds]]
      foreach check {setup hold} {
        set worst [dict get $result $check worst]
        puts "      worst $check [dict get $worst slack]: [dict get $worst from] -> [dict get $worst to]"
        set wns [dict get $result $check wns]
        if {$wns eq "none" || $wns < 0} {
          lappend failures "$name: $check slack $wns ps"
        }
      }
      set slew [dict get $result slew]
      set count [dict get $slew violations]
      if {$count > 0} {
        lassign [dict get $slew worst] pin limit value
        puts "      slew: $count pins over their limit, worst $pin $value ps against $limit"
        lappend failures "$name: $count pins over their transition limit, worst $pin $value ps against $limit"
      } else {
        puts "      slew: no pin over its limit"
      }
    }
  }

  puts ""
  puts "Partition pins, flat, ps     setup through  inside    hold through  inside"
  foreach corner $chosen_corners {
    foreach mode $modes {
      set name flat-$corner-$mode
      if {![dict exists $results $name]} {
        continue
      }
      dict for {instance checks} [dict get $results $name boundary] {
        puts [format "  %-5s %-6s %-8s %14s %7s %15s %7s" $corner $mode $instance \
          [dict get $checks setup through slack] [dict get $checks setup inside slack] \
          [dict get $checks hold through slack] [dict get $checks hold inside slack]]
      }
      if {$mode ne "func"} {
        continue
      }
      foreach check {setup hold} {
        set worst ""
        dict for {instance checks} [dict get $results $name boundary] {
          set through [dict get $checks $check through]
          if {$worst eq "" || [dict get $through slack] < [dict get $worst slack]} {
            set worst $through
          }
        }
        if {$worst ne ""} {
          puts "      worst crossing $check [dict get $worst slack]: [dict get $worst from] -> [dict get $worst to]"
        }
      }
    }
  }

  # COMPARISON
  # Each level alone with its own constraints, the top on the partitions'
  # Liberty views, against the flat figures.
  if {!$self_test} {
    puts ""
    puts "Alone and flat, func, ps     setup alone    flat    hold alone    flat   hold worse flat"
    foreach corner $chosen_corners {
      set flat flat-$corner-func
      foreach level $levels {
        set alone $level-$corner-func
        if {![dict exists $results $alone] || ![dict exists $results $flat]} {
          continue
        }
        set flat_result [dict get $results $flat]
        if {$level eq "cce_top"} {
          set flat_setup [dict get $flat_result setup wns]
          set flat_hold [dict get $flat_result hold wns]
        } else {
          set flat_setup none
          set flat_hold none
          dict for {instance checks} [dict get $flat_result boundary] {
            if {[dict get $flat_result partitions $instance] ne $level} {
              continue
            }
            foreach check {setup hold} {
              set slack [dict get $checks $check inside slack]
              if {[set flat_$check] eq "none" || $slack < [set flat_$check]} {
                set flat_$check $slack
              }
            }
          }
        }
        set alone_result [dict get $results $alone]
        set alone_hold [dict get $alone_result hold wns]
        set worse [expr {$flat_hold ne "none" && $alone_hold ne "none" && $flat_hold < $alone_hold ? "yes" : "no"}]
        puts [format "  %-5s %-9s %17s %7s %13s %7s   %s" $corner $level \
          [dict get $alone_result setup wns] $flat_setup $alone_hold $flat_hold $worse]
      }
    }
    puts "  cce_top alone is timed on the partitions' Liberty views, and flat is the whole design."
    puts "  A partition flat is the worst path ending inside any of its copies."
  }

  puts ""
  puts "Paths and logs: $out"
  if {$self_test} {
    set caught_annotation [llength [lsearch -all $failures "*loaded nets have no parasitics*"]]
    set caught_setup [llength [lsearch -all $failures "*setup slack*"]]
    set caught_slew [llength [lsearch -all $failures "*transition limit*"]]
    foreach failure $failures {
      puts "  $failure"
    }
    if {$caught_annotation && $caught_setup && $caught_slew} {
      puts "PASS self-test: a copy without its SPEF, $::self_test_uncertainty ps of setup uncertainty on clk and a $::self_test_slew ps transition limit each fail the check"
      exit 0
    }
    fail "self-test: the check did not catch [expr {$caught_annotation ? "" : "the missing SPEF "}][expr {$caught_setup ? "" : "the setup violation "}][expr {$caught_slew ? "" : "the slew violation"}]"
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "  $failure"
    }
    fail "flat timing[expr {$estimate ? " (estimate)" : ""}]: [llength $failures] problems"
  }
  puts "PASS flat timing[expr {$estimate ? " (estimate)" : ""}]"
}

# ENTRY
# The same file runs the check in tclsh, each database step in openroad and
# each timing session in sta, which take their settings from the environment.
# sta reads this file while it runs it, so an edit during a run breaks the
# sessions in flight.
if {[info exists ::env(FLAT_TIMING_STEP)] && $::env(FLAT_TIMING_STEP) eq "database"} {
  database_step $::env(FLAT_TIMING_SETUP)
} elseif {[info exists ::env(FLAT_TIMING_STEP)] && $::env(FLAT_TIMING_STEP) eq "session"} {
  time_session $::env(FLAT_TIMING_SETUP)
} else {
  main $argv
}
