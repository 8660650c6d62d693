# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control, one flit per port per cycle.

<img src="runs/pictures/top-p14_final.png" alt="noc_top as routed in top-p14, release 1.1" width="360">

## Targets and measured results

Release 1.1 is router-p12 and top-p14, released at commit `d2130d2` (run
release-1.1). `make signoff` from a clean checkout of `d151d92` built both
layouts (run signoff-p10, byte for byte as in signoff-p9) and ran the own
checks; `signoff run --release` then ran at `d2130d2` on those layouts. Runs
are described in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | release-1.1, `d2130d2` |
| port throughput, single-flit packets on both VCs | 100% | 100% at the router and on all 20 router ports of the top | release-1.1, `d2130d2` |
| router setup and hold, both modes, all corners | met | setup +0.045 ns (slow), hold +0.036 ns (fast) | release-1.1, `d2130d2` |
| top setup and hold, both modes, all corners | met | setup +0.089 ns, hold +0.042 ns | release-1.1, `d2130d2` |
| flat setup and hold across both levels | met | setup +0.089 ns, hold +0.042 ns | `make flat-timing`, signoff-p10, `d151d92` |
| slew, load and fanout, both levels | Liberty and SDC | met | release-1.1, `d2130d2` |
| whole-die clock insertion and skew | 5.1 ns, 0.8 ns | 3.892 ns and 0.498 ns at the slow corner | `make flat-clock`, signoff-p10, `d151d92` |
| static IR drop at the workload's power | 0.7% router, 0.9% top | router 0.063% (83.5 mW), top 0.710% on its worse rail (375.7 mW) | release-1.1, `d2130d2` |
| drop of both levels at 1.25 times that power | 2% per rail | VDD 0.958%, VSS 0.957% | `make grid-report`, signoff-p10, `d151d92` |
| current density at 1.25 times that power | 70% of the LEF limit | worst wire 35.2%, worst via 10.6% | `make grid-report`, signoff-p10, `d151d92` |
| scan chains flushed on the final netlists | every chain | router 4 chains, top 5 chains with the routers | `make scan-router`, `make scan-top`, signoff-p10, `d151d92` |
| memory BIST on the final netlists | passes | passes at both levels | `make gatesim-bist-router`, `-top`, signoff-p10, `d151d92` |
| DRC, LVS, antennas and routing | clean | clean at both levels | release-1.1, `d2130d2` |
| antenna ratio, diodes counted from the layer that joins them | 200 (Ant.b) | no gate over the limit at either level | `make antenna-strict`, signoff-p10, `d151d92` |
| TopMetal2 wide-metal spacing (TM2.bR) | none | 0 of 104 shapes | `make top-tm2-check`, signoff-p10, `d151d92` |
| router and band utilization, routed | to 61% and 56% | 59.6% and 55.2% | floorplan checks, signoff-p10, `d151d92` |
| coverage of lines and branches | 90% | router 99.2% and 99.3%, top 98.9% and 98.1% | release-1.1, `d2130d2` |
| mutants caught, router | 26 of 30, 14 of 20 | 25 of 30 (9 proved equivalent), 19 of 20: a miss, see Status | release-1.1, `d2130d2` |
| mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | release-1.1, `d2130d2` |
| masked survivors beside the unchanged design | outputs equal; bad inputs differ | 10 of 10 equal, 10 of 10 bad inputs differ | `make survivor`, `make survivor-bad`, `d2130d2` |
| single upsets in voted state and stored route words | as the specification allows | outputs unchanged; a front route copy at most one cycle late | `make upset-router`, `upset-top`, `upset-routes`, signoff-p10, `d151d92` |

## Status

Release 1.1 is signed off on every check of the sign-off command but one.
Its `--release` runs ended SIGNOFF FAIL at `noc_router` on the mutant check
alone (25 of 30 caught by simulation, against 26; 29 checks passed) and SIGNOFF
FAIL at `noc_top` on its level check alone, which follows the router (30
passed, its own mutant check at 28 of 30). The check counts a survivor out only
when its proof ends within a fixed CPU-time limit, which depends on the run and
the machine (both levels passed in signoff-p8, where it did). Every survivor
left is masked from the pins by a vote or by SEC-DED. The `tool:` rows in
`signoff/pending` give the cause, and `make survivor` stands in with a bad
input for each (`runs/mutants.rst`). The figures above come from commits
`d151d92` and `d2130d2`, which build the same layouts.

The sign-off command's antenna check and the kit's deck count a diode for
every layer of its net, even where only a higher metal joins it, which the
kit's rule does not allow. `make antenna-strict` stands in for that part of
the rule as the smallest own check (`make antenna-strict-bad` holds such a
case, which the kit's deck passes and this check fails).

Open items, with their figures in the integration notes:
- `clk_cfg` enters as a port net with no buffer of its own; the pin drives two
  `sg13g2_buf_16` inputs over 0.232 pF of extracted wire at the slow corner;
- at a current limit derated to 125 C, our own estimate and not a requirement,
  the worst supply wire uses 70.5% (the requirement, 70% of the LEF's limit,
  is met at 35.2%);
- at the top's first legalization in global routing, diodes at the routers'
  pins move up to 80.3 um, over the flow's aim of 50 um.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), `jq`, and
`rumur` for `make model`. The PDK is IHP SG13G2 in `$PDK_ROOT`. Make `build/` a
link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the landing checks (about 20 minutes), the test command |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on both, and every own check with its bad inputs (about 200 minutes; a step passes on exit status 0, which SIGNOFF OPEN also gives) |
| `make router-final`, `make top-backend` | each level to GDS; a stage reruns when an input's content changes |
| `make handoff RUN=name` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) with a manifest |
| `make flat-timing`, `make flat-clock`, `make grid-report` | flat timing, the whole-die clock tree and the grid report |
| `make scan-router`, `make scan-top`, `make gatesim-bist-router`, `make gatesim-bist-top` | scan shift and memory BIST on the final netlists |
| `make upset-router`, `make upset-top`, `make upset-routes`, `make xcheck` | upset injection and the four-state reset check |
| `make antenna-strict`, `make antenna-strict-bad` | the stricter antenna reading, and its cases |
| `make survivor`, `make survivor-bad` | masked mutant survivors beside the unchanged design, and their bad inputs |
| `make bench`, `make model` | both benches on the RTL, and the Murphi protocol models |

Each own check has a `-bad` target, or a case in `tests/cases/`, that must
fail.

Release 1.0 (router-p8, top-p10) rebuilds from a clean checkout of commit
`988b775` with `make signoff RUN=release-1.0` (`runs/release-1.0.rst`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches and the reference model |
| `model/` | Murphi protocol models |
| `flow/` | constraints by mode and the flow of each level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, grid report, integration notes |
| `runs/` | run table, records and layout pictures |
| `tests/` | the project's own checks, and their bad inputs in `tests/cases/` |
