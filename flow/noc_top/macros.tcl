# noc_top router placement and keep-outs

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/2_floorplan.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router [[ord::get_db] findMaster noc_router]
set router_width [expr {[$router getWidth] / double($dbu)}]
set router_height [expr {[$router getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Routers in the corners
# Each is mirrored so that its north edge (own frame), with the mesh and
# service pins, faces the band.
set west_x [expr {0.48 * round($west_margin / 0.48)}]
set east_x [expr {$west_x + $router_width + 0.48 * round($channel_width / 0.48)}]
set south_y [expr {3.78 * round($port_margin / 3.78)}]
set north_y [expr {$die_height - $south_y - $router_height}]
dict for {name place} $partitions {
  set x [expr {[dict get $place column] ? $east_x : $west_x}]
  set y [expr {[dict get $place row] ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $place orient]
}

# Rows off the partitions
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Channels
# The channel between the two routers of a row carries only supply trunks.
foreach y [list $south_y $north_y] {
  set x0 [expr {int(($west_x + $router_width) * $dbu)}]
  set x1 [expr {int($east_x * $dbu)}]
  odb::dbBlockage_create $block $x0 [expr {int($y * $dbu)}] $x1 [expr {int(($y + $router_height) * $dbu)}]
}

# Check
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "rows: [llength [$block getRows]]"

finish_stage 3_macros
