# Steps of the landing checks, sourced by scripts/ci.sh

# function and lock
step router_function signoff run signoff/noc_router.toml --only lock,design,bench -j 12 --out build/ci/router_function
step top_function signoff run signoff/noc_top.toml --only lock,design,bench -j 12 --out build/ci/top_function
