# Views of the kit and of the routers, for every top stage

set build $::env(BUILD)
set views $build/router

source flow/common/views.tcl
if {[[ord::get_db] findMaster noc_router] eq "NULL"} {
  read_lef $views/noc_router.lef
}
read_liberty -corner slow $views/noc_router_slow.lib
read_liberty -corner fast $views/noc_router_fast.lib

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
