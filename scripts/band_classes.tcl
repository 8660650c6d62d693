# Cell area of the top's band by class, against the band's area (as the top's
# floorplan check counts it: cells wholly inside the band, fill and diodes out)
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set south_y {}
set north_y {}
set routers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr routers
  set box [$inst getBBox]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  if {[$box yMax] < $middle} { lappend south_y [$box yMax] } else { lappend north_y [$box yMin] }
}
if {$routers != 4 || [llength $south_y] != 2} { error "band_classes: [llength $south_y] routers below the middle of $routers, 2 of 4 expected" }
set band_low [tcl::mathfunc::max {*}$south_y]
set band_high [tcl::mathfunc::min {*}$north_y]
set band_area [expr {[$die dx] * ($band_high - $band_low) / $dbu / $dbu}]
set classes {}
proc add {class area} {
  global classes
  if {![dict exists $classes $class]} { dict set classes $class {0 0.0} }
  lassign [dict get $classes $class] count total
  dict set classes $class [list [expr {$count + 1}] [expr {$total + $area}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set box [$inst getBBox]
  if {[$box yMin] < $band_low || [$box yMax] > $band_high} continue
  set cell [$master getName]
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_decap* $cell]} {
    continue
  } elseif {[string match sg13g2_tie* $cell]} {
    add tie_cells $area
  } elseif {[string match clk* $name] || [string match *clk_* $name] && [string match sg13g2_buf* $cell] || [string match delaybuf* $name] || [string match clkload* $name] || [string match *_gate_delay* $name]} {
    add clock_tree $area
  } elseif {[string match hold* $name]} {
    add hold_buffers $area
  } elseif {[string match corner_repeater* $name]} {
    add corner_repeaters $area
  } elseif {[string match input* $name] || [string match output* $name]} {
    add port_buffers $area
  } elseif {[string match sg13g2_sdf* $cell]} {
    add scan_flops $area
  } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
    add repair_buffers $area
  } else {
    add logic $area
  }
}
puts [format "band %.2f um high, %.0f um2" [expr {($band_high - $band_low) / $dbu}] $band_area]
puts [format "%-16s %8s %12s %8s" class cells um2 "% band"]
set sum 0.0
dict for {class figures} $classes {
  lassign $figures count total
  set sum [expr {$sum + $total}]
  puts [format "%-16s %8d %12.0f %8.2f" $class $count $total [expr {100.0 * $total / $band_area}]]
}
puts [format "%-16s %8s %12.0f %8.2f" total "" $sum [expr {100.0 * $sum / $band_area}]]
