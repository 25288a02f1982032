# Dovecote-CCE top level, from the specification
kind = "block"
kit = "asap7"
cells = 31000                      # top level's own cells: twice the 15,500 estimate, as a ceiling

[limits]
ir_drop_pct = 2.5                  # 2.5% of the 3% per rail; each partition has the other 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0                   # register ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ftx_*", "frx_*"]
modes = ["func"]
input_ns = [0.0, 0.530]            # fabric cell link
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["gnt_*", "fst_*", "icm_*", "esq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # event inputs and received outputs, with their handshakes
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]              # against ring_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]              # tester timing at 100 MHz
output_ns = [0.0, 4.0]

# THROUGHPUT
[[goal]]
figure = "bench_event_interval_cycles"
max = 2.0                          # one grant and one status event every two cycles, peers spread across banks

[[goal]]
figure = "bench_cell_interval_cycles"
min = 6.0                          # the fabric's control-cell budget
max = 6.1                          # and the packer uses it under full load

[[goal]]
figure = "bench_rx_cell_interval_cycles"
max = 6.0                          # the receive partition takes cells at the fabric's average rate

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 79500                        # 1.2:1 over two bank partitions at 53% and their channel: about 309 x 257 um
