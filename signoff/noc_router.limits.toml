# noc_router: the router partition, placed four times in noc_top

kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 instances; the ceiling is twice that
cells = 32000

[timing]

# clk_noc at 135 MHz in the functional mode
[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# every clock at 20 MHz in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# The drop limit is 2% per rail at 1.25 times peak-workload power, shared as
# 0.875% for the partition and 1.125% for the top. Static drop scales with
# current, so the share at the workload's own power is 0.875 / 1.25 = 0.7%.
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# header flit from input pins to output pins, without contention
[[goal]]
figure = "bench_header_latency_cycles"
max = 6

# one flit per port per cycle in the steady stream of the throughput run
[[goal]]
figure = "bench_port_throughput_pct"
min = 100.0

# outline fixed at RTL freeze: 1480.32 x 1391.04 um, from the synthesized cells
# and SRAMs at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2059200
