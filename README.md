# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control, one flit per port per cycle.
Release 1.2 gives the top's link error and heartbeat counters a parity bit
each, so that one upset in a counter never marks a port dead, as a change made
by ECO on release 1.1's routed top.

<img src="runs/pictures/eco-p2_final.png" alt="noc_top as routed in eco-p2, release 1.2" width="360">

## Targets and measured results

Release 1.2 is router-p12 and eco-p2, released at commit `4321eeb`
(run release-1.2). The router and every router figure are release 1.1's:
router-p12 and top-p14, released at `d2130d2`, whose layouts `make signoff`
rebuilt from a clean checkout of `d151d92` (run signoff-p10). `make eco`
built eco-p2 from top-p14's database. Runs are described in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | release-1.1, `d2130d2` |
| port throughput, single-flit packets on both VCs | 100% | 100% at the router and on all 20 router ports of the top | release-1.2, `4321eeb` |
| one upset in a link error or heartbeat counter | never marks a port dead; a real failure within HB_LIMIT + 2 cycles or THRESH + 1 errors | every flop of all 20 counters at every cycle of a window: no false marking, each bound met exactly; release 1.1 fails | `make counter-upsets`, eco-p2 |
| the same upsets on the top's netlist | outputs unchanged | 937 upsets over all 408 counter flops, outputs equal; release 1.1 loses all 12 ports | `make eco-upset-top`, eco-p2 |
| router setup and hold, both modes, all corners | met | setup +0.045 ns (slow), hold +0.036 ns (fast) | release-1.1, `d2130d2` |
| top setup and hold, both modes, all corners | met | setup +0.005 ns, hold +0.042 ns | release-1.2, `4321eeb` |
| flat setup and hold across both levels | met | setup +0.005 ns, hold +0.042 ns | `make eco-flat-timing`, eco-p2 |
| slew, load and fanout, both levels | Liberty and SDC | met | release-1.2, `4321eeb` |
| whole-die clock insertion and skew | 5.1 ns, 0.8 ns | 3.889 ns and 0.426 ns at the slow corner | `make eco-flat-clock`, eco-p2 |
| static IR drop at the workload's power | 0.7% router, 0.9% top | router 0.063% (83.5 mW), top 0.728% on its worse rail (376.6 mW) | release-1.2, `4321eeb` |
| drop of both levels at 1.25 times that power | 2% per rail | VDD 0.958%, VSS 0.979% | `make eco-grid-report`, eco-p2 |
| current density at 1.25 times that power | 70% of the LEF limit | worst wire 31.2%, worst via 10.6% | `make eco-grid-report`, eco-p2 |
| scan chains flushed on the final netlists | every chain | router 4 chains, top 5 chains with the routers (29,538 flops) | `make scan-router`, signoff-p10; `make eco-scan-top`, eco-p2 |
| memory BIST on the final netlists | passes | passes at both levels | `make gatesim-bist-router`, signoff-p10; `make eco-gatesim-bist-top`, eco-p2 |
| DRC, LVS, antennas and routing | clean | clean at both levels | release-1.2, `4321eeb` |
| ECO: ports, pins, pin order, outline and placement of the released top | unchanged but the listed cells | unchanged; 1,356 cells removed and 28 moved, all listed | release-1.2, `4321eeb` |
| ECO: cells added, nets rerouted | 2,600 and 6,500 (goals) | 2,589 and 6,186 | release-1.2, `4321eeb` |
| router and band utilization, routed | to 61% and 56% | 59.6% and 57.5%: the band is a miss, see Status | floorplan checks, signoff-p10 and eco-p2 |
| coverage of lines and branches | 90% | router 99.2% and 99.3%, top 98.8% and 97.9% | release-1.1, release-1.2 |
| mutants caught, router | 26 of 30, 14 of 20 | 25 of 30 (9 proved equivalent), 19 of 20: a miss, see Status | release-1.1, `d2130d2` |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | release-1.2, `4321eeb` |
| masked survivors beside the unchanged design | outputs equal; bad inputs differ | 10 of 10 equal, 10 of 10 bad inputs differ | `make survivor`, `make survivor-bad`, `d2130d2` |
| single upsets in voted state and stored route words | as the specification allows | outputs unchanged; a front route copy at most one cycle late | `make upset-router`, `upset-routes`, signoff-p10; `make eco-upset-top`, eco-p2 |

## Status

Release 1.2 is not signed off. Its `--release` run on the ECO's top ended
SIGNOFF FAIL on the level check alone (31 checks passed), which follows the
router. The router's release run (release 1.1) ended SIGNOFF FAIL on the
mutant check alone (25 of 30 caught by simulation, against 26): the check
counts a survivor out only when its proof ends within a fixed CPU-time limit,
which depends on the run and the machine, and every survivor left is masked
from the pins by a vote or by SEC-DED. The `tool:` rows in `signoff/pending`
give the cause, and `make survivor` stands in with a bad input for each
(`runs/mutants.rst`). A retry of the router's mutant check on this machine
caught 25 of 30 again.

The ECO's layout fills 57.5% of the band, over the routed window of 56% that
the floorplan check holds the band to. The window was set before the change
to catch runaway repair, and this growth is the function (design review R5-1);
the miss stands in `signoff/pending`. The top's setup slack fell from +0.089 ns
to +0.005 ns, on a released path next to the new cells.

The sign-off command's antenna check and the kit's deck count a diode for
every layer of its net, even where only a higher metal joins it, which the
kit's rule does not allow. `make antenna-strict` stands in for that part of
the rule as the smallest own check (`make antenna-strict-bad` holds such a
case, which the kit's deck passes and this check fails). It was run on release
1.1's layouts, not on the ECO's.

Open items, with their figures in the integration notes:
- `clk_cfg` enters as a port net with no buffer of its own; the pin drives two
  `sg13g2_buf_16` inputs over 0.232 pF of extracted wire at the slow corner;
- at a current limit derated to 125 C, our own estimate and not a requirement,
  the worst supply wire uses 62.5% in release 1.2 and 70.5% in release 1.1
  (the requirement, 70% of the LEF's limit, is met at 31.2% and 35.2%);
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
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on both, every own check with its bad inputs, then the ECO with its sign-off run and own checks (over 4 hours; a step passes on exit status 0, which SIGNOFF OPEN also gives) |
| `make router-final`, `make top-backend` | each level to GDS; a stage reruns when an input's content changes |
| `make eco` | release 1.2's ECO: the patched RTL (patches in `eco/`) brought into the released top's database, to GDS |
| `make counter-upsets`, `make eco-upset-top` | single upsets in the counters, alone and in the top's netlist, and their `-bad` targets on release 1.1 |
| `make eco-flat-timing`, `eco-flat-clock`, `eco-grid-report`, `eco-scan-top`, `eco-gatesim-bist-top`, `eco-floorplan-final` | the own checks on the ECO's layout |
| `make handoff RUN=name` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) with a manifest |
| `make flat-timing`, `make flat-clock`, `make grid-report` | flat timing, the whole-die clock tree and the grid report |
| `make scan-router`, `make scan-top`, `make gatesim-bist-router`, `make gatesim-bist-top` | scan shift and memory BIST on the final netlists |
| `make upset-router`, `make upset-top`, `make upset-routes`, `make xcheck` | upset injection and the four-state reset check |
| `make antenna-strict`, `make antenna-strict-bad` | the stricter antenna reading, and its cases |
| `make survivor`, `make survivor-bad` | masked mutant survivors beside the unchanged design, and their bad inputs |
| `make bench`, `make model` | both benches on the RTL, and the Murphi protocol models |

Each own check has a `-bad` target, or a case in `tests/cases/`, that must
fail.

Release 1.1's layouts are `make router-final` and `make top-backend` of any
later commit, since no input of their stages changed. Release 1.0 (router-p8,
top-p10) rebuilds from a clean checkout of commit `988b775` with `make signoff
RUN=release-1.0` (`runs/release-1.0.rst`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, as frozen for release 1.1 |
| `eco/` | patches of release 1.2 to the RTL and the system bench |
| `tb/` | testbenches and the reference model |
| `model/` | Murphi protocol models |
| `flow/` | constraints by mode and the flow of each level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, grid report, integration notes |
| `runs/` | run table, records and layout pictures |
| `tests/` | the project's own checks, and their bad inputs in `tests/cases/` |
