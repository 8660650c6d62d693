# TopMetal2 wide-metal spacing (TM2.bR) on the supply wires of a layout

# Where one of two TopMetal2 lines is wider than 5 um and they run side by
# side for more than 50 um, they must be at least 5 um apart. Shapes of one
# net that touch are one line and are not compared.
set layout $::env(LAYOUT)
set wide 5.0
set run 50.0
set spacing 5.0

if {[file extension $layout] eq ".def"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend shapes [list [$net getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set violations 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {$width_a <= $wide && $width_b <= $wide} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x <= 0 && $gap_y <= 0 && $net_a eq $net_b} continue
    # Side by side means apart in one direction and overlapping in the other.
    if {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set overlap [expr {-$gap_x}]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set overlap [expr {-$gap_y}]
    } else {
      continue
    }
    if {$gap < $spacing && $overlap > $run} {
      puts [format "TM2.bR: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f) are %.2f um apart over %.2f um" \
        $net_a $ax0 $ay0 $ax1 $ay1 $net_b $bx0 $by0 $bx1 $by1 $gap $overlap]
      incr violations
    }
  }
}
puts "TopMetal2 shapes: $count, TM2.bR violations: $violations"
if {$violations || $count == 0} { exit 1 }
