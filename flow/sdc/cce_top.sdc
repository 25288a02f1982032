# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clocks with scan_en free, so that repair also sees the
# shift paths.
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set clk_period 1176
if {$timing_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN ENABLE
# Functional mode holds the scan enable low and shift mode holds it high,
# because it only changes while the clocks are stopped.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves it free, so that hold repair sees the shift paths. Its
  # setup gets eight core periods, the 10 ns shift period rounded down, and
  # its hold stays at the launch edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' timing views carry no transition limit on their inputs,
# so the kit's 320 ps is set on the whole design. Without it neither repair
# nor sign-off saw route-13's long nets into the partitions, up to 592 ps
# at the slow corner on u_bank3's scan_in[0].
set_max_transition 320 [current_design]

# REFERENCE REGISTERS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# BUDGETS
# The ECO revision passes FABRIC_DELAY=647 for its tighter fabric budget.
# Shift mode gives every port the tester's 4 ns.
if {$timing_mode eq "shift"} {
  set event_budget 4000
  set fabric_budget 4000
  set scan_budget 4000
} else {
  set event_budget 470
  set fabric_budget 530
  if {[info exists ::env(FABRIC_DELAY)]} {
    set fabric_budget $::env(FABRIC_DELAY)
  }
  set scan_budget 470
}
set ring_budget 4000

# EVENTS AND RECEIVED WORDS
set event_inputs [get_ports {gnt_valid gnt_peer* gnt_flow* fst_valid fst_peer* fst_flow* fst_status icm_ready esq_ready}]
set_input_delay -min 0 {*}$core_clock $event_inputs
set_input_delay -max $event_budget {*}$core_clock $event_inputs

set event_outputs [get_ports {gnt_ready fst_ready icm_valid icm_entry* esq_valid esq_entry*}]
set_output_delay -min 0 {*}$core_clock $event_outputs
set_output_delay -max $event_budget {*}$core_clock $event_outputs

# FABRIC
set fabric_inputs [get_ports {ftx_ready frx_valid frx_sop frx_data*}]
set_input_delay -min 0 {*}$core_clock $fabric_inputs
set_input_delay -max $fabric_budget {*}$core_clock $fabric_inputs

set fabric_outputs [get_ports {ftx_valid ftx_sop ftx_dest* ftx_data* frx_ready}]
set_output_delay -min 0 {*}$core_clock $fabric_outputs
set_output_delay -max $fabric_budget {*}$core_clock $fabric_outputs

# RING
set_input_delay -min 0 {*}$ring_clock [get_ports {ring_in_valid ring_in_data*}]
set_input_delay -max $ring_budget {*}$ring_clock [get_ports {ring_in_valid ring_in_data*}]
set_output_delay -min 0 {*}$ring_clock [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -max $ring_budget {*}$ring_clock [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# Even chains run on clk and odd chains on ring_clk.
set_input_delay -min 0 {*}$core_clock [get_ports scan_en]
set_input_delay -max $scan_budget {*}$core_clock [get_ports scan_en]
for {set chain 0} {$chain < 12} {incr chain} {
  set chain_clock [expr {$chain % 2 ? $ring_clock : $core_clock}]
  set_input_delay -min 0 {*}$chain_clock [get_ports "scan_in\[$chain\]"]
  set_input_delay -max $scan_budget {*}$chain_clock [get_ports "scan_in\[$chain\]"]
  set_output_delay -min 0 {*}$chain_clock [get_ports "scan_out\[$chain\]"]
  set_output_delay -max $scan_budget {*}$chain_clock [get_ports "scan_out\[$chain\]"]
}

# RESET PINS
# Both resets are asynchronous at the pins and each enters a two-flop
# synchronizer in its own domain. One core period bounds the pin-to-first-stage
# wire, and hold is cut because the pins have no clock. Each pin takes its
# domain's clock at no delay only so that the bound has a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk meet only in the ring node's four-phase handshake. Request
# and acknowledge pass two-flop synchronizers, and address, data and response
# are held while they are up, so one core period bounds the skew between the
# held bits and their qualifier. Hold is cut because the clocks are unrelated.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The crossing bound above names the clocks, so in the flow's mode it also
# held the free scan enable to one core period into the ring clock's
# registers, and setup repair at the top's global route spent hours on that
# path (-704 ps). A bound from the pin itself takes precedence and gives it
# the same eight core periods as its multicycle path.
if {$timing_mode eq "flow"} {
  set_max_delay [expr {8 * $clk_period}] -from [get_ports scan_en]
}
