# noc_top picture with its worst setup paths drawn over the cells

source flow/noc_top/load.tcl
read_db $build/final.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
read_spef -corner slow $build/final_slow.spef

# Worst setup paths at the slow corner
# A path's pins run back from its endpoint through the launching register
# into the clock tree. Only the data part is drawn, up to the launching
# register's clock pin. Highlights need the gui, which has eight colours, so
# they repeat after eight paths.
set count $::env(PICTURE_PATHS)
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
set index 0
set boxes {}
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
  set group [expr {$index % 8}]
  set data {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[llength $data] && [$pin is_load] && $inst ne "NULL" && [[$inst getMaster] isSequential]} {
      break
    }
    lappend data $pin
    if {$inst ne "NULL"} {
      gui::highlight_inst [$inst getName] $group
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$pin net] ne "NULL"} {
      gui::highlight_net [[sta::sta_to_db_net [$pin net]] getName] $group
    }
  }
  puts [format "path %d: slack %.3f ns, %s to %s, %d pins" $index [expr {[$path_end slack] * 1e9}] \
    [get_full_name [lindex $data end]] [get_full_name [lindex $data 0]] [llength $data]]
  incr index
}

# Area around the paths, 100 um wider on each side
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 100 * $dbu)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 100 * $dbu)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 100 * $dbu)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 100 * $dbu)}]
set ::env(PICTURE_AREA) [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
puts "picture area: $::env(PICTURE_AREA) um"

source scripts/picture.tcl
