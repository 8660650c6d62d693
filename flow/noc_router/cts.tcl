# noc_router clock tree and timing repair

set build $::env(BUILD)
read_db $build/8_placed.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
source flow/common/chains.tcl
read_sdc flow/noc_router/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports scan_en]

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most eight sinks. Strong buffers 200 um apart on Metal4 and Metal5 gave
# 1.94 ns of insertion at the slow corner, against 2.70 ns with the lower
# layers and buffers every 100 um. The tree builder's dummy loads stop it on
# this kit (CTS-0118), so it runs without them.
set_wire_rc -clock -layer Metal4
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets after the tree
# The SDC counts port delays from the registers' mean clock arrival once the
# tree is built.
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Test inputs
# scan_en stays free so that the shift paths get hold repair, but its own
# paths are never timed at sign-off (each mode holds it constant), so they get
# no setup repair here. test_mode is static in both modes and stays at 0.
set_false_path -setup -from [get_ports scan_en]

# Early clock for the fault map's copies
# In router-p9's routed layout, 20 of the 30 flops that launched a path with
# less than 0.15 ns to spare at the slow corner were the fault map's three
# copies (the worst path ran from copy 2's bit 4 through the route logic and
# the allocator to port 1's front word), and those flops' own inputs had 2.5
# ns to spare and the hold paths from their outputs 0.16 ns or more. The tree
# clocks them with the rest, 1.77 ns from the clock pin. They are moved onto
# buffers of their own, fed from the net three levels above their leaf
# buffer, so that they are clocked about two buffer stages (0.25 ns at the
# slow corner) before the flops that their paths reach. Fed from two levels
# above (a trial on router-p9's placement), they were clocked only 0.08 ns
# earlier, and the routed layout still missed by 0.045 ns on the same paths.
# Hold from them is repaired below with every other hold path, and the
# partition's skew stays within the plan's 0.8 ns.
set early_clock_flops {^g_fault\[\d+\]\.u_copy/q\[\d+\]}
set block [ord::get_db_block]
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock net [$net getName] has no driving cell"
}
set early [dict create]
foreach cell [get_cells -hier *] {
  set name [get_full_name $cell]
  if {![regexp $early_clock_flops $name]} continue
  set setup_in [get_property [get_pins $name/D] slack_max]
  set hold_out [get_property [get_pins $name/Q] slack_min]
  if {$setup_in < 1.0 || $hold_out < 0.1} {
    error "early clock: $name has $setup_in ns of setup slack at its input and $hold_out ns of hold\
      slack from its output, under the 1.0 and 0.1 ns that the move needs"
  }
  set inst [sta::sta_to_db_inst $cell]
  set feed [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 3} {incr level} {
    set feed [[[clock_driver $feed] findITerm A] getNet]
  }
  lassign [$inst getLocation] x y
  regexp {^g_fault\[(\d+)\]} $name -> copy
  dict lappend early [list [$feed getName] $copy] [list $x $y $inst]
}
if {[dict size $early] == 0} { error "early clock: no flop matches $early_clock_flops" }
# Under each feeding net, each copy's flops are taken west to east in groups
# of up to eight, the kit's fanout limit, with one buffer at each group's
# centre. Grouped by copy, a single event on one early buffer reaches one
# copy of a fault-map bit, which the vote corrects; grouped by position, as
# in router-p10, each buffer carried all three copies of some bits (design
# review R4-5).
set early_master [[ord::get_db] findMaster sg13g2_buf_16]
set group 0
set feeds {}
dict for {key flops} $early {
  lassign $key feed_name copy
  set feed [$block findNet $feed_name]
  set flops [lsort -integer -index 0 $flops]
  set groups [expr {([llength $flops] + 7) / 8}]
  set size [expr {([llength $flops] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $flops]} {incr first $size} {
    set members [lrange $flops $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $early_master early_clkbuf_$group]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block early_clk_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    foreach member $members {
      set clk [[lindex $member 2] findITerm CLK]
      $clk disconnect
      $clk connect $net
    }
    puts "early clock: $count flops of copy $copy onto early_clkbuf_$group, fed from $feed_name"
    incr group
  }
  if {$feed_name ni $feeds} { lappend feeds $feed_name }
}
foreach feed_name $feeds {
  set loads [expr {[llength [[$block findNet $feed_name] getITerms]] - 1}]
  puts "early clock: $feed_name drives $loads cells"
  if {$loads > 8} { error "early clock: $feed_name now drives $loads cells, over the fanout limit of 8" }
}
# Clock buffers left without a sink go, with their nets, until none is left.
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    puts "early clock: [$inst getName] has no sink left and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Timing repair
# The flow's slew target and setup margin are those of the placement stage.
set_max_transition 1.0 [current_design]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70 -skip_buffering
repair_timing -hold -hold_margin 0.03 -max_utilization 70
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/9_clock.rpt
report_clock_latency >> $reports/9_clock.rpt
report_wns -max -digits 3 > $reports/9_summary.rpt
report_tns -max -digits 3 >> $reports/9_summary.rpt
report_wns -min -digits 3 >> $reports/9_summary.rpt
report_tns -min -digits 3 >> $reports/9_summary.rpt
report_design_area >> $reports/9_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/9_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/9_hold.rpt

write_db $build/9_cts.odb
