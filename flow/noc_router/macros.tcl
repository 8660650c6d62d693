# noc_router route tables, halos and keep-outs

set build $::env(BUILD)
read_db $build/2_floorplan.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Tables by input port
# A table's instance name holds its port's name or its index in the port order.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend tables $inst }
}
if {[llength $tables] != 5} {
  error "expected 5 route tables of $sram_master, found [llength $tables]"
}
set port_order {core0 core1 link meshx meshy}

# Table positions
# Corner tables sit flush with the core edges. The east tables stack up from
# the south-east one, each a table height and a gap higher.
foreach {port place} $table_places {
  set index [lsearch $port_order $port]
  set found {}
  foreach inst $tables {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "*${port}*" $name] || [string match "*\\\[$index\\\]*" $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "no single route table for port $port: [llength $found] match" }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  lassign $place kind where orient
  set west_x $core_x0
  set east_x [expr {$core_x0 + 0.48 * floor(($core_x1 - $width - $core_x0) / 0.48)}]
  set north_y [expr {$core_y0 + 3.78 * floor(($core_y1 - $height - $core_y0) / 3.78)}]
  switch -- $kind/$where {
    corner/south-west { set x $west_x; set y $core_y0 }
    corner/south-east { set x $east_x; set y $core_y0 }
    corner/north-west { set x $west_x; set y $north_y }
    corner/north-east { set x $east_x; set y $north_y }
    default {
      set x $east_x
      set y [expr {$core_y0 + 3.78 * ceil($where * ($height + $east_table_gap) / 3.78)}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "table %-6s %-28s %s at (%.2f, %.2f)" $port [$inst getName] $orient $x $y]
}

# Halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Channels between the east tables
# The rows left between two halos get no logic from the placer, only repair
# buffers, so that the wires from the table pins can leave the channel.
set east_tables {}
foreach inst $tables {
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) > $core_x1 - 1.0} { lappend east_tables [list [$box yMin] [$box yMax] [$box xMin]] }
}
set east_tables [lsort -integer -index 0 $east_tables]
for {set i 1} {$i < [llength $east_tables]} {incr i} {
  set below [lindex $east_tables [expr {$i - 1}]]
  set above [lindex $east_tables $i]
  set x [expr {[lindex $above 2] / double($dbu) - $sram_halo}]
  set y0 [expr {[lindex $below 1] / double($dbu)}]
  set y1 [expr {[lindex $above 0] / double($dbu)}]
  create_blockage -region [list $x $y0 $core_x1 $y1] -soft
}

write_db $build/3_macros.odb
