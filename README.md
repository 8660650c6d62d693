# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control.

<img src="runs/pictures/top-p20_final.png" alt="noc_top as routed in top-p20, release 1.4" width="360">

## Releases

| release | layouts | commit | rebuild from a clean checkout of the commit |
|---|---|---|---|
| 1.4 | router-p16, top-p20 | `fcc6028` | `make signoff` at `fcc6028` (not run clean) |
| 1.3 | router-p12, eco-p3 | `8c5dd42` | `make signoff` at `8c5dd42` (not run clean) |
| 1.2 | router-p12, eco-p2 | `4321eeb` | `make signoff` at `4321eeb` (not run clean) |
| 1.1 | router-p12, top-p14 | `d2130d2` | `make signoff` at `d151d92` (run signoff-p10: databases and netlists byte for byte) |
| 1.0 | router-p8, top-p10 | `988b775` | `make signoff RUN=release-1.0` |

Release 1.4 mends the router's port logic for ports that go down and come
back (`eco/port_rules.patch` and `port_tests.patch`) and places each
heartbeat pin with its port; both levels are laid out again
(`runs/release-1.4.rst`). Both flows build the frozen RTL with every patch in
`eco/` (`make src`).

Release 1.2 added parity to the top's counters by ECO on release 1.1's routed
top, and release 1.3 sized up 20 of its gates (`runs/eco-p3.rst`). That ECO's
scripts (`flow/noc_top_eco`, `tests/upset/upset_eco.mk`) run at `8c5dd42`;
release 1.4's top is a new layout and does not use them.

## Targets and measured results

Figures are release 1.4's sign-off runs (router-p16 and top-p20, run
release-1.4) and own checks on those layouts, unless named.

| target | limit | measured | run |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | release-1.4 |
| port throughput, single-flit packets, both VCs | 100% | 100% at the router and on all 20 ports of the top | release-1.4 |
| one upset in a link error or heartbeat counter | no false dead port; a real failure within HB_LIMIT + 2 cycles or THRESH + 1 errors | met at every flop and cycle of a window | `make counter-upsets` |
| setup and hold, both modes, all corners | met | router +0.014 / +0.024 ns; top +0.150 / +0.027 ns | release-1.4 |
| flat setup and hold across both levels | met | setup +0.014 ns, hold +0.001 ns | `make flat-timing` |
| whole-die clock insertion and skew | 5.1 ns, 0.8 ns | 4.269 ns and 0.590 ns at the slow corner | `make flat-clock` |
| static IR drop at the workload's power | 0.7% router, 0.9% top | 0.078% (86.6 mW), 0.739% (390.1 mW) | release-1.4 |
| drop of both levels at 1.25 times that power | 2% per rail | VDD 0.994%, VSS 0.994% | `make grid-report` |
| current density at 1.25 times that power | 70% of the LEF limit | worst wire 32.0%, via 11.0% | `make grid-report` |
| scan and memory BIST on the final netlists | every chain; passes | passes at both levels | `make scan-router`, `scan-top`, `gatesim-bist-*` |
| DRC, LVS, antennas, routing | clean | clean at both levels; the strict antenna reading finds no gate over 200 | release-1.4 |
| band utilization, routed | 56% | 58.5%: a miss | `make top-floorplan-final` |
| coverage of lines and branches | 90% | router 99.3% / 98.7%, top 98.8% / 97.5% | release-1.4 |
| mutants caught | 26 of 30, 14 of 20 | router 26 of 30 and 19 of 20; top 25 of 30 (a miss; 26 in its full run) and 16 of 20 | release-1.4 |
| size, estimates | about 16,000 instances a router, 12,000 of the top's own | router 41,418 cells at RTL freeze, 44,065 synthesized with the patches; top's own 14,144 at RTL freeze; outlines 1480.32 x 1391.04 um (plan 1.17 x 1.10 mm), die 3103.20 x 3103.38 um (plan 2.46 mm): triplication, check bits on stored words, `DEPTH` = 5 | RTL freeze, release-1.4 |

## Status

Release 1.4 is not signed off. The router's release run ended SIGNOFF PASS
(`d10f14c`). The top's release run (`fcc6028`) ended SIGNOFF FAIL on the
mutant check alone: 25 of 30 caught, where its full run on the same layout
caught 26 (SIGNOFF PASS, `ce1bff4`). The fifth survivor sits behind a vote,
and its proof stopped at the check's CPU-time limit; it stands in
`signoff/pending` as a `tool:` row, and `make survivor` stands in for it
(`runs/release-1.4.rst`).

Open (reasons in `signoff/pending`, the records and the integration notes):
- the band fills 58.5% against the routed window of 56%, since the top's clock
  tree is built of `sg13g2_buf_16` almost throughout;
- the top's mutant check, as above; in the landing checks both mutant checks
  run under names of their own with `tool:` rows, for the same cause
  (`runs/landing-p1.rst`);
- no clean `make signoff` of `fcc6028` has been run (`make
  compare-release` checks one);
- release 1.3's ECO top (`noc_top_eco`) keeps its `tool:` level row;
- `clk_cfg` enters unbuffered;
- at a current limit derated to 125 C (our estimate) the worst supply wire
  uses 64.1%.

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
| `make counter-upsets`, `upset-router`, `xcheck`, `survivor`, `owed-bound`, `bench`, `model` | upsets, the reset check, masked mutant survivors, the owed-discard bound, both benches, the Murphi models |

Each own check has a `-bad` target or a case in `tests/cases/`.

Folders: `rtl/` (frozen at release 1.1), `eco/` (its patches), `tb/`, `model/`,
`flow/` (constraints, flows), `signoff/` (configurations, limits, open items),
`doc/` (specification, interface, design review, grid report, integration
notes), `runs/` (records, pictures), `tests/` (own checks, bad inputs).
