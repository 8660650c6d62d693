# Layout picture of a database: cells and macros, without the supply grid and fill

if {[info exists ::env(PICTURE_DB)]} {
  read_db $::env(PICTURE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area
# The gui draws only what its window shows unless it is given an area.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}

# The band is the strip between the two rows of hardened blocks.
if {$area eq "band"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south [$die yMin]
  set north [$die yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} { set south [expr {max($south, [$box yMax])}] }
    if {[$box yMin] >= $middle} { set north [expr {min($north, [$box yMin])}] }
  }
  set area [lmap value [list [$die xMin] $south [$die xMax] $north] {expr {$value / double($dbu)}}]
  puts [format "band from %.2f to %.2f um" [lindex $area 1] [lindex $area 3]]
}

# Display
# Supply nets and fill would cover every cell, and signal wires most of them.
# The two top metals carry only supply, which in a block's abstract are pins
# and not nets, so they are hidden as layers.
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
  {Instances/Physical/Fill cell} Layers/TopVia1 Layers/TopMetal1 Layers/TopVia2 Layers/TopMetal2}
set arguments [list -resolution $::env(PICTURE_RESOLUTION) -area $area]
foreach control $hidden {
  lappend arguments -display_option [list $control false]
}
save_image {*}$arguments $::env(PICTURE_PNG)
