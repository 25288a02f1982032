# CHANNEL MOUTHS
# After the tree and hold repair, the only overflow left in the bank was 20
# vertical crossings at the mouths of the grant channels, at 50% usage over
# the partition, and the router asked for a reserve of 9% there. M3 and M5
# keep 0.10 of their capacity back in global routing from here on.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
