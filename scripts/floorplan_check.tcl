# Floorplan and scan targets of a placed noc_router database

set db_file $::env(FLOORPLAN_DB)
set settings_file $::env(FLOORPLAN_SETTINGS)
read_db $db_file
source $settings_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Outline
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_height / $die_width}]
set left [expr {([$core xMin] - [$die xMin]) / $dbu}]
set right [expr {([$die xMax] - [$core xMax]) / $dbu}]
set bottom [expr {([$core yMin] - [$die yMin]) / $dbu}]
set top [expr {([$die yMax] - [$core yMax]) / $dbu}]
report outline [expr {abs($aspect - $core_aspect) < 0.02 && abs($left - $right) < 0.01 && abs($bottom - $top) < 0.01}] \
  [format "%.2f x %.2f um, aspect %.3f against %.3f, core margins %.2f %.2f %.2f %.2f" \
    $die_width $die_height $aspect $core_aspect $left $right $bottom $top]

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# A routed database also holds the clock tree, hold buffers and antenna
# diodes, so it is held to the routed window.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : "placed"}]
lassign [expr {$routed ? $routed_utilization_window : $utilization_window}] low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, %s window %.0f%% to %.0f%%" $utilization $stage $low $high]

# Route tables
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tables $inst }
}
report table_count [expr {[llength $tables] == 5}] "[llength $tables] tables"
set port_order {core0 core1 link meshx meshy}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set east_rows {}
foreach {port place} $table_places {
  lassign $place kind where orient
  set index [lsearch $port_order $port]
  set inst {}
  foreach table $tables {
    set name [string map {\\ {}} [$table getName]]
    if {[string match "*${port}*" $name] || [string match "*\\\[$index\\\]*" $name]} { set inst $table }
  }
  if {$inst eq ""} { report table_$port 0 "no table found"; continue }
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $core_x0 < 0.5 * $dbu}]
  set east [expr {$core_x1 - [$box xMax] < 0.5 * $dbu}]
  set south [expr {[$box yMin] - $core_y0 < 0.5 * $dbu}]
  set north [expr {$core_y1 - [$box yMax] < 4.0 * $dbu}]
  switch -- $kind/$where {
    corner/south-west { set placed [expr {$south && $west}] }
    corner/south-east { set placed [expr {$south && $east}] }
    corner/north-west { set placed [expr {$north && $west}] }
    corner/north-east { set placed [expr {$north && $east}] }
    default { set placed $east; lappend east_rows [list $where [$box yMin] $port] }
  }
  set inside [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set ok [expr {$placed && $inside && $on_grid && [$inst getOrient] eq $orient && [$inst isFixed]}]
  report table_$port $ok [format "%s %s at (%.2f, %.2f), %s %s, %s" [$inst getName] [$inst getOrient] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $kind $where [expr {$inside && $on_grid ? "inside the core, on grid" : "off the core or the grid"}]]
}
set east_rows [lsort -integer -index 0 $east_rows]
set order_ok 1
for {set i 1} {$i < [llength $east_rows]} {incr i} {
  if {[lindex $east_rows $i 1] <= [lindex $east_rows [expr {$i - 1}] 1]} { set order_ok 0 }
}
report east_stack $order_ok "south to north: [join [lmap row $east_rows {lindex $row 2}] {, }]"

# Halos and overlaps
set intruders 0
set overlaps 0
set halo [expr {round($sram_halo * $dbu)}]
foreach table $tables {
  set box [$table getBBox]
  foreach inst [$block getInsts] {
    if {$inst eq $table || ![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other xMax] <= [$box xMin] - $halo || [$other xMin] >= [$box xMax] + $halo} continue
    if {[$other yMax] <= [$box yMin] - $halo || [$other yMin] >= [$box yMax] + $halo} continue
    if {[[$inst getMaster] isBlock]} { incr overlaps } else { incr intruders }
  }
}
report halos [expr {$intruders == 0 && $overlaps == 0}] \
  "$intruders cells inside a ${sram_halo} um halo, $overlaps table pairs too close"

# Pin sides
set east_listed [llength [dict get $pin_sides east]]
set wrong {}
set counts {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$dbu * 1.0}]
  if {$cy >= [$die yMax] - $edge} { set side north } elseif {$cy <= [$die yMin] + $edge} { set side south } \
    elseif {$cx <= [$die xMin] + $edge} { set side west } else { set side east }
  dict incr counts $side
  set expected ""
  dict for {listed patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name {}]]} { set expected $listed }
    }
  }
  if {$expected ne $side} { lappend wrong "$name on $side, listed [expr {$expected eq {} ? {nowhere} : $expected}]" }
}
report pin_sides [expr {![llength $wrong]}] \
  "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east [dict get $counts east][expr {[llength $wrong] ? "; [lindex $wrong 0] and [expr {[llength $wrong] - 1}] more" : ""}]"
report east_edge [expr {[dict get $counts east] == 0 && $east_listed == 0}] \
  "[dict get $counts east] pins placed and $east_listed groups listed on the east edge"

# Scan flops
set plain {}
set scan 0
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set cell [$master getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan
    foreach pin {SCD SCE} { if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open } }
  } elseif {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL" && $cell ni $plain_flops} {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr {$scan > 0 && ![llength $plain] && $open == 0}] \
  "$scan scan flops, [llength $plain] plain flops not listed, $open scan pins open"

# Signal layers
set tech [ord::get_db_tech]
lassign $signal_layers lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set pin_levels {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend pin_levels [[$box getTechLayer] getRoutingLevel] }
  }
}
set top_pin [tcl::mathfunc::max {*}$pin_levels]
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
report signal_layers [expr {$low_level >= $metal1 && $high_level == $metal5 && $top_pin <= $metal5}] \
  "signals on $lowest to $highest, highest signal pin on level $top_pin"

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr floating }
  }
}
set grid_ok 1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { set grid_ok 0 }
}
report supplies [expr {$floating == 0 && $grid_ok}] "$floating supply pins unconnected, grid [expr {$grid_ok ? "connected" : "broken"}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
