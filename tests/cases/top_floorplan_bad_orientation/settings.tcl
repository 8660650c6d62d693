# noc_top settings with u_router_10 listed unmirrored, which the floorplan check must refuse

# Outline
# The top's cells grew by about 30% from the synthesized netlist to the placed
# one (scan flops, port and repair buffers), so the band is sized for that.
set frozen_die {3103.20 3103.38}
set west_margin 60.0
set edge_margin 20.0
set port_margin 40.0
set channel_width 40.0
set partition_halo 4.0
set band_utilization 0.45
set cell_growth 1.3

# Partitions by position, each with its router pins' edge toward the band
set partitions {
  u_router_00 {column 0 row 0 orient R0}
  u_router_10 {column 1 row 0 orient R0}
  u_router_01 {column 0 row 1 orient MX}
  u_router_11 {column 1 row 1 orient R180}
}

# Pins
# Core and link pins take the die edge that their router pin faces, and each
# heartbeat sits at the end of its port's group. The rest gather at the
# south-west corner, but for the clock and reset of the band.
set pin_sides {
  south {core0_* core1_* core2_* core3_*}
  north {core4_* core5_* core6_* core7_*}
  west {link0_* link1_*}
  east {link2_* link3_*}
}
set corner_pins {cfg_* clk_cfg rst_cfg_n scan_en test_mode scan_in* scan_out*}
set heartbeat_pins {*_heartbeat}
set heartbeat_reach 12.0
set band_pins {clk_noc rst_noc_n}

# Mesh stages
# The flops of each stage are packed at this density in front of the router
# pins of its link, before global placement.
set stage_density 0.6

# Signal layers
set signal_layers {Metal2 Metal5}

# Power grid
# Trunks are pairs on TopMetal1, in every lane of the partitions, in the
# channels and in the side margins. TopMetal2 straps stay at 5 um wide or less,
# so that the kit's wide-metal spacing rule (TM2.bR) only concerns the edge
# buses.
set trunk_width 10.0
set trunk_gap 6.0
set margin_trunk_width 5.0
set margin_trunk_gap 3.0
set tm2_strap_width 4.0
set tm2_strap_gap 4.0
set tm2_pair_pitch 60.0
set edge_bus_width 8.0
set edge_bus_gap 5.0
set tm2_wide_spacing 5.0
set taps_per_edge 3
