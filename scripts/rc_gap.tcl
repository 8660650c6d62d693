# Worst setup paths' wire load and slack: routed extraction against the global-route estimate (router records)
set mode $::env(RC_MODE)
set out $::env(RC_OUT)
if {$mode eq "extracted"} {
  read_db build/noc_router/final.odb
} else {
  read_db build/noc_router/10_grt.odb
}
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$mode eq "extracted"} {
  read_spef -corner slow build/noc_router/final_slow.spef
  read_spef -corner fast build/noc_router/final_fast.spef
} else {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}
set corner [sta::find_scene slow]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
set nets {}
foreach p $paths {
  foreach pin [[$p path] pins] {
    set name [get_full_name $pin]
    set object [get_pins -quiet $name]
    if {$object eq ""} continue
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} { dict set nets [get_full_name $net] 1 }
  }
}
set file [open $out w]
foreach name [dict keys $nets] {
  set net [get_nets $name]
  puts $file "$name [$net wire_capacitance $corner max] [$net pin_capacitance $corner max]"
}
close $file
puts "nets [dict size $nets]"
set file [open $out.slack w]
foreach p [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  puts $file "[get_full_name [[$p path] pin]] [$p slack]"
}
close $file
