# Steps of make signoff, sourced by scripts/ci.sh
# Steps side by side never run two makes at once that reach the same content
# stamps, since make checks them through shared files.

# Both levels' netlists
step synth make router-synth top-synth

# The checks that read only the RTL and the netlists run one after another,
# side by side with the layouts, on copies of the netlists: their make then
# reaches no stage of the layout flow and none of its content stamps.
mkdir -p build/netlists
cp build/noc_router/synth.v build/netlists/noc_router.v
cp build/noc_top/synth.v build/netlists/noc_top.v
NETLISTS="UPSET_NETLIST=build/netlists/noc_router.v UPSET_TOP_NETLIST=build/netlists/noc_top.v"
NETLISTS+=" XCHECK_NETLIST=build/netlists/noc_router.v"
netlist_checks() {
    chain_step upset_router make $NETLISTS upset-router
    chain_step upset_routes make $NETLISTS upset-routes
    chain_step upset_top make $NETLISTS upset-top
    chain_step xcheck make $NETLISTS xcheck
    chain_step survivor make $NETLISTS survivor
    chain_step survivor_bad make $NETLISTS survivor-bad
    chain_step owed_bound make owed-bound
    chain_step owed_bound_bad make owed-bound-bad
}
step_chain netlist_checks upset_router upset_routes upset_top xcheck survivor survivor_bad owed_bound owed_bound_bad

# The router from its netlist to GDS
step router_build make router-final

# The top's layout side by side with the router's sign-off run, which reads
# only the router's build (8 and 6 threads on 15 cores)
step_background top_build make top-backend
step_background router_signoff signoff run signoff/noc_router.toml -j 6
wait_steps

# The top's sign-off run, which reads the router's verdict, side by side with
# the router's own checks
step_background top_signoff signoff run signoff/noc_top.toml -j 8
step scan_router make scan-router
step gatesim_bist_router make gatesim-bist-router
step router_floorplan make router-floorplan-final
step router_opens_bad make router-opens-bad
wait_steps

# Hand-off views of both levels, with their manifest
step handoff make handoff RUN=${RUN:-signoff}

# Antenna ratios with each diode counted from the layer that joins it, on both
# final GDS files, side by side with the later steps (the script itself, since
# two makes never run at once)
step_background antenna_router python3 tests/antenna/strict.py --gds build/noc_router/final.gds \
    --top noc_router --out build/antenna/noc_router --threads 3
step_background antenna_top python3 tests/antenna/strict.py --gds build/noc_top/final.gds \
    --top noc_top --out build/antenna/noc_top --threads 3

# Flat timing and the whole-die clock tree
step flat_timing make flat-timing
step flat_clock make flat-clock

# Power grid of both levels
step grid_report make grid-report

# Scan chains and memory BIST on the top's final netlist
step scan_top make scan-top
step gatesim_bist_top make gatesim-bist-top

# Layout rules of our own
step top_tm2 make top-tm2-check
step top_floorplan make top-floorplan-final

# Bad inputs of the checks that need the final layouts
step flat_timing_bad make flat-timing-bad
step flat_clock_bad make flat-clock-bad
step grid_report_bad make grid-report-bad
step scan_bad make scan-bad
step gatesim_bad make gatesim-bad
step top_tm2_bad make top-tm2-check-bad
step top_floorplan_bad make top-floorplan-bad
step top_floorplan_final_bad make top-floorplan-final-bad
step antenna_bad make antenna-strict-bad

# Single upsets in the link error and heartbeat counters
step counter_upsets make counter-upsets
step counter_upsets_bad make counter-upsets-bad
