source $::env(PROJECT_ROOT)/flow/common/fastroute.tcl

# TOP LAYERS
# Over the partitions M6 and M7 carry only wires that pass over, with no
# pin to reach. With a quarter of both held back, the buses from the upper
# pin band to the packer overflowed 156 on M6 across u_bank1, at a
# capacity of 3 tracks a cell between the grid's straps. They keep a tenth.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
