# Cell area of a placed or routed router by class, against its core
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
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
  if {[$master isBlock]} {
    add tables $area
  } elseif {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
    continue
  } elseif {[string match sg13g2_antennanp $cell] || [string match ANTENNA* $name]} {
    add antenna_diodes $area
  } elseif {[string match sg13g2_tie* $cell]} {
    add tie_cells $area
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name] || [string match *clk* $name] && [string match sg13g2_buf* $cell]} {
    add clock_tree $area
  } elseif {[string match hold* $name]} {
    add hold_buffers $area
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
puts [format "%-16s %8s %12s %8s" class cells um2 "% core"]
set sum 0.0
dict for {class figures} $classes {
  lassign $figures count total
  set sum [expr {$sum + $total}]
  puts [format "%-16s %8d %12.0f %8.2f" $class $count $total [expr {100.0 * $total / $core_area}]]
}
puts [format "%-16s %8s %12.0f %8.2f" total "" $sum [expr {100.0 * $sum / $core_area}]]
