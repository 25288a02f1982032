include = ["signoff/cce_top.limits.toml", "signoff/cce_top.bumps.toml"]
design = "designs/cce_top.json"

[files]
synth = "build/cce_top/synth.v"
odb = "build/cce_top/final.odb"
gds = "build/cce_top/final.gds"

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
[[mode]]
name = "func"
sdc = ["flow/sdc/cce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cce_top.sdc"]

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
