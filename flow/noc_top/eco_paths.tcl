# noc_top ECO round on the paths that the sizing ECO left failing
#
# The first ECO (flow/noc_top/eco.tcl) sizes on the routed extraction and
# then routes every net again, which moves wires that it did not size: in
# top-p19 it read +0.130 ns before its routing, and the register read mux
# read -0.400 ns after it, where a nand3_1 drove 0.178 pF at a 2.4 ns slew.
# This round reads the extraction of that routing (made in a session of its
# own by flow/noc_router/eco_extract.tcl, which serves both levels), makes the
# router ECO's path edits (flow/noc_router/eco_paths.tcl: a buffer whose only
# load is a buffer is removed; a gate with no larger size that slews past
# 0.4 ns gets a buf_4 that takes its loads), and routes again only the nets of
# the cells that it changed, with the other wires kept.

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/11_eco.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
release_shift_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count $::env(ROUTE_THREADS)
read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Each cell's master and the nets on its pins, to find what the edits change
set block [ord::get_db_block]
proc cell_state {inst} {
  set state [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
source flow/noc_router/eco_paths.tcl

# Slow gates on paths into the routers
# The router's timing view reads a path into its pins better than flat timing
# does, because its setup arcs carry no OCV derate and were measured at the
# router's own input slew. In top-p19 the BIST enable vote into u_router_01
# read +0.415 ns here and -0.028 ns flat (an a21oi_2 driving 0.177 pF at a
# 1.15 ns slew), so paths that end at a router pin get a wider margin.
set router_path_margin 0.5
set router_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend router_pins {*}[get_pins [$inst getName]/*] }
}
set slow_into_routers {}
foreach path_end [find_timing_paths -path_delay max -to $router_pins -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $router_path_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] <= $eco_path_slew} continue
    set inst [get_cells -of_objects $pin]
    if {[eco_is_buffer $inst]} continue
    if {[dict exists $slow [get_full_name $pin]]} continue
    dict set slow_into_routers [get_full_name $pin] \
      [format "%s, slew %.3f ns, slack %.3f ns at %s" [get_property $inst ref_name] [get_property $pin slew_max] \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}
set index 0
dict for {name text} $slow_into_routers {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts "eco: $eco_path_buffer after $name ($text)"
  insert_buffer -buffer_cell $eco_path_buffer -net [get_full_name $net] \
    -load_pins [get_pins -of_objects $net -filter "direction==input"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_router_buf$index -net_name eco_router_net$index
  incr index
}
puts "eco: [dict size $slow_into_routers] buffers added on paths into the routers"
report_worst_slack -max -digits 3

router_hold_margin
repair_timing -hold -hold_margin 0.0

# Changed and new cells move; every other cell stays where it is
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
legalize eco_paths
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Wires of the changed cells' nets are routed again
# A router does not move, so only its pins whose net changed count.
set touched [dict create]
foreach inst $changed {
  set is_block [[$inst getMaster] isBlock]
  set old_nets {}
  if {$is_block} { set old_nets [lrange [dict get $before [$inst getName]] 1 end] }
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_net [lindex $old_nets $index]
    incr index
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$is_block && [$net getName] eq $old_net} continue
    dict set touched [$net getName] $net
    if {$is_block && $old_net ne ""} {
      set old [$block findNet $old_net]
      if {$old ne "NULL"} { dict set touched $old_net $old }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] of their nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set reports $build/reports
detailed_route -output_drc $reports/11_eco_paths_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/11_eco_paths_antennas.rpt

write_db $build/11_eco_paths.odb
