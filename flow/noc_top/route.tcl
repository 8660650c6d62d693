# noc_top filler cells and detailed routing

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/10_grt.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Filler
# Decap cells break Metal1 spacing on this kit, so the rows get plain fill.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed routing
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/11_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left by the router
# Each round takes the fill out, adds diodes and routes again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_placement -max_displacement $legal_reach
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/11_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/11_antennas.rpt

write_db $build/11_route.odb
