# INCREMENTAL ROUTES UNDER CONGESTION
# Each global_route call sets the router's congestion rule from its own
# flags, so the flow's incremental calls after repair drop the
# -allow_congestion of the first route. The receive partition's route then
# spent over 40 minutes in one incremental update, widening its search
# around 70 cells of overflow that the detailed router takes anyway. The
# flag is added to every incremental call.
if { [info commands ::stock_global_route] == "" } {
  rename ::global_route ::stock_global_route
  proc ::global_route { args } {
    set incremental [expr { "-start_incremental" in $args || "-end_incremental" in $args }]
    if { $incremental && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}

# ANTENNAS
# The kit has no antenna rules and no diode cell, so the flow's antenna
# repair after global routing finds nothing. After a congested incremental
# route it also left no routes behind, and the flow's next parasitics
# estimate stopped the receive partition (EST-0005). It is skipped.
set ::env(SKIP_ANTENNA_REPAIR) 1

source $::env(PROJECT_ROOT)/flow/common/pre_global_route.tcl

# A level's own additions
set level_hook $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/pre_global_route.tcl
if { [file exists $level_hook] } {
  source $level_hook
}
