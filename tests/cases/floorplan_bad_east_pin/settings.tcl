# noc_router floorplan settings with the meshx port moved to the east edge, which the floorplan check must refuse

# Outline
set core_utilization 46
set core_aspect [expr {1100.0 / 1170.0}]
set core_space {3.78 4.80}
set utilization_window {44.0 56.0}
set routed_utilization_window {44.0 61.0}

# Route tables
set sram_halo 40.0
set east_table_gap 160.0
set table_places {
  core0 {corner south-west MX}
  core1 {corner south-east MX}
  link  {corner north-west R0}
  meshy {east 1 MX}
  meshx {east 2 MX}
}

# Pins by edge, listed west to east and south to north
set pin_sides {
  south {core0_* core1_*}
  west  {link_*}
  north {clk_noc rst_n pos_* mnt_* bist_* fault_* event_* scan_* test_mode meshy_*}
  east  {meshx_*}
}

# Signal layers
set signal_layers {Metal2 Metal5}

# Flops allowed to stay off the scan chains
set plain_flops {}
