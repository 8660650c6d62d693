# Floorplan and scan targets of a placed noc_top database

set db_file $::env(FLOORPLAN_DB)
set settings_file $::env(FLOORPLAN_SETTINGS)
read_db $db_file
source $settings_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0

proc report {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# Outline
lassign $frozen_die frozen_width frozen_height
report die_square [expr {abs($die_width - $die_height) <= 3.78 && abs($die_width - $frozen_width) < 0.01 && abs($die_height - $frozen_height) < 0.01}] \
  [format "%.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

# Partitions
set routers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set routers [$inst getName] $inst }
}

# The east margin is what the frozen square die leaves beyond the west
# margin, two routers and the channel, and must hold the port buffers.
set router_width [microns [[[lindex [dict values $routers] 0] getMaster] getWidth]]
set east_margin [expr {$frozen_width - $west_margin - 2 * $router_width - 0.48 * round($channel_width / 0.48)}]
set west_x {}
set east_x {}
set south_y {}
set north_y {}
set misplaced {}
dict for {name place} $partitions {
  if {![dict exists $routers $name]} {
    lappend misplaced "$name missing"
    continue
  }
  set inst [dict get $routers $name]
  set box [$inst getBBox]
  set column [dict get $place column]
  set row [dict get $place row]
  set x_gap [expr {$column ? [microns [expr {[$die xMax] - [$box xMax]}]] : [microns [expr {[$box xMin] - [$die xMin]}]]}]
  set y_gap [expr {$row ? [microns [expr {[$die yMax] - [$box yMax]}]] : [microns [expr {[$box yMin] - [$die yMin]}]]}]
  set margin [expr {$column ? $east_margin : $west_margin}]
  if {abs($x_gap - $margin) > 2.0 || abs($y_gap - $port_margin) > 2.0} {
    lappend misplaced [format "%s %.2f um from its side edge and %.2f um from its end edge" $name $x_gap $y_gap]
  }
  if {[$inst getOrient] ne [dict get $place orient] || ![$inst isFixed]} {
    lappend misplaced "$name [$inst getOrient] and [$inst getPlacementStatus], listed [dict get $place orient]"
  }
  if {$column} { lappend east_x [$box xMin] } else { lappend west_x [$box xMax] }
  if {$row} { lappend north_y [$box yMin] } else { lappend south_y [$box yMax] }
}
report partitions [expr {[dict size $routers] == 4 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join $misplaced {, }] : [join [lmap name [dict keys $partitions] {
    format "%s %s" $name [[dict get $routers $name] getOrient]}] {, }]}]

# Margins
set west_gap [microns [expr {[tcl::mathfunc::min {*}[lmap inst [dict values $routers] {[$inst getBBox] xMin}]] - [$die xMin]}]]
set east_gap [microns [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap inst [dict values $routers] {[$inst getBBox] xMax}]]}]]
set south_gap [microns [expr {[tcl::mathfunc::min {*}[lmap inst [dict values $routers] {[$inst getBBox] yMin}]] - [$die yMin]}]]
set north_gap [microns [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap inst [dict values $routers] {[$inst getBBox] yMax}]]}]]
set margins_ok [expr {abs($west_gap - $west_margin) <= 2.0}]
if {abs($east_gap - $east_margin) > 2.0 || $east_gap < $edge_margin} { set margins_ok 0 }
foreach gap [list $south_gap $north_gap] {
  if {abs($gap - $port_margin) > 2.0} { set margins_ok 0 }
}
report margins $margins_ok [format "west %.2f, east %.2f, south %.2f, north %.2f um, set to %.0f, %.2f (at least %.0f) and %.0f um" \
  $west_gap $east_gap $south_gap $north_gap $west_margin $east_margin $edge_margin $port_margin]

# Channels
# A cell counts as in a channel where it overlaps the gap between the two
# partitions of a row, from their south to their north edges.
set channel_low [tcl::mathfunc::max {*}$west_x]
set channel_high [tcl::mathfunc::min {*}$east_x]
set channel [microns [expr {$channel_high - $channel_low}]]
set band_low [tcl::mathfunc::max {*}$south_y]
set band_high [tcl::mathfunc::min {*}$north_y]
set rows_low [tcl::mathfunc::min {*}[lmap inst [dict values $routers] {[$inst getBBox] yMin}]]
set rows_high [tcl::mathfunc::max {*}[lmap inst [dict values $routers] {[$inst getBBox] yMax}]]
set channel_cells 0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set south_row [expr {[$box yMax] > $rows_low && [$box yMin] < $band_low}]
  set north_row [expr {[$box yMax] > $band_high && [$box yMin] < $rows_high}]
  if {($south_row || $north_row) && [$box xMax] > $channel_low && [$box xMin] < $channel_high} { incr channel_cells }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
    set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
report channel [expr {$channel > 0 && $channel <= 40.0 && $channel_width <= 40.0 && $channel_cells == 0}] \
  [format "%.2f um wide (at most 40), %d cells in it" $channel $channel_cells]

# Band
# Placed, the band may hold its sizing figure plus 5 points (scan flops and
# port and repair buffers beyond the estimate). Routed, it may hold 6 points
# more: the top's clock tree, hold buffers and the repair after placement
# (the derivation is in the plan, section Floorplan, Die). FLOORPLAN_STAGE
# says which layout this is.
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
if {$stage ni {placed routed}} { error "FLOORPLAN_STAGE must be placed or routed, not $stage" }
set band_limit [expr {100.0 * $band_utilization + 5.0 + ($stage eq "routed" ? 6.0 : 0.0)}]
set band [microns [expr {$band_high - $band_low}]]
set band_utilization_pct [expr {100.0 * $band_area / ($die_width * $band)}]
report band [expr {$band_utilization_pct <= $band_limit && $band >= 200.0}] \
  [format "%.2f um high, %.1f%% of it in cells (sized for %.0f%%, %s window to %.0f%%)" $band $band_utilization_pct \
    [expr {100.0 * $band_utilization}] $stage $band_limit]

# Pin sides
set core_south_x [microns [$die xMax]]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $die_height - 1.0} {
    set side north
  } elseif {$y <= 1.0} {
    set side south
  } elseif {$x <= 1.0} {
    set side west
  } else {
    set side east
  }
  dict set sides [$bterm getName] [list $side $x $y]
}
proc listed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set link_west_y [microns [$die yMax]]
dict for {name place} $sides {
  lassign $place side x y
  if {$side eq "south" && [listed $name [dict get $pin_sides south]] && ![listed $name $corner_pins]} {
    set core_south_x [expr {min($core_south_x, $x)}]
  }
  if {$side eq "west" && [listed $name [dict get $pin_sides west]] && ![listed $name $corner_pins]} {
    set link_west_y [expr {min($link_west_y, $y)}]
  }
}
set wrong {}
set counts {north 0 south 0 west 0 east 0}
dict for {name place} $sides {
  lassign $place side x y
  dict incr counts $side
  if {[listed $name $corner_pins]} {
    set south_corner [expr {$side eq "south" && $x < $core_south_x}]
    set west_corner [expr {$side eq "west" && $y < $link_west_y}]
    if {!$south_corner && !$west_corner} { lappend wrong [format "%s on %s at %.0f %.0f um" $name $side $x $y] }
    continue
  }
  if {[listed $name $band_pins]} {
    set band_y [expr {$y >= [microns $band_low] && $y <= [microns $band_high]}]
    if {$side ne "west" || !$band_y} { lappend wrong [format "%s on %s at %.0f %.0f um" $name $side $x $y] }
    continue
  }
  set expected nowhere
  dict for {listed_side patterns} $pin_sides {
    if {[listed $name $patterns]} { set expected $listed_side }
  }
  if {$expected ne $side} { lappend wrong "$name on $side, listed $expected" }
}
report pin_sides [expr {![llength $wrong]}] \
  [format "north %d, south %d, west %d, east %d, corner pins west of %.0f um or below %.0f um%s" \
    [dict get $counts north] [dict get $counts south] [dict get $counts west] [dict get $counts east] \
    $core_south_x $link_west_y \
    [expr {[llength $wrong] ? "; [lindex $wrong 0] and [expr {[llength $wrong] - 1}] more" : ""}]]

# Heartbeat pins, each within reach of its port's group on the same edge
set far {}
set heartbeat_count 0
dict for {name place} $sides {
  if {![listed $name $heartbeat_pins]} continue
  incr heartbeat_count
  lassign $place side x y
  set group [string range $name 0 [string first _ $name]]
  set nearest {}
  dict for {other other_place} $sides {
    if {$other eq $name || [string first $group $other] != 0} continue
    lassign $other_place other_side other_x other_y
    if {$other_side ne $side} continue
    set gap [expr {$side in {west east} ? abs($other_y - $y) : abs($other_x - $x)}]
    set nearest [expr {$nearest eq {} ? $gap : min($nearest, $gap)}]
  }
  if {$nearest eq {} || $nearest > $heartbeat_reach} { lappend far [format "%s on %s at %.0f %.0f um" $name $side $x $y] }
}
report heartbeat_pins [expr {$heartbeat_count > 0 && ![llength $far]}] \
  [format "%d heartbeat pins, %d more than %.1f um from their port's pins%s" $heartbeat_count [llength $far] \
    $heartbeat_reach [expr {[llength $far] ? ", first [lindex $far 0]" : ""}]]

# Signal layers
lassign $signal_layers lowest highest
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set top_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}] }
  }
}
# Each point of a routed wire lies on the decoder's current layer.
set decoder [odb::dbWireDecoder]
set wire_points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $wire_points} { set top_level [expr {max($top_level, [[$decoder getLayer] getRoutingLevel])}] }
  }
}
report signal_layers [expr {$low_level >= $metal1 && $high_level <= $metal5 && $top_level <= $metal5}] \
  "signals on $lowest to $highest, highest signal pin or wire on routing level $top_level"

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr floating }
  }
}
set broken {}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [catch {check_power_grid -net $net}]} { lappend broken $net }
}
report supplies [expr {$floating == 0 && ![llength $broken]}] \
  "$floating supply pins unconnected, [expr {[llength $broken] ? "grid broken on [join $broken {, }]" : "VDD and VSS grids connected"}]"

# Scan flops
set plain {}
set scan 0
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan
    foreach pin {SCD SCE} { if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open } }
  } elseif {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr {$scan > 0 && ![llength $plain] && $open == 0}] \
  "$scan scan flops, [llength $plain] plain flops, $open scan pins open"

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
