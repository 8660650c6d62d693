# Steps of the landing checks, sourced by scripts/ci.sh

# The frozen RTL and benches with the patches in eco/
step src make src

# Lock, design, testbenches and coverage of both levels, side by side with
# their mutant checks
# The mutant checks run under the names noc_router-landing and noc_top-landing.
# Pending rows cover their "all" draws, because the proof of a survivor masked
# behind a vote does not always end inside the check's CPU-time limit
# (signoff/pending). make survivor stands in for those survivors.
FUNCTION_CHECKS=lock,design,bench,coverage
step_background router_function signoff run signoff/noc_router.toml --only $FUNCTION_CHECKS \
    -j "${ROUTER_FUNCTION_JOBS:-6}" --out build/ci/router_function
step_background router_mutants signoff run signoff/noc_router.toml -D run=-landing --only mutants \
    -j "${ROUTER_MUTANT_JOBS:-4}" --out build/ci/router_mutants
step_background top_function signoff run signoff/noc_top.toml --only $FUNCTION_CHECKS \
    -j "${TOP_FUNCTION_JOBS:-2}" --out build/ci/top_function
step_background top_mutants signoff run signoff/noc_top.toml -D run=-landing --only mutants \
    -j "${TOP_MUTANT_JOBS:-3}" --out build/ci/top_mutants
wait_steps

# Counter upset runs and the masked survivors beside the router's placement
step_background counter_upsets make counter-upsets counter-upsets-bad
step_background survivor make survivor

# Router through global placement, with its floorplan check
step router_place make router-gpl
wait_steps
step router_floorplan make router-floorplan-check
step router_floorplan_bad make router-floorplan-bad
step router_opens_bad make router-opens-bad
step top_tm2_bad make top-tm2-check-bad
step antenna_bad make antenna-strict-bad
step compare_release_bad make compare-release-bad

# Four-state reset check of both levels and of the router's netlist, and its bad input
step xcheck make xcheck
step xcheck_bad make xcheck-bad

# The owed-discard count at its bound, and its bad input
step owed_bound make owed-bound
step owed_bound_bad make owed-bound-bad

# Constraints of both levels
step router_early signoff run signoff/noc_router.toml --early build/noc_router/7_gpl.odb -j 12 --out build/ci/router_early
step top_synth make top-synth
step top_early signoff run signoff/noc_top.toml --early build/noc_top/synth.v -j 12 --out build/ci/top_early
