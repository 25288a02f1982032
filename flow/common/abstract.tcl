# PARTITION VIEWS
# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output. The project's SDC is read afresh
# with LIBERTY_VIEWS set and without the flow's written copy, so the clock
# ports carry no driving cell, which the model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
set view_corner $::env(CORNERS)
set view_dir $::env(WORK_HOME)
if { [info exists ::env(VIEW_DIR)] } {
  set view_dir $::env(VIEW_DIR)
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(LIBERTY_VIEWS) 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The mean clock arrival at the registers, which sign-off counts port
# budgets from, for the top's clock tree.
set means [open $view_dir/$::env(DESIGN_NAME)_$view_corner.clock w]
foreach clock {clk ring_clk} {
  puts $means "$clock [mean_clock_arrival $clock]"
}
close $means

write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
