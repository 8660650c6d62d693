# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control, one flit per port per cycle.

![noc_router placed](runs/pictures/noc_router_placed.png)

The design is **not signed off**. It has reached placement at both levels; the
router misses placed timing, and routing, GDS and the sign-off runs of the
layout are not done yet (see Status).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | router bench `latency`, bench-r2 |
| port throughput, single-flit packets, both VCs | 100% | 100% router, 100% top | bench-r2, bench-t1 |
| router placed slow-corner WNS (trial goal) | >= -0.37 ns | -3.00 ns | router-p2 |
| top placed slow-corner WNS (trial goal) | >= -0.37 ns | -0.03 ns (on an early router view) | top-p1 |
| router size | about 16,000 instances | 26,971 cells synthesized, 41,600 placed | router-p2 |
| top own size | about 12,000 instances | 14,100 cells synthesized | top-p1 |
| setup and hold, both modes, slow and fast | closed | not measured (no clock tree yet) | |
| clock insertion / skew | 5.1 ns / 0.8 ns | not measured | |
| static IR drop at 1.25 x peak power | 2% per rail | not measured | |
| EM current density | 70% of the LEF limit | not measured | |
| memory BIST on the final netlist | passes | passes on RTL (system bench `bist`) | bench-t1 |

Runs are described in `runs/`.

## Status

Closed: the specification (doc/), the protocol models (`make model`), the RTL of
both levels at full size, both testbenches with their reference model, the
constraints of both modes, and the flow of both levels through placement.

Open, with their figures in `signoff/pending`: router placed timing, clock trees,
routing, GDS and every layout check of the sign-off command, flat timing, the
grid report, the scan shift simulation and the upset-injection run on the final
netlist.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, `jq`, and `rumur` for `make model`. The PDK is IHP SG13G2 in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbenches and mutants of both levels, the router through global placement with its floorplan check, the early sign-off runs of both levels (about 20 minutes) |
| `make bench` | both testbenches on the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make router-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout, then the sign-off command |

The test command is `make ci`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches and the reference model |
| `model/` | Murphi protocol models |
| `flow/` | constraints by mode and the flow of each level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/` | the project's own checks and their bad inputs |
