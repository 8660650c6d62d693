include = "signoff/noc_router.limits.toml"
# The landing checks run the mutant check as noc_router-landing (-D run=-landing),
# which has a pending row of its own.
name = "noc_router$run"
design = "designs/noc_router.json"

[vars]
run = ""

[files]
synth = "build/noc_router/synth.v"
odb = "build/noc_router/final.odb"
gds = "build/noc_router/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Power is taken over the workload's measured window (the bench prints its
# start and end), where every port streams and every table entry is read, not
# over the table loading before it.
[power]
from_ns = 11179.0
to_ns = 33403.0

[[mode]]
name = "func"
sdc = ["flow/noc_router/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/noc_router/shift.sdc"]

# Every pin has a register behind it in the router and another at the top, with
# only wire and port buffers between, so each side is given half the period.
# bist_en alone gives the top 2.0 ns: inside the router it holds the traffic
# logic in the cycle that samples it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.70]
driver = "sg13g2_buf_4"
load_ff = 6.0

[[timing.port]]
name = ["core*", "link*", "mesh*", "rst_n", "mnt_*", "bist_a_*", "bist_b_*", "fault_*", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 6.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "static"
from = ["pos_x", "pos_y"]
reason = "position straps tied to constants at the top, one pair for each copy"
