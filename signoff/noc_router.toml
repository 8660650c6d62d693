include = "signoff/noc_router.limits.toml"
design = "designs/noc_router.json"

[files]
synth = "build/noc_router/synth.v"
odb = "build/noc_router/final.odb"
gds = "build/noc_router/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
