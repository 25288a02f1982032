include = "signoff/cce_rx.limits.toml"
design = "designs/cce_rx.json"

[files]
synth = "build/cce_rx/synth.v"
odb = "build/cce_rx/final.odb"
gds = "build/cce_rx/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/cce_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cce_rx.sdc"]

# PORTS
# Budgets at the partition pins, as derived in Timing constraints, Partition budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["frx_*"]
modes = ["func"]
input_ns = [0.0, 0.700]            # the fabric's 647 ps after the ECO, and the top's pin buffer
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["icm_*", "esq_*"]
modes = ["func"]
input_ns = [0.0, 0.670]            # the top's 470 ps, and wire and buffers to the west pins
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["refresh"]
modes = ["func"]
input_ns = [0.0, 0.500]            # top clock-to-output and wire

[[timing.port]]
name = ["core_reset"]
modes = ["func"]
input_ns = [0.0, 0.400]            # reset register clock-to-output and wire, no select

[[timing.port]]
name = ["resync_*"]
modes = ["func"]
output_ns = [0.0, 0.600]           # top wire, resync router logic and setup

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]              # against ring_clk: the top's 4 ns and a ring hop's wire
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.700]            # the top's 470 ps, and wire from the north pins
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]              # the tester's 4 ns, and top wire
output_ns = [0.0, 4.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request*", "u_ring_node.core_acknowledge*"]
reason = "ring node request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write*", "u_ring_node.ring_addr*", "u_ring_node.core_error*", "u_ring_node.core_rdata*"]
reason = "access and response are held stable while the request or acknowledge is up, and taken on the synchronized edge. Every register here is read-only, so the write data is never taken"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the chains exist only in the layout"
