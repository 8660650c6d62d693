# noc_top ECO: procedures that place and route new cells among fixed ones

# Filler cells taken out around points, so that the legalizer finds free rows
# near every new cell. Windows are kept in buckets of 20 um, so that each
# filler cell is compared with the few windows near it. Returns the names of
# the filler cells taken out.
proc make_room {points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {20 * $dbu}]
  set windows {}
  foreach point $points {
    lassign $point x y half_x half_y
    set window [list [expr {int($x - $half_x)}] [expr {int($y - $half_y)}] [expr {int($x + $half_x)}] [expr {int($y + $half_y)}]]
    for {set bx [expr {[lindex $window 0] / $bucket}]} {$bx <= [lindex $window 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $window 1] / $bucket}]} {$by <= [lindex $window 3] / $bucket} {incr by} {
        dict lappend windows "$bx,$by" $window
      }
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    if {![dict exists $windows $key]} continue
    foreach window [dict get $windows $key] {
      lassign $window x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# Room around each new cell: many new cells start on the same pins, and the
# gaps between released cells are short (a flop needs 16.8 um in one row), so
# with windows of a few sites the legalizer carried cells up to 150 um away.
proc room_for {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isSequential]} {
      lappend points [list $x $y [expr {60.0 * $dbu}] [expr {15.0 * $dbu}]]
    } else {
      lappend points [list $x $y [expr {30.0 * $dbu}] [expr {15.0 * $dbu}]]
    }
  }
  return [make_room $points]
}

# Legalization of the new cells alone, every other cell locked, and the gaps
# filled again. Returns the largest move in um.
proc legalize_new {insts} {
  global legal_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moving {}
  foreach inst $insts {
    dict set moving $inst [$inst getLocation]
  }
  set released {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} continue
    dict set released $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $insts { $inst setPlacementStatus PLACED }
  detailed_placement -max_displacement $legal_reach
  dict for {inst status} $released { $inst setPlacementStatus $status }
  set worst 0.0
  dict for {inst start} $moving {
    lassign $start x0 y0
    lassign [$inst getLocation] x1 y1
    set worst [expr {max($worst, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  }
  filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  return $worst
}

# Routing of the named nets again, the others kept
# Each loses its wire. Global routing then gives every net new guides, and
# the detailed router keeps the wires that stand and routes the others. The
# wires that stand already take their tracks from the grid, so the released
# derating (0.65 on Metal2 down to 0.15) would count them twice: with it the
# patch's nets overflowed in 164 places, and with about half of it in none.
proc route_again {names drc_report} {
  global signal_layers
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_again: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route_again: [llength $names] nets to route again"
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  global_route -congestion_iterations 100 -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Repair of the patch alone
# Only the paths into the patch's registers are repaired: every other
# endpoint is left out of the repair by a false path, so the resizer sizes
# cells and buffers nets on those paths only. No buffer is removed, so that
# no released cell goes. Slew and capacitance are repaired first, on every
# net, but only the patch's long nets need it. Returns the cells that repair
# added or resized.
proc repair_patch {endpoints margin} {
  global hold_margin
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }
  set repaired {}
  foreach name $endpoints { dict set repaired $name 1 }
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $repaired [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD}} { lappend others [get_pins [$iterm getName]] }
    }
  }
  set_false_path -to $others
  set_false_path -to [all_outputs]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set_false_path -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] }
  }
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal
  report_worst_slack -max -digits 3
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  report_worst_slack -min -digits 3
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} { lappend changed $inst }
  }
  puts "repair_patch: [llength $changed] cells added or resized"
  return $changed
}

# Names of the cells that the patch added
proc eco_cell_names {} {
  global build
  set file [open $build/added_cells.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Names of the released registers whose inputs the patch changed
proc eco_endpoint_names {} {
  global build
  set file [open $build/edits.tcl]
  set names {}
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "eco_endpoint"} { lappend names [lindex $line 1] }
  }
  close $file
  return [lsort -unique $names]
}

# A buffer beside each new cell whose output net spans more than a distance.
# Synthesis gives the new cells their smallest sizes, and some of them, such
# as xnor2 and nand3, come in one size only, so a long net from one is slow
# whatever the resizer does. Returns the buffers.
proc drive_long_nets {insts span master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set buffers {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        if {!$found} { lassign [[$other getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
      }
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$length <= $span} continue
      set name eco_drive_[llength $buffers]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set driven [odb::dbNet_create $block ${name}_net]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        $other disconnect
        $other connect $driven
      }
      foreach bterm [$net getBTerms] { error "drive_long_nets: [$net getName] reaches a port" }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
  }
  return $buffers
}
