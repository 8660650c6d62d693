include = "signoff/noc_top.limits.toml"
# The landing checks run the mutant check as noc_top-landing (-D run=-landing),
# which has a pending row of its own.
name = "noc_top$run"
design = "designs/noc_top.json"

[vars]
run = ""
router = "build/noc_top/router"

[files]
synth = "build/noc_top/synth.v"
odb = "build/noc_top/final.odb"
gds = "build/noc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "noc_router"
lef = "$router/noc_router.lef"
gds = "build/noc_router/final.gds"
lib = { slow = "$router/noc_router_slow.lib", typical = "$router/noc_router_typ.lib", fast = "$router/noc_router_fast.lib" }

# Supply enters at three taps per rail on each of the north and south edge
# buses (flow/noc_top/pdn.tcl writes them to build/noc_top/taps.txt).
[power]
# Power is taken over the workload's measured window (the bench prints its
# start and end), where all 20 router ports stream and the scrubber reads
# every table, not over the table loading before it.
from_ns = 20203.0
to_ns = 42450.0
sources.VDD = [["TopMetal2", 517.20, 22.00], ["TopMetal2", 1551.60, 22.00], ["TopMetal2", 2586.00, 22.00], ["TopMetal2", 517.20, 3081.38], ["TopMetal2", 1551.60, 3081.38], ["TopMetal2", 2586.00, 3081.38]]
sources.VSS = [["TopMetal2", 517.20, 9.00], ["TopMetal2", 1551.60, 9.00], ["TopMetal2", 2586.00, 9.00], ["TopMetal2", 517.20, 3094.38], ["TopMetal2", 1551.60, 3094.38], ["TopMetal2", 2586.00, 3094.38]]

[[mode]]
name = "func"
sdc = ["flow/noc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/noc_top/shift.sdc"]

# The limits give the budgets of the core, link and configuration ports; this
# entry adds the driver and load of every port, and the scan ports' budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 6.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through three voted two-flop synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["rst_noc_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers so that the tester controls them directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.acknowledge", "u_cfg_port.request", "u_registers.irq"]
reason = "the configuration handshake's request and acknowledge, and the interrupt, each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_we", "u_cfg_port.held_wdata", "u_cfg_port.response"]
reason = "held stable from before the request rises until the acknowledge is seen, and loaded on the synchronized request or acknowledge"

[[allow]]
what = "latch"
names = ["g_scan_join*", "scan_lockup_*"]
reason = "lockup latches at the joins between scan chain segments of different partitions and the top"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "no configuration register has a bit above 23, so the top byte of the write data is not read"
