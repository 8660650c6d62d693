# noc_top power grid

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/5_scan.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Trunk places
# A lane of the partition pattern is mirrored onto itself, so the lanes of
# each router column are the same in every orientation. Each lane, channel and
# side margin gets one VDD and one VSS trunk.
set trunks {}
set columns {}
set routers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend routers [$inst getName]
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
}
set column_edges {}
dict for {x0 x1} $columns {
  set x0 [expr {$x0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  lappend column_edges $x0 $x1
  foreach lane [partition_tm1_lanes [expr {$x1 - $x0}]] {
    lassign $lane low high
    lappend trunks [list [expr {$x0 + ($low + $high) / 2.0}] $trunk_width $trunk_gap]
  }
}
set column_edges [lsort -real $column_edges]
lassign $column_edges west_edge channel_west channel_east east_edge
lappend trunks [list [expr {$west_edge / 2.0}] $margin_trunk_width $margin_trunk_gap]
lappend trunks [list [expr {($channel_west + $channel_east) / 2.0}] $trunk_width $trunk_gap]
lappend trunks [list [expr {($east_edge + $die_width) / 2.0}] $margin_trunk_width $margin_trunk_gap]

# Edge bus places
# Each edge has a VSS bus outside and a VDD bus inside. Both are wider than
# 5 um and run the whole die, so they keep 5 um from each other and from the
# nearest strap.
# pdngen checks a strap's offset plus its width against the die, although it
# draws the strap centred on the offset, so the outer buses keep a bus width
# from the edge.
set outer_bus [expr {1.0 + $edge_bus_width}]
set inner_bus [expr {$outer_bus + $edge_bus_width + $edge_bus_gap}]
set strap_start [expr {$inner_bus + $edge_bus_width / 2.0 + $tm2_wide_spacing + $tm2_strap_width / 2.0}]

# Core grid
# A strap's offset places its centre line. The rails of the band, margins and channels reach the TopMetal1 trunks by
# via stacks wherever they cross. Metal5 is left out of the top's rows: it runs
# east to west like the rails, so its straps join no rail, and pdngen then
# takes every short row strip beside a router for a channel that it cannot
# repair (PDN-0178, then PDN-0179). Trunks and TopMetal2 straps run over the
# routers too, and the buses and trunks carry the taps' current to every strap.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
foreach trunk $trunks {
  lassign $trunk x width gap
  set offset [expr {$x - $gap / 2.0 - $width / 2.0}]
  add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD VSS} -width $width -spacing $gap \
    -offset $offset -pitch [expr {2 * ($width + $gap)}] -number_of_straps 1 -extend_to_boundary
}
foreach {net y} [list VSS $outer_bus VDD $inner_bus VSS [expr {$die_height - $outer_bus}] VDD [expr {$die_height - $inner_bus}]] {
  add_pdn_stripe -grid top -layer TopMetal2 -nets $net -width $edge_bus_width \
    -offset $y -pitch $die_height -number_of_straps 1 -extend_to_boundary
}
set strap_count [expr {int(($die_height - 2 * $strap_start) / $tm2_pair_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_gap \
  -offset $strap_start -pitch $tm2_pair_pitch \
  -number_of_straps $strap_count -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps
# cross, so vias are all that the partitions' grid needs.
define_pdn_grid -name partitions -macro -instances $routers -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Taps
# Three taps per rail on each of the north and south buses, at a sixth, a half
# and five sixths of the width.
set taps [open $build/taps.txt w]
foreach {net y} [list VSS $outer_bus VDD $inner_bus VSS [expr {$die_height - $outer_bus}] VDD [expr {$die_height - $inner_bus}]] {
  for {set k 0} {$k < $taps_per_edge} {incr k} {
    set x [expr {$die_width * (2 * $k + 1) / (2.0 * $taps_per_edge)}]
    puts $taps [format "%s TopMetal2 %.2f %.2f" $net $x $y]
  }
}
close $taps

# Rail stacks
# No layer but Metal1 runs along the rows, so every rail segment of the top's
# rows must reach a trunk on stacks of its own.
set rails {}
set bottoms {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          lappend bottoms [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set counts {}
foreach bottom $bottoms {
  lassign $bottom x y
  if {![dict exists $rails $y]} continue
  foreach segment [dict get $rails $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x <= $x1} { dict incr counts "$y $x0" }
  }
}
set segments 0
set fewest {}
dict for {y list} $rails {
  foreach segment $list {
    incr segments
    set count [expr {[dict exists $counts "$y [lindex $segment 0]"] ? [dict get $counts "$y [lindex $segment 0]"] : 0}]
    lappend fewest [list $count [expr {[lindex $segment 0] / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set fewest [lsort -integer -index 0 $fewest]
puts [format "rail segments: %d, stacks from Metal1: %d, fewest on one segment: %d (at %.2f %.2f um)" \
  $segments [llength $bottoms] {*}[lindex $fewest 0]]
if {[lindex $fewest 0 0] == 0} { error "a rail segment reaches no trunk" }

# Check
foreach net {VDD VSS} { check_power_grid -net $net }

finish_stage 6_pdn
