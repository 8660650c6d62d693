# noc_top floorplan from the synthesized netlist

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl

read_verilog $build/synth.v
link_design noc_top
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
read_sdc flow/noc_top/func.sdc

# Synthesis buffers
remove_buffers

# Outline
# Router corners sit on the site and row grid, so that mirrored copies keep
# their pins on the top's tracks and the rows around them stay whole. The
# band was sized at RTL freeze for the top's cells at the band utilization,
# and the square die that followed is frozen: the band height and the die
# width are fixed, and the east margin takes what the square die leaves. The
# band the logic would need now is printed against the frozen one.
set block [ord::get_db_block]
set router [[ord::get_db] findMaster noc_router]
set dbu [$block getDbUnitsPerMicron]
set router_width [expr {[$router getWidth] / double($dbu)}]
set router_height [expr {[$router getHeight] / double($dbu)}]
proc snap {value step} { expr {$step * round($value / $step)} }
set west_x [snap $west_margin 0.48]
set east_x [expr {$west_x + $router_width + [snap $channel_width 0.48]}]
set south_y [snap $port_margin 3.78]
lassign $frozen_die die_width die_height
set band_height [expr {$die_height - 2 * ($south_y + $router_height)}]
set north_y [expr {$south_y + $router_height + $band_height}]

set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set logic_band [expr {$own_area * $cell_growth / $band_utilization / $die_width}]
if {$logic_band > $band_height} {
  puts [format "WARNING: the top's cells need a band of %.2f um at %.0f%%, more than the frozen %.2f um" \
    $logic_band [expr {100 * $band_utilization}] $band_height]
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
puts [format "router %.2f x %.2f um from its abstract" $router_width $router_height]
puts [format "own cells %.0f um2, band needed %.2f um at %.0f%%, frozen band %.2f um" \
  $own_area $logic_band [expr {100 * $band_utilization}] $band_height]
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
