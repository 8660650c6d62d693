# Cell area of a placed or routed level by class. AREA_REGION core (the
# default) counts every cell against the core, as the router's floorplan check
# does; band counts the cells wholly inside the top's band against the band,
# as the top's floorplan check does (fill and diodes out).
read_db $::env(AREA_DB)
set region [expr {[info exists ::env(AREA_REGION)] ? $::env(AREA_REGION) : "core"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {$region eq "core"} {
  set core [$block getCoreArea]
  set region_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
} elseif {$region eq "band"} {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set south_y {}
  set north_y {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} { lappend south_y [$box yMax] } else { lappend north_y [$box yMin] }
  }
  if {[llength $south_y] != 2 || [llength $north_y] != 2} {
    error "area_classes: [llength $south_y] partitions below the die's middle and [llength $north_y] above, 2 and 2 expected"
  }
  set band_low [tcl::mathfunc::max {*}$south_y]
  set band_high [tcl::mathfunc::min {*}$north_y]
  set region_area [expr {[$die dx] * ($band_high - $band_low) / $dbu / $dbu}]
  puts [format "band %.2f um high" [expr {($band_high - $band_low) / $dbu}]]
} else {
  error "AREA_REGION must be core or band, not $region"
}
set classes {}
proc add {class area} {
  global classes
  if {![dict exists $classes $class]} { dict set classes $class {0 0.0} }
  lassign [dict get $classes $class] count total
  dict set classes $class [list [expr {$count + 1}] [expr {$total + $area}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {$region eq "band"} {
    set box [$inst getBBox]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} continue
  }
  if {[$master isBlock]} {
    add tables $area
  } elseif {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
    continue
  } elseif {[string match sg13g2_antennanp $cell] || [string match ANTENNA* $name]} {
    add antenna_diodes $area
  } elseif {[string match sg13g2_tie* $cell]} {
    add tie_cells $area
  } elseif {[string match clk* $name] || [string match clkload* $name] || [string match delaybuf* $name]
            || [string match *_gate_delay* $name] || [string match *clk* $name] && [string match sg13g2_buf* $cell]} {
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
puts [format "%-16s %8s %12s %8s" class cells um2 "% $region"]
set sum 0.0
dict for {class figures} $classes {
  lassign $figures count total
  set sum [expr {$sum + $total}]
  puts [format "%-16s %8d %12.0f %8.2f" $class $count $total [expr {100.0 * $total / $region_area}]]
}
puts [format "%-16s %8s %12.0f %8.2f" total "" $sum [expr {100.0 * $sum / $region_area}]]
