# noc_top: four noc_router partitions and the top's own logic

kind = "block"
kit = "ihp-sg13g2"

# planned 12,000 instances of the top's own; the ceiling is twice that
cells = 24000

[timing]

# clk_noc at 135 MHz in the functional mode
[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# clk_cfg at 25 MHz, asynchronous to clk_noc
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# every clock at 20 MHz in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# core ports
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 2.96]
output_ns = [0.0, 2.96]

# serial-link ports
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# configuration port, 45% of the clk_cfg period
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# The drop limit is 2% per rail at 1.25 times peak-workload power, shared as
# 0.875% for the partition and 1.125% for the top. Static drop scales with
# current, so the share at the workload's own power is 1.125 / 1.25 = 0.9%.
[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# one flit per port per cycle on all 20 router ports in the throughput run
[[goal]]
figure = "bench_port_throughput_pct"
min = 100.0

# square die fixed at RTL freeze: 3103.20 x 3103.38 um, from the partition
# outline, the band, the channel and the margins
[[goal]]
figure = "die_area_um2"
max = 9630500
