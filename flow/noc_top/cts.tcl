# noc_top clock trees and timing repair

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/8_placed.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
read_sdc flow/noc_top/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Scan chains
source flow/noc_top/chains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round(0.48 * round($x / 0.48) * $dbu)}] [expr {round(3.78 * round($y / 3.78) * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers every trunk step from one point to another, the last at the far
# point. Returns the last buffer's output net.
proc trunk_run {name input from to} {
  global trunk_buffer trunk_step
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    set buffer [place_cell ${name}_$k $trunk_buffer $x $y]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_${k}_out]
    [$buffer findITerm X] connect $input
  }
  return $input
}

# Clock pins
set clock_port [$block findBTerm clk_noc]
set clock_net [$clock_port getNet]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2.0 / $dbu}]
set router_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend router_pins $iterm }
}
set columns {}
set rows {}
foreach iterm $router_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr {$x / double($dbu)}] $iterm
  lappend rows [expr {$y / double($dbu)}]
}
set column_xs [lsort -real [dict keys $columns]]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]
set centre_y [expr {([tcl::mathfunc::min {*}$rows] + [tcl::mathfunc::max {*}$rows]) / 2.0}]
puts [format "clk_noc enters at 0 %.2f um, router clock pins in columns %s um, H centre %.2f %.2f um" \
  $port_y [join [lmap x $column_xs {format %.2f $x}] { and }] $centre_x $centre_y]

# Registers' trees
# The routers come off clk_noc first, so that the tree builder sees only the
# top's registers and clock gates, and balances the gated branches against
# the rest with the clock known at its root.
# The tree builder takes the clock gates' pins as macro sinks and sizes their
# clusters from the whole sink region (2,960 um), so one leaf drove gates at
# both ends of the band in top-p15. Their clusters keep the registers' diameter.
foreach iterm $router_pins { $iterm disconnect }
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -distance_between_buffers $tree_buffer_distance \
  -macro_clustering_max_diameter $tree_cluster_diameter -apply_ndr none
set register_pins {}
foreach iterm [$clock_net getITerms] {
  lappend register_pins $iterm
  $iterm disconnect
}

# Trunk from the pin to the centre
# It drops to the middle of the band at the west edge and then runs east,
# so that it stays clear of the routers' halos.
set feed [trunk_run clk_trunk $clock_net [list 0.0 $port_y] [list 10.0 $centre_y]]
set feed [trunk_run clk_feed $feed [list 10.0 $centre_y] [list $centre_x $centre_y]]

# H to the router pins
# One root at the centre drives a run to each column, and the column's last
# buffer drives one buffer in front of each of its two router pins.
set h_root [place_cell clk_h_root $trunk_buffer $centre_x [expr {$centre_y + 3.78}]]
[$h_root findITerm A] connect $feed
set h_net [odb::dbNet_create $block clk_h]
[$h_root findITerm X] connect $h_net
set side 0
foreach x $column_xs {
  set column [lindex {west east} $side]
  set column_net [trunk_run clk_h_$column $h_net [list $centre_x $centre_y] [list $x $centre_y]]
  foreach iterm [dict get $columns $x] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_y [expr {$pin_y / double($dbu)}]
    set end [expr {$pin_y < $centre_y ? "south" : "north"}]
    $iterm connect [trunk_run clk_h_${column}_$end $column_net [list $x $centre_y] [list $x $pin_y]]
  }
  incr side
}

# Registers' branch
# The roots that the tree builder hung on the pin now hang on a buffer at the
# centre, beside the H's root.
set register_root [place_cell clk_registers_root $trunk_buffer $centre_x [expr {$centre_y - 3.78}]]
[$register_root findITerm A] connect $feed
set register_net [odb::dbNet_create $block clk_noc_registers]
[$register_root findITerm X] connect $register_net
foreach iterm $register_pins { $iterm connect $register_net }
global_connect
legalize cts_1
repair_clock_nets
legalize cts_2
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches
# The tree builder leaves some gated branches up to 1.5 ns early against the
# free registers of their clock. Delay cells go ahead of such a gate's clock
# pin, all gates in each round, and a cell that does not bring its branch
# closer is taken out again for the next smaller one.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {[$output getNet] ne "NULL"} { lappend found {*}[sinks_below [$output getNet]] }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc register_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock [expr {[dict get $corners $corner] * 1e9}]]
    }
  }
  return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc delay_ahead {iterm master name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  set cell [place_cell $name $master [expr {$x / double($dbu) - 6.0}] [expr {$y / double($dbu)}]]
  set net [$iterm getNet]
  # A net may not share its cell's name in the written netlist.
  set delayed [odb::dbNet_create $block ${name}_out]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $iterm connect $delayed
  return $cell
}

proc take_out {cell iterm} {
  set net [[$cell findITerm A] getNet]
  set delayed [[$cell findITerm X] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  $iterm connect $net
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  dict set gates [$inst getName] [list $inst 0 $sinks]
  foreach sink $sinks { dict set gated $sink 1 }
}
set gate_cells 0
for {set round 0} {$round < 20} {incr round} {
  set latencies [register_latencies slow]
  set free {}
  dict for {name entry} $latencies {
    if {![dict exists $gated $name]} { dict lappend free [lindex $entry 0] [lindex $entry 1] }
  }
  set trials {}
  dict for {name entry} $gates {
    lassign $entry inst level sinks
    if {$level >= [llength $balance_cells]} continue
    set times [lmap sink $sinks {lindex [dict get $latencies $sink] 1}]
    set clock [lindex [dict get $latencies [lindex $sinks 0]] 0]
    set early [expr {[mean [dict get $free $clock]] - [mean $times]}]
    if {$early < 0.05} continue
    set cell [delay_ahead [$inst findITerm CLK] [lindex $balance_cells $level] clk_gate_delay_$gate_cells]
    incr gate_cells
    lappend trials [list $name $cell $early]
  }
  if {![llength $trials]} break
  estimate_parasitics -placement
  set latencies [register_latencies slow]
  foreach trial $trials {
    lassign $trial name cell early
    lassign [dict get $gates $name] inst level sinks
    set times [lmap sink $sinks {lindex [dict get $latencies $sink] 1}]
    set clock [lindex [dict get $latencies [lindex $sinks 0]] 0]
    set still [expr {[mean [dict get $free $clock]] - [mean $times]}]
    if {abs($still) >= abs($early)} {
      take_out $cell [$inst findITerm CLK]
      dict set gates $name [list $inst [expr {$level + 1}] $sinks]
    }
  }
  estimate_parasitics -placement
}
set kept [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_gate_delay_*]]
puts "delay cells ahead of clock gates: $kept"

# Router insertion from the router's timing view
proc router_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set times {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> time]} {
      error "no ${side}_clock_tree_path in $file"
    }
    lappend times $time
  }
  return $times
}
set router_latency {}
foreach corner {slow fast} {
  dict set router_latency $corner [router_insertion $views/noc_router_$corner.lib]
  puts [format "router insertion at %s from its view: %.3f to %.3f ns" $corner {*}[dict get $router_latency $corner]]
}

# Flat clk_noc arrivals: the top's registers, and each router's pin plus its
# own insertion
proc flat_arrivals {corner} {
  global router_pins router_latency
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_noc] {
    lappend times [expr {[dict get $corners $corner] * 1e9}]
  }
  set registers $times
  set pins {}
  foreach iterm $router_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk_noc]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_noc $corner]
    lappend pins [expr {$arrival * 1e9}]
  }
  lassign [dict get $router_latency $corner] least most
  set routers [concat [lmap pin $pins {expr {$pin + $least}}] [lmap pin $pins {expr {$pin + $most}}]]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set all [concat $registers $routers]
  return [dict create register_mean $mean register_min [tcl::mathfunc::min {*}$registers] \
    register_max [tcl::mathfunc::max {*}$registers] pin_mean $pin_mean \
    router_middle [expr {$pin_mean + ($least + $most) / 2.0}] \
    insertion [tcl::mathfunc::max {*}$all] skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Balance
# The registers' mean arrival is brought to the middle of the routers' sink
# arrivals at the slow corner, by delay cells ahead of the root of whichever
# branch is early. A cell that overshoots is taken out again and the next
# smaller one is tried.
set balance_count 0
set cell_index 0
while {$cell_index < [llength $balance_cells] && $balance_count < 40} {
  set figures [flat_arrivals slow]
  set early [expr {[dict get $figures router_middle] - [dict get $figures register_mean]}]
  set root [expr {$early > 0 ? $register_root : $h_root}]
  set cell [delay_ahead [$root findITerm A] [lindex $balance_cells $cell_index] clk_balance_$balance_count]
  estimate_parasitics -placement
  set after [flat_arrivals slow]
  set still [expr {[dict get $after router_middle] - [dict get $after register_mean]}]
  if {abs($still) >= abs($early)} {
    take_out $cell [$root findITerm A]
    estimate_parasitics -placement
    incr cell_index
    continue
  }
  puts [format "balance cell %d (%s) ahead of %s: registers %.3f ns from the routers' middle" \
    $balance_count [lindex $balance_cells $cell_index] [$root getName] $still]
  incr balance_count
}
global_connect
legalize cts_3

# Constraints with the tree built
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
release_shift_setup
estimate_parasitics -placement

# Timing repair
repair_timing -setup -repair_tns 100
router_hold_margin
repair_timing -hold -hold_margin $hold_margin
legalize cts_4
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
set tree_report [open $reports/9_clock.rpt w]
foreach corner {slow fast} {
  set figures [flat_arrivals $corner]
  set line [format "%s: flat clk_noc insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f); router pins at %.3f ns, routers' sinks centred at %.3f ns, top registers %.3f to %.3f ns, mean %.3f ns" \
    $corner [dict get $figures insertion] $insertion_limit [dict get $figures skew] $skew_limit \
    [dict get $figures pin_mean] [dict get $figures router_middle] \
    [dict get $figures register_min] [dict get $figures register_max] [dict get $figures register_mean]]
  puts $line
  puts $tree_report $line
}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_* $name] || [string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts $tree_report "tree cells: $counts"
puts "tree cells: $counts"
close $tree_report
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner >> $reports/9_clock.rpt
  report_clock_skew -scenes $corner >> $reports/9_clock.rpt
}
report_worst_slack -max -digits 3 > $reports/9_wns.rpt
report_tns -max -digits 3 >> $reports/9_wns.rpt
report_worst_slack -min -digits 3 >> $reports/9_wns.rpt
report_design_area >> $reports/9_wns.rpt
exec cat $reports/9_wns.rpt >@ stdout

finish_stage 9_cts
