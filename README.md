# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control, one flit per port per cycle.

![noc_top placed](runs/pictures/noc_top_placed.png)

The design is **not signed off**. Both levels are placed at full size on their
designed floorplans and meet the placement-stage timing goal; clock trees,
routing, GDS and the layout checks of the sign-off command are not done yet.

## Targets and measured results

Runs are named as in `runs/runs.rst`; each has a record there.

| target | limit | measured | run |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | router bench `latency` |
| port throughput, single-flit packets on both VCs | 100% | 100% at the router and on all 20 router ports of the top | both benches `throughput` |
| router placed WNS, slow corner, ideal clocks (placement goal) | >= -0.37 ns | -0.173 ns (TNS -13.65 ns) | router-p4 |
| top placed WNS, slow corner, ideal clocks (placement goal) | >= -0.37 ns | -0.019 ns (TNS -0.127 ns), on router views without a tree | top-p3 |
| router size | about 16,000 instances | 41,418 cells synthesized, 53,348 placed (2,896 ties, 9,036 buffers) | router-p3 |
| top's own size | about 12,000 instances | 14,144 cells synthesized, 18,487 placed | top-p2, top-p3 |
| router outline at 46% | about 1.17 x 1.10 mm | 1480.32 x 1391.04 um | router-p3 |
| die | square | 3080.64 x 3080.70 um, band 260.82 um, channels 39.84 um | top-p3 |
| mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | top bench, mutant check |
| mutants caught, router | 26 of 30, 14 of 20 | see `signoff/pending` | router bench, mutant check |
| triplicated state keeps three copies, single upsets change no output | every class | 215 voted groups, 585 copies; about 2,200 upsets, traces equal | `make upset-router` on a netlist of the retimed RTL |
| no unknown control output after the minimum reset | none | 42 router and 87 top outputs known for 300 cycles | `make xcheck` |
| setup and hold in both modes, slow and fast | closed | not measured (no clock tree) | |
| clock insertion and skew | 5.1 ns and 0.8 ns | not measured | |
| static IR drop at 1.25 x peak power | 2% per rail | not measured | |
| current density | 70% of the LEF limit | not measured | |
| memory BIST on the final netlist | passes | passes on the RTL (system bench `bist`) | |

## Status

Done: the specification and interface (doc/), the design review table, the
protocol models (`make model`, five runs clean), the RTL of both levels at full
size, both testbenches and their reference model, constraints of both modes,
the flow of both levels through placement with floorplan checks, the four-state
reset check and the upset-injection run.

Open, each with its figure in `signoff/pending`: the router's surviving mutants,
clock trees, routing, GDS and every layout check, flat timing, the grid report,
the scan shift simulation, and the upset run of the top. The router is about
three times the plan's instance count; its measured area gives the outline above.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, `jq`, and `rumur` for `make model`. The PDK is IHP SG13G2 in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbenches and mutants of both levels, the four-state check, the router through global placement with its floorplan check, the early sign-off runs of both levels (about 30 minutes) |
| `make upset-router`, `make xcheck` | the upset-injection and four-state checks, each with a `-bad` target that must fail |
| `make bench` | both testbenches on the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make router-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | the sign-off command on both levels (the flow does not yet reach GDS, so most layout checks fail) |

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
