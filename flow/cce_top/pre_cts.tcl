source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl

# CLOCK WIRES
# On route-8's routed top the tree's extracted arrivals came 59 ps after the
# M5 estimate on average and up to 133 ps after it on the longest branches,
# so the gate balance had moved too little. At 30 ohm/um and 0.17 fF/um the
# placement estimate meets the extraction within 15 ps (rms) over the 2,384
# core registers, at worst 38 ps.
set_wire_rc -clock -resistance 0.030 -capacitance 0.170
