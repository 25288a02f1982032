# HELD ENABLE NETS
# The nets from input ports to clock gate enables stay held from repair
# (see pre_cts.tcl), and the resizer's pin swap stops the run on them.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1

# SLEW MARGIN
# The split gates' enable nets and the scan enable nets through the sequence
# table came out of the detailed route up to half again over their
# global-route slew (clock_gate_57_clone_1/SE 227 ps estimated, 341 ps
# extracted, against 320). This partition's repair works to 65% of the slew
# limit.
set ::env(SLEW_MARGIN) 35
