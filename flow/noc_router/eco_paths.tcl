# noc_router ECO round on the paths that the sizing rounds left failing
#
# Sourced by flow/noc_router/eco.tcl in its third round (ECO_PATHS), in place
# of the sizing repair, with the extraction of the second round's routing
# loaded. Sizing alone gained nothing in router-p15's second round: the
# failing paths (dead-mask vote, arbiter copy 1, pop vote, front word) held a
# buf_1 that fed one buf_2 and nothing else, and a nand3_1, which has no
# larger size, driving 0.037 pF at a 0.52 ns slew. Two edits mend such
# stages:
#
# - a buffer on a failing path whose only load is another buffer is removed,
#   and its driver feeds that buffer directly;
# - a gate on a path within eco_path_margin of failing whose output slews
#   past eco_path_slew, and which is no buffer, gets a buf_4 beside it that
#   takes all its loads, so that the gate drives one short wire.
#
# A removed buffer's net keeps the parasitics of the part that stays, and a
# new buffer's nets have none until the next extraction, so the slack printed
# here is an estimate; the open-net stage's extraction and the final stage
# measure the result.

set eco_path_margin 0.05
set eco_path_slew 0.4
set eco_path_buffer sg13g2_buf_4

proc eco_is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects $inst] is_buffer]
}

# Buffers in series on failing paths
set removed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {![eco_is_buffer $inst]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    if {[llength $loads] != 1} continue
    set load_inst [get_cells -of_objects [lindex $loads 0]]
    if {![eco_is_buffer $load_inst]} continue
    dict set removed [get_full_name $inst] \
      "[get_property $inst ref_name] feeding [get_full_name $load_inst] [get_property $load_inst ref_name]"
  }
}
dict for {name text} $removed { puts "eco: remove $name ($text)" }
# remove_buffers with no argument removes every buffer, the clock tree too.
if {[dict size $removed] > 0} {
  remove_buffers {*}[dict keys $removed]
}
report_worst_slack -max -digits 3

# Slow gates on paths within the margin
set slow {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $eco_path_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] <= $eco_path_slew} continue
    set inst [get_cells -of_objects $pin]
    if {[eco_is_buffer $inst]} continue
    dict set slow [get_full_name $pin] \
      [format "%s, slew %.3f ns" [get_property $inst ref_name] [get_property $pin slew_max]]
  }
}
set index 0
dict for {name text} $slow {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "eco: $eco_path_buffer after $name ($text)"
  insert_buffer -buffer_cell $eco_path_buffer -net [get_full_name $net] \
    -load_pins [get_pins -of_objects $net -filter "direction==input"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_path_buf$index -net_name eco_path_net$index
  incr index
}
puts "eco: [dict size $removed] buffers removed, [dict size $slow] buffers added"
report_worst_slack -max -digits 3
