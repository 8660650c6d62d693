# Steps of make signoff, sourced by scripts/ci.sh

# Both levels from a clean checkout to GDS and hand-off views
step router_build make router-final
step top_build make top-backend

# The sign-off command on both levels
step router_signoff signoff run signoff/noc_router.toml -j 8
step top_signoff signoff run signoff/noc_top.toml -j 8

# Hand-off views of both levels, with their manifest
step handoff make handoff RUN=${RUN:-signoff}

# Flat timing and the whole-die clock tree
step flat_timing make flat-timing
step flat_clock make flat-clock

# Power grid of both levels
step grid_report make grid-report

# Scan chains and memory BIST on the final netlists
step scan_router make scan-router
step scan_top make scan-top
step gatesim_bist_router make gatesim-bist-router
step gatesim_bist_top make gatesim-bist-top

# Layout rules of our own
step top_tm2 make top-tm2-check
step router_floorplan make router-floorplan-final
step top_floorplan make top-floorplan-final

# Upsets and four-state reset
step upset_router make upset-router
step upset_top make upset-top
step upset_routes make upset-routes
step xcheck make xcheck

# Bad inputs of the checks that need the final layouts
step flat_timing_bad make flat-timing-bad
step flat_clock_bad make flat-clock-bad
step grid_report_bad make grid-report-bad
step scan_bad make scan-bad
step gatesim_bad make gatesim-bad
step top_tm2_bad make top-tm2-check-bad
