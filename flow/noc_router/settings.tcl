# noc_router floorplan settings, in the router's own frame (R0)

# Outline
# Fixed at RTL freeze from the synthesized cells and SRAMs at 46% of the core
set die_size {1480.32 1391.04}
set core_utilization 46
set core_aspect [expr {1100.0 / 1170.0}]
set core_space {3.78 4.80}
# The windows follow the growth from the 46% of RTL freeze that the
# specification derives (floorplan section): scan flops, port and repair
# buffers and tie cells up to placement, and the clock tree, later repair,
# hold buffers and antenna diodes after it.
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
  north {clk_noc rst_n pos_* mnt_* bist_* fault_* event_* scan_* test_mode meshy_* meshx_*}
  east  {}
}

# Signal layers
# Clock nets keep to the two thick layers, whose resistance is a quarter of
# the lower layers', to hold the tree's insertion delay within 2 ns.
set signal_layers {Metal2 Metal5}
set clock_layers {Metal4 Metal5}

# Flops allowed to stay off the scan chains
set plain_flops {}

# Global routing capacity
# Metal2 carries the pin access, so it is held back the most to keep detailed
# routing short.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
