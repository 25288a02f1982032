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

# The SRAM has a typical view only, so it gets twice the derate.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late 1.10 $sram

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
# The flow writes the Liberty views with LIBERTY_VIEWS set and the clock ports
# undriven, because write_timing_model would add the driver to every arc and
# the top drives the clock pins itself.
if {[info exists ::env(LIBERTY_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# REFERENCE REGISTERS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# BUDGETS
# Shift mode gives every port the tester's 4 ns and 0.5 ns of top wire.
if {$timing_mode eq "shift"} {
  set fabric_budget 4500
  set received_budget 4500
  set from_top_register 4500
  set from_reset_register 4500
  set to_top_register 4500
  set scan_budget 4500
} else {
  set fabric_budget 700            ;# the fabric's 647 ps after the ECO and the east pin buffer
  set received_budget 670          ;# the top's 470 ps and wire to its west pins
  set from_top_register 500        ;# top clock-to-output and wire
  set from_reset_register 400      ;# reset register clock-to-output and wire
  set to_top_register 600          ;# top wire, resync router logic and setup
  set scan_budget 700              ;# the top's 470 ps and wire from its north pins
}
set ring_budget 4500

# FABRIC RECEIVE
set fabric_inputs [get_ports {frx_valid frx_sop frx_data*}]
set_input_delay -min 0 {*}$core_clock $fabric_inputs
set_input_delay -max $fabric_budget {*}$core_clock $fabric_inputs
set_output_delay -min 0 {*}$core_clock [get_ports frx_ready]
set_output_delay -max $fabric_budget {*}$core_clock [get_ports frx_ready]

# RECEIVED WORDS
set received_outputs [get_ports {icm_valid icm_entry* esq_valid esq_entry*}]
set_output_delay -min 0 {*}$core_clock $received_outputs
set_output_delay -max $received_budget {*}$core_clock $received_outputs
set_input_delay -min 0 {*}$core_clock [get_ports {icm_ready esq_ready}]
set_input_delay -max $received_budget {*}$core_clock [get_ports {icm_ready esq_ready}]

# TOP REGISTERS
set_input_delay -min 0 {*}$core_clock [get_ports refresh]
set_input_delay -max $from_top_register {*}$core_clock [get_ports refresh]

# The reset reaches the root clock gate's enable, which is clocked about
# 500 ps ahead of the port registers' mean.
set_input_delay -min 0 {*}$core_clock [get_ports core_reset]
set_input_delay -max $from_reset_register {*}$core_clock [get_ports core_reset]

set core_outputs [get_ports {resync_valid resync_mark resync_request resync_peer*}]
set_output_delay -min 0 {*}$core_clock $core_outputs
set_output_delay -max $to_top_register {*}$core_clock $core_outputs

# RING
set ring_inputs [get_ports {ring_reset ring_in_valid ring_in_data*}]
set_input_delay -min 0 {*}$ring_clock $ring_inputs
set_input_delay -max $ring_budget {*}$ring_clock $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -min 0 {*}$ring_clock $ring_outputs
set_output_delay -max $ring_budget {*}$ring_clock $ring_outputs

# SCAN
# Chain 0 runs on clk and chain 1 on ring_clk.
set_input_delay -min 0 {*}$core_clock [get_ports {scan_en scan_in[0]}]
set_input_delay -max $scan_budget {*}$core_clock [get_ports {scan_en scan_in[0]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[0]}]
set_output_delay -max $scan_budget {*}$core_clock [get_ports {scan_out[0]}]

set_input_delay -min 0 {*}$ring_clock [get_ports {scan_in[1]}]
set_input_delay -max $scan_budget {*}$ring_clock [get_ports {scan_in[1]}]
set_output_delay -min 0 {*}$ring_clock [get_ports {scan_out[1]}]
set_output_delay -max $scan_budget {*}$ring_clock [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
# clk and ring_clk meet only in the ring node's four-phase handshake. Request
# and acknowledge pass two-flop synchronizers, and address, data and response
# are held while they are up, so one core period bounds the skew between the
# held bits and their qualifier. Hold is cut because the clocks are unrelated.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
