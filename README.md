# PEWAUKEE-NOC

PEWAUKEE-NOC is the fault-tolerant on-chip network of a radiation-hardened
eight-core space processor, in IHP SG13G2 at 135 MHz. Four copies of one router
partition (`noc_router`, five 256x16 two-port SRAM route tables each) form a 2x2
mesh under `noc_top`, which adds the mesh-link register stages, the triplicated
fault map, heartbeat monitors, the route-table write and scrub engine, memory
BIST and the configuration port. Flits are 32 bits with 7-bit SEC-DED on two
virtual channels with credit flow control, one flit per port per cycle.

![noc_top routed](runs/pictures/noc_top_final.png)

Release 1.0 is **signed off at both levels**: `signoff run --release` ended
SIGNOFF PASS at `noc_router` (30 passed) and at `noc_top` (31 passed) at
commit `0df950c`, on the layouts that `make signoff` built from a clean
checkout of commit `1e39db3` (run release-1.0, `runs/release-1.0.rst`). The
router is router-p8's layout and the top top-p10's, rebuilt byte for byte.
That `make signoff` ran every step to its end: 25 passed and its two sign-off
steps failed on the commit's bookkeeping (a pending row for the router's
mutant bar that the run no longer needed, and the top's recorded figures of
the run before), which `5af7359` and `0df950c` corrected without changing any
input of a build stage. An own antenna check added since fails on these
layouts (below).

A second `make signoff` from a clean checkout, at commit `988b775`, ran
every step in 262 min and ended "29 passed, 0 failed", rebuilding router-p8
and top-p10 again (`runs/release-1.0.rst`). Its sign-off steps pass on the
command's exit status, which is 0 for SIGNOFF OPEN too: that run left the
router's survivor 28 undecided (25 of 30 mutants), so both levels ended
SIGNOFF OPEN on the `tool:` row alone, with every other check passed.

The flow at the head of this repository no longer rebuilds release 1.0's
layouts; release 1.0 rebuilds from a clean checkout of commit `988b775` with
`make signoff RUN=release-1.0`. The head builds router-p12 and top-p14
(`runs/router-p12.rst`, `runs/top-p14.rst`):
- the router clocks the fault map's three copies early, each copy on an
  early buffer of its own (design review R4-5), and puts diodes beside SRAM
  inputs and input ports whose nets read high inside, so that its abstract
  leaves the top the antenna ratio;
- the top's west-margin runs get one more repeater near each pin and a
  buf_8 at the end of each long hop, at the cause of top-p12's antenna net.

Router-p12's stages through the ECO come from `make router-final` on a clean
checkout of `e2d0b92` with `build/` empty (router-p11); its antenna stage,
the top and the sign-off steps ran in a copy of that build at `a8d7f28` and
`cf7079d` (signoff-p8), with the sign-off command run with `--record`,
since the layouts' figures moved. The router ends **SIGNOFF PASS** (28
passed: setup +0.045 ns, hold +0.036 ns, 83.5 mW), and so does the top
(**SIGNOFF PASS**, 29 passed, antenna and levels included: setup +0.089 ns,
hold +0.042 ns, 375.7 mW). Every own check that ran on these layouts passed
(`runs/signoff-p8.rst`).

`make signoff` then ran end to end from a clean checkout of `6908962` with
`build/` empty (run signoff-p9, `runs/signoff-p9.rst`, 198 min, 33 steps
passed and none failed). It rebuilt router-p12 and top-p14 byte for byte in
their databases and netlists, every own check and bad input passed, and the
record check found the figures of signoff-p8 at both levels. In that run
the mutant check left survivor 28 undecided, so the router ended **SIGNOFF
OPEN** on its `tool:` row alone (25 of 30) and the top **SIGNOFF OPEN** on
its level check alone, which follows the router's verdict. The head's
layouts have had no `signoff run --release`: a release allows nothing open,
and the router's `tool:` row leaves it open in most runs.

What stays open:
- the mutant check decides the router's survivor 28 (behind a vote) in some
  runs and not in others on the same RTL and bench (decided in 2 of 12 runs
  since `988b775`: router-p12's sign-off run in signoff-p8, and not in
  signoff-p9), so the router scores 26 of 30 (the bar) or 25; it stands as
  a `tool:` row in `signoff/pending`, with `make survivor` as the own check
  in its place. A bench run that upsets another copy of the arbiter cannot
  answer it: the check simulates a flat netlist whose internal nets are
  renamed, so a bench drives only the pins, which feed the three copies
  alike;
- the antenna misses of antenna-p1 on release 1.0's layouts: 10 gates inside
  the router's SRAMs read up to 275.0 against 200, and one router input at
  the top 315.3, by an own check that counts each diode only from the layer
  that joins it (the sign-off command and the kit's own deck pass both);
- the worst supply wire uses 70.5% of a current limit derated to 125 C, an
  estimate that the kit gives no rule for (70% is the target at the LEF's
  limit, where it uses 35.2% on the head's layouts and 35.3% on release
  1.0's);
- `clk_cfg` enters the top as an unbuffered port net: its pin drives two
  buf_16 inputs over 0.232 pF of extracted wire at the slow corner, as the
  integration notes give it to the outside driver.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review or a
failing test; the one made since (triplicated configuration settings, one
maintenance request group for each router and an extra register stage on
configuration reads) had both, and its review is in `doc/design_review.rst`.
At the start of its floorplan the router measures 935,164 um² of cells and
SRAMs: 647,564 um² of standard cells (41,418 cells after synthesis) and
287,600 um² for the five SRAMs. At 46% utilization that needs a core of
2,034,712 um², and the near-square partition outline is 1480.32 x 1391.04 um.
With a 60 um west margin, 40 um north and south margins, a 39.84 um channel
and a band sized for the top's cells at 45%, the square die is 3103.20 x
3103.38 um with a band of 238.14 um, and the east margin takes the 42.72 um
that the square leaves (runs router-p3, top-p4). The outline is frozen since.

## Targets and measured results

Runs are named as in `runs/runs.rst`; each has a record there. Sign-off
figures are those of release-1.0 (`signoff run --release` at commit `0df950c`
on the layouts of `make signoff` from a clean checkout of `1e39db3`), which
equal signoff-p2's for the router and signoff-p4's for the top. Where the
head's layouts (router-p12 and top-p14, run signoff-p8 at commits `a8d7f28`
and `cf7079d`) differ, the row gives their figure too.

| target | limit | measured | run |
|---|---|---|---|
| header latency, router pins to pins | 6 cycles | 6 cycles | router bench `latency` |
| port throughput, single-flit packets on both VCs | 100% | 100% at the router and on all 20 router ports of the top | both benches `throughput` |
| router setup and hold, both modes, slow, typical and fast | met | setup +0.038 ns (slow), hold +0.031 ns (fast); router-p12: +0.045 ns and +0.036 ns | release-1.0, signoff-p8 |
| top setup and hold, both modes, slow, typical and fast | met | setup +0.056 ns (slow), hold +0.043 ns (fast); top-p14: +0.089 ns and +0.042 ns | release-1.0, signoff-p8 |
| flat setup and hold across both levels | met | setup +0.038 ns (slow), hold +0.042 ns (fast), both modes; head: +0.089 ns and +0.042 ns | `make flat-timing` in release-1.0 and signoff-p8 |
| router slew, load and fanout | Liberty and SDC | met, SRAM outputs at 18.4 fF (table end 64 fF) | release-1.0 (router-p8) |
| top slew, load and fanout | Liberty and SDC | met | release-1.0 |
| whole-die clock insertion and skew, flat | 5.1 ns and 0.8 ns | 3.918 ns and 0.473 ns at the slow corner, 29,471 sinks; head: 3.892 ns and 0.498 ns | `make flat-clock` in release-1.0 and signoff-p8 |
| router clock tree insertion | 2.0 ns | 1.94 ns at the slow corner (flow, after the tree) | router-p8 |
| static IR drop at the workload window's power | 0.7% router, 0.9% top | 0.063% router (84.8 mW), top 0.712% VDD and 0.718% VSS (380.9 mW, the whole block); head: 0.063% (83.5 mW), top 0.710% (375.7 mW) | release-1.0, signoff-p8 |
| both levels' drop at 1.25 times the window's power, and current density | 2% per rail, 70% of the LEF limit | VDD 0.969%, VSS 0.966%; worst wire 35.3%, worst via 10.7% of the LEF limit; at an estimated 125 C limit the worst wire is at 70.5% (a miss, in the grid report and integration notes); head: 0.958% and 0.957%, wire 35.2%, 70.5% at 125 C (a miss) | `make grid-report` in release-1.0 and signoff-p8 |
| scan chains flushed on the final netlists | every chain | router 4 chains of 1,630 flops; top 5 chains, 29,506 flops with the routers | `make scan-router`, `make scan-top` in release-1.0 |
| memory BIST on the final netlists | passes | passes on the router netlist and on the flat top with four router netlists | `make gatesim-bist-router`, `make gatesim-bist-top` in release-1.0 |
| TopMetal2 wide-metal spacing (TM2.bR) | none | 0 violations on 104 shapes of the routed top | `make top-tm2-check` |
| DRC, LVS, antennas, routing (the sign-off command) | clean | clean at both levels; head: clean at both levels | release-1.0, signoff-p8 |
| antenna ratio with each diode counted from the layer that joins it (own check, `tests/antenna/strict.py`) | 200 (the kit's Ant.b) | release 1.0 misses: router 275.0 at 10 gates inside its SRAMs, top 315.3 at one router input (antenna-p1); router-p9 and top-p11 pass (antenna-p2); the head: router-p12 and top-p14 pass | antenna-p1, antenna-p2, signoff-p8 |
| router size | about 16,000 instances | 41,418 cells synthesized | router-p3 |
| top's own size | about 12,000 instances | 21,155 cells placed after the configuration change | top-p7 |
| router utilization, placed and routed | windows of 44-56% and 44-61% | 55.8% and 60.1%; router-p12 routed 59.7% | router-p8, signoff-p8 |
| die | square, frozen | 3103.20 x 3103.38 um, band 238.14 um | top-p10 |
| band utilization, placed and routed | windows to 50% and 56% | 49.6% and 55.3%; top-p14 routed 55.2% | top-p10, signoff-p8 |
| coverage of lines and branches | 90% | router 99.2% and 99.3%, top 98.9% and 98.1% | sign-off `coverage` |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | top bench |
| mutants caught, router | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 in release-1.0; 25 of 30 in runs that leave survivor 28 undecided (a `tool:` row) | router bench |
| single upsets in triplicated state | no output change | router 585 copies (router synthesis), top 84 copies in 28 registers (765 flops, on a synthesis of the same RTL); traces equal | `make upset-router`, `make upset-top` |
| single upsets in stored route words | as the specification allows | buffer entries: no change; front copies: at most one cycle, 32 runs over all 160 bits | `make upset-routes` |
| no unknown control output after the minimum reset | none | router and top outputs known | `make xcheck` |

## Status

Done since the last landing:
- `make signoff` ran the head's flow end to end from a clean checkout with
  `build/` empty (signoff-p9): both layouts rebuilt byte for byte, 33 steps
  passed, the router SIGNOFF OPEN on the mutant `tool:` row alone and the
  top SIGNOFF OPEN on the level check that follows it;
- the mutant `tool:` row was tried again in that run (a survivor, its proof
  ending at its conflict limit), and its row says why a bench cannot reach
  the survivor;
- the own strict antenna check no longer prints a worst ratio of 0.0 where
  the deck listed no gate: it says that none was listed.

Open: the `tool:` row, release 1.0's antenna misses, the 125 C estimate and
`clk_cfg`'s port net, as listed above.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), `jq`, and `rumur` for
`make model`. The PDK is IHP SG13G2 in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbenches, mutants and coverage of both levels, the four-state check, the router through global placement with its floorplan check, the early sign-off runs of both levels, and the bad inputs that need no layout (about 20 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, the sign-off command on both, and every own check with its bad inputs; one summary line (a sign-off step passes on the command's exit status, 0 for SIGNOFF OPEN as for PASS: read the verdict in its log) |
| `make router-final`, `make top-backend` | the flow of each level to GDS; a stage reruns only when the content of one of its inputs changes (`make hash-seed` adopts an older build) |
| `make handoff RUN=name` | hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/handoff`, with a manifest |
| `make flat-timing`, `make flat-clock`, `make grid-report` | flat timing, whole-die clock tree and the grid report, on the sign-off runs' outputs |
| `make scan-router`, `make scan-top`, `make gatesim-bist-router`, `make gatesim-bist-top` | scan shift and memory BIST on the final netlists |
| `make upset-router`, `make upset-top`, `make upset-routes`, `make xcheck` | upset injection and the four-state check |
| `make antenna-strict`, `make antenna-strict-bad` | antenna ratios of both final GDS files with each diode counted from the layer that joins it, and the check's own three cases |
| `make survivor`, `make survivor-bad` | side-by-side bench runs of the router's survivor 28, which stand in for the `tool:` row |
| `make bench`, `make model` | both testbenches on the RTL, and the Murphi protocol models |

Each own check has a `-bad` target, or a case in `tests/cases/`, that must fail.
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
| `runs/` | run table, records and layout pictures |
| `tests/` | the project's own checks, and their bad inputs in `tests/cases/` |
