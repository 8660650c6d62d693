include = "signoff/noc_top.limits.toml"
design = "designs/noc_top.json"

[files]
synth = "build/noc_top/synth.v"
odb = "build/noc_top/final.odb"
gds = "build/noc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
