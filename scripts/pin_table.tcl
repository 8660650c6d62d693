# Signal pins of a final layout by group and die edge, as a reStructuredText table

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Groups
# The first pattern that matches a pin's name gives its group. A heartbeat
# belongs to its port's group.
set group_patterns {
  {^(core[0-9]+)_} {\1}
  {^(link[0-9]+)_} {\1}
  {^(cfg_|clk_cfg$|rst_cfg_n$)} configuration
  {^(scan_|test_mode$)} test
  {^(clk_noc|rst_noc_n)$} {clk_noc, rst_noc_n}
}

proc group_of {name} {
  foreach {pattern group} $::group_patterns {
    if {[regexp $pattern $name -> first]} { return [string map [list {\1} $first] $group] }
  }
  return ""
}

# Edge of a pin shape: the die edge that it touches
proc edge_of {box} {
  lassign $::die_box x0 y0 x1 y1
  set touching {}
  if {[$box yMax] >= $y1} { lappend touching north }
  if {[$box yMin] <= $y0} { lappend touching south }
  if {[$box xMin] <= $x0} { lappend touching west }
  if {[$box xMax] >= $x1} { lappend touching east }
  return $touching
}

# Pins
set places {}
set unplaced {}
set inside {}
set ungrouped {}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] { incr supply_shapes [llength [$bpin getBoxes]] }
    continue
  }
  set group [group_of $name]
  if {$group eq ""} {
    lappend ungrouped $name
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  set edges [edge_of $box]
  if {[llength $edges] != 1} {
    lappend inside $name
    continue
  }
  set edge [lindex $edges 0]
  set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend places [list $group $edge] [list [expr {$along / $dbu}] [[$box getTechLayer] getName]]
}

# A pin without a place, off the edge or outside every group has no row, so
# the table would be wrong without it.
foreach {list what} [list $unplaced "have no placed shape" $inside "touch no single die edge" \
                       $ungrouped "belong to no group"] {
  if {[llength $list]} {
    puts "FAIL [llength $list] signal pins $what: [lrange $list 0 9]"
  }
}
if {[llength $unplaced] || [llength $inside] || [llength $ungrouped] || ![dict size $places]} {
  if {![dict size $places]} { puts "FAIL the layout has no placed signal pin" }
  exit 1
}

# Rows by edge, then along it
set rows {}
dict for {key pins} $places {
  lassign $key group edge
  set coordinates [lsort -real [lmap pin $pins { lindex $pin 0 }]]
  set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
  lappend rows [list [lsearch {north south west east} $edge] [lindex $coordinates 0] \
    $group $edge [llength $pins] [join $layers ", "] \
    [format %.2f [lindex $coordinates 0]] [format %.2f [lindex $coordinates end]]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Table
set header {group edge pins layers {from (um)} {to (um)}}
set cells [list $header]
foreach row $rows { lappend cells [lrange $row 2 end] }
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  lappend widths [tcl::mathfunc::max {*}[lmap row $cells { string length [lindex $row $column] }]]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
set lines [list $rule]
foreach row $cells {
  lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] " "]]
  if {$row eq $header} { lappend lines $rule }
}
lappend lines $rule

set die_line [format "die %.2f x %.2f um, origin at the south-west corner; north and south pins are placed by x, west and east pins by y" \
  [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
set text "[join $lines \n]\n\n$die_line\n"
set out [open $::env(PIN_TABLE) w]
puts -nonewline $out $text
close $out
puts -nonewline $text
puts "supply pin shapes: $supply_shapes"
puts "PASS [llength [$block getBTerms]] pins, [llength $rows] rows in $::env(PIN_TABLE)"
