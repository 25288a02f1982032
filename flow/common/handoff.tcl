# HAND-OFF VIEWS
# The layout session runs first, since the timing model and the mode
# constraints read its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(HANDOFF_VIEW)
if { $view ni {layout liberty sdc} } {
  error "handoff.tcl: HANDOFF_VIEW must be layout, liberty or sdc, not '$view'"
}
set design $::env(DESIGN_NAME)
set view_dir $::env(RESULTS_DIR)
set spef $view_dir/${design}_all_corners.spef

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# LAYOUT
# The ASAP7 extraction rules describe one process corner, so one SPEF
# serves the slow, typical and fast corners alike, as in sign-off.
if { $view == "layout" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/$design.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if { ![file exists $spef] } {
    error "handoff.tcl: no parasitics were extracted from $::env(HANDOFF_ODB)"
  }
}

# TIMING MODEL
# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output. LIBERTY_VIEWS leaves the clock
# ports undriven in the partitions' SDC, so that the driver is not counted
# into every arc.
if { $view == "liberty" } {
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    error "handoff.tcl: a timing model needs exactly one corner, not '$corner'"
  }
  set ::env(LIBERTY_VIEWS) 1
  read_sdc $::env(SDC_FILE)
  read_spef $spef
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Mean clock arrival at the registers
  set means [open $view_dir/${design}_$corner.clock w]
  foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock]
    if { $arrival <= 0 } {
      error "handoff.tcl: $clock reaches no register"
    }
    puts $means "$clock $arrival"
  }
  close $means

  write_timing_model -scene $corner $view_dir/${design}_$corner.lib
}

# MODE CONSTRAINTS
# One mode and one corner a session, as in sign-off, because the register
# that each port budget names as its reference is the one nearest the mean
# arrival at the corners loaded, and a register chosen over all three
# corners gave the receive partition's port paths other slacks than
# sign-off's. The SPEF is read before the SDC, so that the choice is made on
# the extracted clock nets.
if { $view == "sdc" } {
  set mode $::env(SIGNOFF_MODE)
  if { $mode ni {func shift} } {
    error "handoff.tcl: SIGNOFF_MODE must be func or shift, not '$mode'"
  }
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    error "handoff.tcl: mode constraints need exactly one corner, not '$corner'"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $view_dir/${design}_${mode}_$corner.sdc
}
