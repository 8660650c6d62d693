# noc_router pins by edge

set build $::env(BUILD)
read_db $build/3_macros.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Free span of each edge
# Pins keep 5 um clear of a table that touches their edge, so that every pin
# has a straight way into the core.
proc free_span {side} {
  global block dbu die_width die_height
  if {$side in {north south}} { set span [list 0.0 $die_width] } else { set span [list 0.0 $die_height] }
  lassign $span low high
  set runs [list $span]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 5.0}]
    set x1 [expr {[$box xMax] / double($dbu) + 5.0}]
    set y0 [expr {[$box yMin] / double($dbu) - 5.0}]
    set y1 [expr {[$box yMax] / double($dbu) + 5.0}]
    switch $side {
      north { set touches [expr {$y1 > $die_height - 10.0}]; set cut [list $x0 $x1] }
      south { set touches [expr {$y0 < 10.0}]; set cut [list $x0 $x1] }
      west  { set touches [expr {$x0 < 10.0}]; set cut [list $y0 $y1] }
      east  { set touches [expr {$x1 > $die_width - 10.0}]; set cut [list $y0 $y1] }
    }
    if {!$touches} continue
    set kept {}
    foreach run $runs {
      lassign $run a b
      lassign $cut c d
      if {$d <= $a || $c >= $b} { lappend kept $run; continue }
      if {$c > $a} { lappend kept [list $a $c] }
      if {$d < $b} { lappend kept [list $d $b] }
    }
    set runs $kept
  }
  set best {0 0}
  foreach run $runs {
    if {[lindex $run 1] - [lindex $run 0] > [lindex $best 1] - [lindex $best 0]} { set best $run }
  }
  return $best
}

# Pin regions
# Each edge's free span is shared out in the listed order, in proportion to
# the number of pins of each group.
set edge_names {north top south bottom west left east right}
foreach {side patterns} $pin_sides {
  if {![llength $patterns]} continue
  lassign [free_span $side] low high
  set total 0
  foreach pattern $patterns { incr total [llength [get_ports $pattern]] }
  set start $low
  foreach pattern $patterns {
    set pins [get_ports $pattern]
    set end [expr {$start + ($high - $low) * [llength $pins] / double($total)}]
    set_io_pin_constraint -pin_names $pins -region [dict get $edge_names $side]:[format %.2f $start]-[format %.2f $end]
    set start $end
  }
}

# Placement
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 0.96

write_db $build/4_pins.odb
