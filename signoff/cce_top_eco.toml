include = ["signoff/cce_top.limits.toml", "signoff/cce_top.bumps.toml"]
design = "designs/cce_top.json"

[files]
synth = "build/cce_top_eco/synth.v"
odb = "build/cce_top_eco/final.odb"
gds = "build/cce_top_eco/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "cce_bank"
lef = "build/cce_bank/cce_bank.lef"
gds = "build/cce_bank/final.gds"
lib = { slow = "build/cce_bank/cce_bank_slow.lib", typical = "build/cce_bank/cce_bank_typical.lib", fast = "build/cce_bank/cce_bank_fast.lib" }

[[macro]]
name = "cce_rx"
lef = "build/cce_rx/cce_rx.lef"
gds = "build/cce_rx/final.gds"
lib = { slow = "build/cce_rx/cce_rx_slow.lib", typical = "build/cce_rx/cce_rx_typical.lib", fast = "build/cce_rx/cce_rx_fast.lib" }

# SLEW
# The partitions' views set no limit on their inputs, so the SDC sets the
# kit's limit on the whole design.
[timing]
max_slew_ns = 0.32

# MODES
# The top's SDC takes the fabric budget from FABRIC_DELAY.
[[mode]]
name = "func"
sdc = ["flow/sdc/cce_top.sdc"]
vars = { FABRIC_DELAY = "647" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cce_top.sdc"]

# FABRIC BUDGET
# The sdc check binds the first entry that names a port, and the included
# specification's 530 ps entry comes first, so this one does not bind: an
# SDC at 530 ps passed on a copy. scripts/eco_budget.tcl (make checks-eco)
# holds every fabric port to 647 ps instead.
[[timing.port]]
name = ["ftx_*", "frx_*"]
modes = ["func"]
input_ns = [0.0, 0.647]            # the next chip floorplan's fabric cell link
output_ns = [0.0, 0.647]

# FROZEN
[frozen]
start = "build/cce_top/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
layers = ["V7", "M8", "V8", "M9"]
except = ["esq_*"]
reason = "the received status words and their handshake move from the west edge to the south edge"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request*", "u_ring_node.core_acknowledge*"]
reason = "ring node request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write*", "u_ring_node.ring_addr*", "u_ring_node.ring_wdata*", "u_ring_node.core_error*", "u_ring_node.core_rdata*"]
reason = "access and response are held stable while the request or acknowledge is up, and taken on the synchronized edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the chains exist only in the layout"
