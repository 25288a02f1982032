#!/usr/bin/env tclsh

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

set fabric_patterns {ftx_* frx_*}
set shown_offenders 5
set self_test_base 530             ;# ps, the base revision's fabric budget

# CONSTRAINT SESSION
# Runs in sta. No path is timed, so the RVT views only give the netlist a
# link and the session its time unit.
proc constraint_session {setup} {
  dict with setup {}
  foreach library $libraries {
    read_liberty $library
  }
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is not 1 ps"
  }
  read_verilog $netlist
  link_design cce_top

  set ::env(SIGNOFF_MODE) func
  set ::env(FABRIC_DELAY) $fabric_delay
  uplevel #0 [list source $sdc]
  write_sdc -no_timestamp [file join $out cce_top.sdc]

  set channel [open [file join $out ports] w]
  foreach port [get_ports *] {
    puts $channel "[get_full_name $port] [get_property $port direction]"
  }
  close $channel
}

# SDC READING
# Each delay line becomes {port kind sides edges clock value}. A line whose
# ports or options are not read gives an error, so a changed write_sdc
# format cannot pass unnoticed.
proc delay_lines {sdc} {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel

  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s} $line -> kind]} {
      continue
    }
    if {![regexp {^(.*)\[get_ports (?:\{([^{}]*)\}|([^\s\[\]{}]+))\]\s*$} $line -> options braced bare]} {
      error "ports not read in: $line"
    }
    set ports [regexp -all -inline {\S+} "$braced $bare"]
    if {![llength $ports]} {
      error "no port in: $line"
    }
    set clock ""
    regexp {\s-clock \[get_clocks \{([^{}]*)\}\]} $options -> clock
    regsub -all {\s-(clock \[get_clocks|reference_pin \[get_pins) \{[^{}]*\}\]} $options "" options
    set words [lassign [regexp -all -inline {\S+} $options] command value]
    if {![string is double -strict $value]} {
      error "no delay value in: $line"
    }
    set sides {min max}
    set edges {rise fall}
    foreach word $words {
      switch -- $word {
        -min - -max { set sides [string range $word 1 end] }
        -rise - -fall { set edges [string range $word 1 end] }
        -clock_fall { set clock "$clock falling edge" }
        -add_delay - -network_latency_included - -source_latency_included {}
        default { error "option $word not read in: $line" }
      }
    }
    foreach port $ports {
      lappend found [list $port $kind $sides $edges $clock $value]
    }
  }
  return $found
}

# CHECK
# Returns {status message}, status one of pass, fail and undecided.
proc check {netlist budget fabric_delay out} {
  global root script fabric_patterns shown_offenders

  # INPUTS
  set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libraries [lsort [glob -nocomplain -directory $nldm *_RVT_SS_*.lib *_RVT_SS_*.lib.gz]]
  if {![llength $libraries]} {
    return [list undecided "no RVT slow-corner Liberty in $nldm"]
  }
  lappend libraries [file join $nldm fakeram_256x64.lib] [file join $nldm fakeram7_64x256.lib]
  set sdc [file join $root flow sdc cce_top.sdc]
  foreach file [list {*}$libraries $netlist $sdc] {
    if {![file exists $file]} {
      return [list undecided "$file does not exist"]
    }
  }
  file mkdir $out
  foreach old {cce_top.sdc ports sta.log} {
    file delete [file join $out $old]
  }

  # SESSION
  set log [file join $out sta.log]
  set ::env(ECO_BUDGET_SETUP) [dict create libraries $libraries netlist $netlist sdc $sdc \
    fabric_delay $fabric_delay out $out]
  set failed [catch {exec sta -no_init -no_splash -threads 1 -exit $script >& $log} message]
  unset ::env(ECO_BUDGET_SETUP)
  if {$failed || ![file exists [file join $out ports]]} {
    return [list undecided "sta stopped ($message), see $log:\n    [last_lines $log 5]"]
  }

  # FABRIC PORTS
  set directions {}
  set channel [open [file join $out ports]]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> port direction]} {
      close $channel
      return [list undecided "port list line not read: $line"]
    }
    foreach pattern $fabric_patterns {
      if {[string match $pattern $port]} {
        dict set directions $port $direction
      }
    }
  }
  close $channel
  if {![dict size $directions]} {
    return [list undecided "no port matches $fabric_patterns"]
  }

  # DELAYS
  if {[catch {delay_lines [file join $out cce_top.sdc]} lines]} {
    return [list undecided $lines]
  }
  foreach line $lines {
    lassign $line port kind sides edges clock value
    if {[dict exists $directions $port]} {
      set lined($port,$kind) 1
      foreach side $sides {
        foreach edge $edges {
          lappend delays($port,$kind,$side,$edge) [list $clock $value]
        }
      }
    }
  }

  # BUDGET
  # Every edge needs a -max of at least the budget and a -min of at most 0,
  # and every delay on the port must be against clk.
  set offenders {}
  set counts {input 0 output 0}
  dict for {port direction} $directions {
    if {$direction ni {input output}} {
      return [list undecided "$port is a fabric port with direction $direction"]
    }
    dict incr counts $direction
    if {![info exists lined($port,$direction)]} {
      return [list undecided "$port has no $direction delay line"]
    }
    set faults {}
    foreach side {max min} {
      foreach edge {rise fall} {
        if {![info exists delays($port,$direction,$side,$edge)]} {
          lappend faults "no -$side $edge"
          continue
        }
        foreach entry $delays($port,$direction,$side,$edge) {
          lassign $entry clock value
          if {$clock ne "clk"} {
            lappend faults "-$side on '$clock'"
          } elseif {($side eq "max" && $value < $budget) || ($side eq "min" && $value > 0)} {
            lappend faults "-$side $value"
          }
        }
      }
    }
    if {[llength $faults]} {
      lappend offenders "$port ([join [lsort -unique $faults] {, }])"
    }
  }

  set total [dict size $directions]
  set summary "$total fabric ports ([dict get $counts input] inputs, [dict get $counts output] outputs), FABRIC_DELAY=$fabric_delay"
  if {[llength $offenders]} {
    return [list fail "[llength $offenders] of $summary miss -max >= $budget ps or -min <= 0 against clk, first [join [lrange $offenders 0 $shown_offenders-1] {; }]"]
  }
  return [list pass "$summary hold -max >= $budget ps and -min <= 0 against clk"]
}

proc last_lines {log count} {
  if {![file exists $log] || ![file size $log]} {
    return "(empty log)"
  }
  set channel [open $log]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return [join [lrange $lines end-[expr {$count - 1}] end] "\n    "]
}

# Prints one line for a check and returns its status.
proc report {result} {
  lassign $result status message
  switch -- $status {
    pass { puts "PASS eco budget: $message" }
    fail { puts "FAIL eco budget: $message" }
    default { puts "FAIL eco budget, not decided: $message" }
  }
  return $status
}

proc usage {} {
  puts "usage: scripts/eco_budget.tcl \[--netlist FILE\] \[--budget PS\] \[--fabric-delay PS\] \[--out DIR\] \[--self-test\]"
  exit 2
}

proc main {arguments} {
  global root self_test_base

  # OPTIONS
  set netlist [file join $root build cce_top synth.v]
  set budget 647
  set fabric_delay ""
  set out [file join $root build eco_budget]
  set self_test 0
  while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
      --netlist { set arguments [lassign $arguments netlist] }
      --budget { set arguments [lassign $arguments budget] }
      --fabric-delay { set arguments [lassign $arguments fabric_delay] }
      --out { set arguments [lassign $arguments out] }
      --self-test { set self_test 1 }
      default { usage }
    }
  }
  if {$fabric_delay eq ""} {
    set fabric_delay $budget
  }
  if {![string is double -strict $budget] || ![string is double -strict $fabric_delay]} {
    usage
  }
  set netlist [file join [pwd] $netlist]
  set out [file join [pwd] $out]
  puts "Fabric port budget of cce_top in func mode, $budget ps"
  puts "  netlist $netlist"

  # SELF-TEST
  # The base revision's budget must fail and the ECO's must pass.
  if {$self_test} {
    set tight [report [check $netlist $budget $self_test_base [file join $out fabric-$self_test_base]]]
    set met [report [check $netlist $budget $budget [file join $out fabric-$budget]]]
    puts "SDC and logs: $out"
    if {$tight eq "fail" && $met eq "pass"} {
      puts "PASS self-test: FABRIC_DELAY=$self_test_base fails the $budget ps budget and FABRIC_DELAY=$budget passes it"
      exit 0
    }
    puts "FAIL self-test: FABRIC_DELAY=$self_test_base gave $tight (fail expected) and FABRIC_DELAY=$budget gave $met (pass expected)"
    exit 1
  }

  set status [report [check $netlist $budget $fabric_delay $out]]
  puts "SDC and log: $out"
  exit [expr {$status eq "pass" ? 0 : 1}]
}

# ENTRY
# The same file runs the check in tclsh and the constraint session in sta,
# which takes its settings from the environment.
if {[info exists ::env(ECO_BUDGET_SETUP)]} {
  constraint_session $::env(ECO_BUDGET_SETUP)
} else {
  main $argv
}
