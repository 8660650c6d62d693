# noc_top floorplan from the synthesized netlist

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl

read_verilog $build/synth.v
link_design noc_top
source flow/common/kit.tcl
read_sdc flow/noc_top/func.sdc

# Synthesis buffers
remove_buffers

# Outline
# Router corners sit on the site and row grid, so that mirrored copies keep
# their pins on the top's tracks and the rows around them stay whole.
set router [[ord::get_db] findMaster noc_router]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set router_width [expr {[$router getWidth] / double($dbu)}]
set router_height [expr {[$router getHeight] / double($dbu)}]
proc snap {value step} { expr {$step * round($value / $step)} }
set west_x [snap $west_margin 0.48]
set east_x [expr {$west_x + $router_width + [snap $channel_width 0.48]}]
set die_width [expr {$east_x + $router_width + [snap $edge_margin 0.48]}]
set south_y [snap $edge_margin 3.78]
set band_height [snap [expr {$die_width - 2 * $router_height - 2 * $south_y}] 3.78]
set north_y [expr {$south_y + $router_height + $band_height}]
set die_height [expr {$north_y + $router_height + $south_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
puts [format "die %.2f x %.2f um, band %.2f um, channel %.2f um" \
  $die_width $die_height $band_height [expr {$east_x - $west_x - $router_width}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

report_design_area
finish_stage 2_floorplan
