# noc_top floorplan and grid settings

# Outline
# The top's cells grew by about 30% from the synthesized netlist to the placed
# one (scan flops, port and repair buffers), so the band is sized for that.
# The north and south margins hold the core ports' buffers. Each router
# brings its 188 core pins out within 180 um of its edge, and at 20 um their
# buffers spread sideways along the margin and global routing overflowed there
# by over 20,000 track units, so these margins are 40 um. The band at 50% of
# cells then came out 215 um high and overflowed by 498 units on Metal3 and
# Metal5 around the mesh stages, so it is sized for 45%. The square die that
# this gave at RTL freeze is frozen, and the east margin takes the width that
# the square leaves beyond the routers, the channel and the west margin.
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
  u_router_10 {column 1 row 0 orient MY}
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

# Legalization
# A buffer that repair puts on a long wire over a router has to leave the
# router, up to half its height away, which is beyond the default window.
set legal_reach {1000 800}
set legal_warning 50.0

# Paths out of the band
# Configuration and test nets run from the west-edge corner pins up
# the west margin to the band. Each gets a sg13g2_buf_4 repeater in the margin
# every repeater_pitch um and one at the band's edge, before any repair. At
# 450 um a segment loads its repeater with about 81 fF of wire (0.18 fF/um)
# plus one input, which a buf_4 drives in 0.27 ns with a 0.17 ns edge at the
# slow corner, so the 900 um run costs about 0.8 ns.
set repeater_cell sg13g2_buf_4
set repeater_pitch 450.0
set repeater_lane {6.0 54.0}
# The pitch leaves the hop between the pin buffer and the first repeater
# anywhere from 0.5 to 1.5 pitches long, while a buf_4 input (0.3146 um2 of
# gate) reaches the kit's antenna ratio of 200 with about 315 um of 0.2 um
# wire on one layer. In top-p12 one such hop (net11, cfg_addr[4], 363 um of
# Metal2) read 236.99, and the diodes that repair added after detailed
# routing, 11 to 22 um away in the block of repeaters at that station, did
# not join the Metal2 piece at the gate. A pin whose hop would be longer than
# antenna_hop (a ratio of 190 on one layer) gets one more repeater at
# antenna_station from its pin buffer (159). The pins lie at different
# heights, so those repeaters follow the pins up the margin instead of
# forming one more block, and the hop above them (50 to 425 um) meets a
# block whose other hops are 450 um, as before.
set antenna_hop 300.0
set antenna_station 250.0
# The hops between stations are 450 um and more (the band-edge repeater
# stands the partition halo above the band's edge), and the diodes that
# repair adds in the blocks of repeaters at a station may join the wire
# above the gate's layer: in top-p14's first build the hop from the band's
# edge down to the 994 um station of cfg_irq[2], an output, read 254.92 at
# the lower repeater's input. A repeater at the end of a hop longer than
# antenna_hop is this cell, whose input (0.7254 um2 of gate) takes a ratio
# of 200 at about 725 um of 0.2 um wire.
set long_hop_cell sg13g2_buf_8

# Clock tree
# The H to the router pins has a buffer every trunk step along the band. The
# top's own registers hang on a tree of their own from the H's centre, built
# to the kit's fanout limit of 8, and delay cells ahead of whichever branch
# arrives early balance them to the routers' sinks.
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8
set tree_cluster_diameter 60
set tree_buffer_distance 100
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set insertion_limit 5.1
set skew_limit 0.8

# Timing repair after the tree and after global routing
set hold_margin 0.03

# Hold at the routers' inputs
# Flat timing of top-p8 (both levels' netlists and parasitics) read hold on
# the core and link inputs into the routers 41 ps worse than the top did
# through the router's timing view (-0.015 ns against +0.026 ns on
# link1_rx_flit[6]). The flow's repair therefore times the routers' captures
# with a hold uncertainty of the constraints' 0.05 ns plus 0.05 ns, set on the
# routers' clock pins; sign-off reads the constraints alone. A margin of
# 0.08 ns on every endpoint (top-p9's first try) put hold buffers for the
# configuration inputs into the west margin, whose vertical tracks the
# corner pins' nets already fill, and global routing then took clk_cfg round
# by the south edge and the channel (3 mm for 1 mm) and overflowed.
set router_hold_uncertainty 0.10

# Antennas
# A net into or out of a router that spans more than this (half perimeter,
# um) gets a diode at each router gate end.
set diode_span 50.0
