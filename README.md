# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control.

<img src="runs/pictures/eco-p3_final.png" alt="noc_top as routed in eco-p3, release 1.3" width="360">

## Releases

| release | layouts | commit | rebuild from a clean checkout of the commit |
|---|---|---|---|
| 1.3 | router-p12, eco-p3 | `8c5dd42` | `make signoff` at `8c5dd42` (not run clean) |
| 1.2 | router-p12, eco-p2 | `4321eeb` | `make signoff` at `4321eeb` (not run clean) |
| 1.1 | router-p12, top-p14 | `d2130d2` | `make signoff` at `d151d92` (run signoff-p10: databases and netlists byte for byte) |
| 1.0 | router-p8, top-p10 | `988b775` | `make signoff RUN=release-1.0` |

Release 1.2 added parity to the top's counters by ECO on release 1.1's routed
top, and release 1.3 sized up 20 of its gates (`runs/eco-p3.rst`). Its scripts
(`flow/noc_top_eco`, `tests/upset/upset_eco.mk`) run at `8c5dd42`.

The next release mends the router's port logic for ports that go down and come
back (`eco/port_rules.patch` and `port_tests.patch`, `runs/ports-p1.rst`,
`runs/router-p15.rst`) and places each heartbeat pin with its port
(`runs/top-p17.rst`). Both flows build the frozen RTL with every patch in
`eco/` (`make src`), so `make signoff` here builds that design, not a release.

## Targets and measured results

Router figures are release 1.1's (`d2130d2`), top figures eco-p3's sign-off run
(`f1f8a85`) unless named.

| target | limit | measured | run |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | release-1.1 |
| port throughput, single-flit packets, both VCs | 100% | 100% at the router and on all 20 ports of the top | eco-p3 |
| one upset in a link error or heartbeat counter | no false dead port; a real failure within HB_LIMIT + 2 cycles or THRESH + 1 errors | met at every flop and cycle of a window | `make counter-upsets` |
| setup and hold, both modes, all corners | met | router +0.045 / +0.036 ns; top +0.154 / +0.042 ns | release-1.1, eco-p3 |
| flat setup and hold across both levels | met | +0.154 / +0.042 ns | eco-p3 |
| whole-die clock insertion and skew | 5.1 ns, 0.8 ns | 3.888 ns and 0.426 ns at the slow corner | eco-p3 |
| static IR drop at the workload's power | 0.7% router, 0.9% top | 0.063% (83.5 mW), 0.727% (376.6 mW) | release-1.1, eco-p3 |
| drop of both levels at 1.25 times that power | 2% per rail | VDD 0.958%, VSS 0.979% | eco-p3 |
| current density at 1.25 times that power | 70% of the LEF limit | worst wire 31.1%, via 10.6% | eco-p3 |
| scan and memory BIST on the final netlists | every chain; passes | router 4 chains; top 5 chains (29,538 flops with the routers); BIST passes | signoff-p10, eco-p3 |
| DRC, LVS, antennas, routing | clean | clean at both levels; the strict antenna reading finds no gate over 200 | release-1.1, eco-p3 |
| router and band utilization, routed | 61%, 56% | 59.6%, 57.5%: the band is a miss | signoff-p10, eco-p3 |
| coverage of lines and branches | 90% | router 99.2% / 99.3%, top 98.8% / 97.9% | release-1.1, eco-p3 |
| mutants caught | 26 of 30, 14 of 20 | router 25 of 30 and 19 of 20 (a miss); top 29 of 30 and 16 of 20 | release-1.1, eco-p3 |
| ECO: released ports, pins, outline, placement | unchanged but the listed cells | unchanged; 1,356 cells removed, 37 moved, all listed | eco-p3 |
| ECO: cells added, nets rerouted (goals set from the plan before the run) | 2,589, 6,400 | 2,589, 6,242 | eco-p3 |
| size, estimates | about 16,000 instances a router, 12,000 of the top's own | router 41,418 cells synthesized, 54,075 routed; top's own 14,144 (14,423 with parity); outlines 1480.32 x 1391.04 um (plan 1.17 x 1.10 mm), die 3103.20 x 3103.38 um (plan 2.46 mm): triplication, check bits on stored words, `DEPTH` = 5 | RTL freeze, router-p12 |

## Status

Release 1.3 is not signed off. Its release run at `8c5dd42` ended SIGNOFF FAIL
on the level check alone, which follows the router, and `make handoff` wrote
its 30 views (`runs/release-1.3.rst`). The router's release run (release 1.1)
failed on the mutant check alone, 25 of 30 against 26, because the check counts
a survivor out only when its proof ends within a time limit. Every survivor is
masked from the pins; the `tool:` rows in `signoff/pending` give the cause,
and `make survivor` stands in (`runs/mutants.rst`).

Open (reasons in `signoff/pending` and the integration notes):
- the ECO's layout fills 57.5% of the band against the routed window of 56%
  (design review R5-1);
- the sign-off antenna check counts a diode from every layer of its net;
  `make antenna-strict` reads the rule strictly and passes on release 1.1 and
  eco-p3;
- no clean `make signoff` of `8c5dd42` has been run (`make compare-release`
  checks one; GDS files can match only with their dates set aside);
- release 1.4 is not made: its router (router-p15) misses setup by 0.042 ns on
  13 endpoints behind the dead-mask vote and the allocator, and its top's
  ECO (top-p17) crashed in the resizer, so the top has no layout or sign-off;
- `clk_cfg` enters unbuffered (0.232 pF);
- at a current limit derated to 125 C (our estimate) the worst supply wire
  uses 62.3%.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), `jq`, `patch`, and `rumur` for
`make model`; IHP SG13G2 in `$PDK_ROOT`. Link `build/` outside the
checkout.

| command | what it does |
|---|---|
| `make ci` | the landing checks, the test command |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on each, every own check with its bad inputs (hours; SIGNOFF OPEN exits 0) |
| `make src`, `router-final`, `top-backend` | the patched sources; each layout to GDS; a stage reruns when an input's content changes |
| `make handoff RUN=name`, `compare-release` | hand-off views with a manifest; a rebuild against a release's digests |
| `make flat-timing`, `flat-clock`, `grid-report`, `scan-top`, `gatesim-bist-top`, `antenna-strict` | own checks |
| `make counter-upsets`, `upset-router`, `xcheck`, `survivor`, `bench`, `model` | upsets, the reset check, masked mutant survivors, both benches, the Murphi models |

Each own check has a `-bad` target or a case in `tests/cases/`.

Folders: `rtl/` (frozen at release 1.1), `eco/` (its patches), `tb/`, `model/`,
`flow/` (constraints, flows), `signoff/` (configurations, limits, open items),
`doc/` (specification, interface, design review, grid report, integration
notes), `runs/` (records, pictures), `tests/` (own checks, bad inputs).
