source $::env(PROJECT_ROOT)/flow/common/legalize.tcl

# CHANNEL MOUTHS
# After the tree and hold repair, the only overflow left in the bank was 20
# vertical crossings at the mouths of the grant channels, at 50% usage over
# the partition, and the router asked for a reserve of 9% there. M3 and M5
# keep 0.10 of their capacity back in global routing from here on.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10

# RECEIVE CHANNEL
# The receive partition's SRAM channel carries both pairs' pin escapes on M2
# and M4. After its tree, global routing left 4,970 overflow with a quarter
# of M2 and M4 held back, and 985 (0.2% of the demand, at most 5 a cell) at
# 0.15, which the detailed router takes.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15

# CLOCK NET RULES
# The tree builder gives its root nets double spacing. In the receive
# channel, 25 such nets of small clock gates crossed one cell and asked for
# 1,018 tracks of 24, and the router gave the rule up only after 30 rounds.
# The rule is taken off every net before routing.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# REPAIR MARGINS
# After its detailed route the bank had 20 pins over the 320 ps slew limit,
# scan inputs on the longer steps of a chain among them, where global-route
# parasitics had shown none. The repair after global routing works to 80%
# of the slew and capacitance limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
