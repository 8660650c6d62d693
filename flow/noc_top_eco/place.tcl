# noc_top ECO: the new cells placed beside the cells they connect, with every
# released cell fixed

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/1_patched.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
source flow/noc_top_eco/eco_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the patch
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} { lappend new_cells $inst }
}
puts "eco place: [llength $new_cells] new cells"

# Starting points
# Each new cell goes to the median of the pins that it connects to, which is
# where its wires are shortest, taken over many rounds, since many new cells
# connect only to other new cells and a chain of them settles one cell a
# round. Nets of more than 40 pins are left out.
set position {}
foreach inst $new_cells { dict set position $inst {} }
proc pin_point {iterm} {
  global position
  set inst [$iterm getInst]
  if {[dict exists $position $inst]} { return [dict get $position $inst] }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}
for {set round 0} {$round < 150} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {$point eq {}} continue
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} { dict set position $inst [list [median $xs] [median $ys]] }
  }
}
foreach inst $new_cells {
  if {[dict get $position $inst] eq {}} { error "eco place: no starting point for [$inst getName]" }
}

# Room for them, with the released cells locked
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}
set removed_fill [room_for $new_cells]
puts "eco place: [llength $removed_fill] filler cells taken out"
set worst [legalize_new $new_cells]
puts [format "eco place: largest move from a starting point %.1f um" $worst]

# Timing and electrical repair of the patch on placement estimates
# The new cells come from synthesis at their smallest sizes, and a released
# gate that now drives new cells far away needs buffers, so the patch is
# repaired before it is routed.
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
release_shift_setup
set_propagated_clock [all_clocks]
set file [open $build/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file
estimate_parasitics -placement
puts "eco place: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Two rounds, the second on the legalized places of the first's buffers,
# where only the second round's cells move. A released cell that repair sizes
# up is legalized with the new cells, so it may move by a few sites.
set endpoints [concat [eco_cell_names] [eco_endpoint_names]]
set changed [drive_long_nets $new_cells 100.0 sg13g2_buf_4]
puts "eco place: [llength $changed] buffers on new nets over 100 um"
foreach buffer $changed {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
estimate_parasitics -placement
foreach round {1 2} {
  set repaired [repair_patch $endpoints 0.3]
  set changed [lsort -unique [concat $changed $repaired]]
  set removed_fill [concat $removed_fill [room_for $repaired]]
  set worst [legalize_new [expr {$round == 1 ? [concat $new_cells $changed] : $repaired}]]
  puts [format "eco place: repair round %d changed %d cells, largest move %.1f um" $round [llength $repaired] $worst]
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
estimate_parasitics -placement
puts "eco place: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
set out [open $build/route_nets.txt w]
puts $out [join $touched \n]
close $out

set out [open $build/removed_fill.txt w]
puts $out [join $removed_fill \n]
close $out
finish_stage 2_placed
