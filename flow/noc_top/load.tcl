# Views of the kit and of the routers, for every top stage

set build $::env(BUILD)
set views $build/router

source flow/common/views.tcl
if {[[ord::get_db] findMaster noc_router] eq "NULL"} {
  read_lef $views/noc_router.lef
}
read_liberty -corner slow $views/noc_router_slow.lib
read_liberty -corner fast $views/noc_router_fast.lib

# Hold uncertainty at the routers' clock pins, for the flow's repair only
proc router_hold_margin {} {
  global router_hold_uncertainty
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk_noc] }
  }
  if {[llength $pins] != 4} { error "router_hold_margin: [llength $pins] router clock pins, 4 expected" }
  set_clock_uncertainty -hold $router_hold_uncertainty $pins
}

# Stage outputs: database, slow-corner timing and a picture
proc finish_stage {name} {
  global build views
  write_db $build/$name.odb
  set reports $build/reports
  file mkdir $reports
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst isPlaced]} { estimate_parasitics -placement }
    break
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $reports/${name}_setup_slow.rpt
  write_def $build/$name.def
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set lefs [join [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef [file normalize $views/noc_router.lef]] ,]
  exec klayout -zz -r flow/noc_top/picture.py -rd def_file=[file normalize $build/$name.def] -rd lefs=$lefs \
    -rd out=[file normalize $build/$name.png] >@ stdout 2>@ stderr
}

# Mesh stages with the centre of the router pins that each one drives or loads
proc mesh_stages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match mesh* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {![string match u_mesh_* $name]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend pins [lindex [split $name ./] 0] [list $x $y]
        break
      }
    }
  }
  set stages {}
  dict for {stage points} $pins {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match $stage.* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    dict set stages $stage [list $x $y $count $flops]
  }
  return $stages
}

# Legalization with its largest move printed
# A cell that the legalizer carries far from where repair put it breaks the
# wire that repair sized, so every legalization reports its largest move and
# the cell, and warns past the limit.
proc legalize {stage} {
  global legal_reach legal_warning
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set before $inst [$inst getLocation]
  }
  detailed_placement -max_displacement $legal_reach
  set worst 0.0
  set worst_cell none
  set far 0
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$move > $legal_warning} { incr far }
    if {$move > $worst} {
      set worst $move
      set worst_cell [$inst getName]
    }
  }
  puts [format "legalization %s: largest move %.1f um (%s), %d cells moved over %.0f um" $stage $worst $worst_cell $far $legal_warning]
  if {$far > 0} { puts "WARNING: $far cells moved over $legal_warning um in legalization $stage" }
}

# Maintenance request groups with the centre of the router pins that each one
# drives, in the form of mesh_stages
proc service_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match mnt_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {![regexp {^(.*)\.u_(request|fields)\.} [[$driver getInst] getName] -> group]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend pins $group [list $x $y]
    }
  }
  set groups {}
  dict for {group points} $pins {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![[$inst getMaster] isSequential]} continue
      if {[string first $group.u_request. $name] == 0 || [string first $group.u_fields. $name] == 0} { lappend flops $inst }
    }
    dict set groups $group [list $x $y $count $flops]
  }
  return $groups
}

# Scan shift paths for hold repair
# The flow times scan_en at both values, so the shift paths from one flop's Q
# to the next one's scan input are also timed for setup at the clk_noc
# period. Sign-off times them in shift mode only, at 50 ns, where the setup
# check has room for any hold buffer. Their setup is left out here, so that
# hold repair is not refused for the sake of a setup check that no mode makes.
proc release_shift_setup {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} continue
    lappend pins [get_pins [$scan_input getName]]
  }
  if {[llength $pins] > 0} { set_false_path -setup -to $pins }
}

# Corner runs released for antenna repair
# The corner repeaters' nets are kept from the resizer, and antenna repair
# must be able to put diodes on them once the timing repair is done.
proc release_corner_runs {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
  }
}
