# noc_router timing repair on the routed database

set build $::env(BUILD)
read_db $build/$::env(ECO_IN)
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $::env(ROUTE_THREADS)

# Extracted wires
# Placement and global-route estimates missed the routed loads of a few long
# nets by several times, so repair here reads the extraction itself
# (flow/noc_router/eco_extract.tcl, in a session of its own). A net that
# repair adds has no parasitics then, and its driver is sized for no wire: a
# buf_1 that repair_design added drove 0.19 pF once routed, and the worst
# slack fell from -0.60 ns to -0.95 ns. Setup repair therefore only resizes,
# and so does the repair of slew at the SRAM pins (below). The
# resizer crashed (signal 11) in its buffer removal and last gasp on this
# database, so both are skipped.
# In router-p9 every net was routed again after the repair, and that routing
# took the repair's gain back: the repair left its worst endpoint at +0.097
# ns and the routing after it read -0.114 ns. Here only the nets of the cells
# that the repair changes, and the nets on ports and SRAM pins, are routed
# again (below). The stage runs three times (ECO_IN and ECO_OUT, flow.mk),
# each round on the extraction of the routing that the round before left. The
# first two size, aiming 0.2 ns beyond zero slack as at global routing; the
# third (ECO_PATHS) mends the stages that sizing cannot
# (flow/noc_router/eco_paths.tcl).
set reports $build/reports
set block [ord::get_db_block]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each cell's master and the nets on its pins, to find what the repair changes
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

# Repair
# Only the nets of the cells that the repair changes are routed again (below),
# so the rest of the wiring keeps the extraction that the repair reads. Pin
# swaps are left out: a swapped pin keeps the extracted wire of the pin that
# it left, and in router-p9 a repair that swapped pins read +0.102 ns where
# the routing after it read -0.063 ns.
remove_fillers
global_route -start_incremental

# Slew at the SRAM pins
# The SRAM's inputs allow 0.5952 ns at the slow corner. In router-p13 the
# maintenance port's write enable reached three SRAMs from one buf_4 over
# 0.31 pF of routed wire, 0.68 ns at the far pin, which the placement's
# estimate had not shown. A buffer that drives an SRAM input above 0.50 ns
# on the extracted wires takes the strongest size; it keeps its net, so the
# wire that the slew was read on stays. Any other driver is reported.
foreach pin [get_pins -of_objects [get_cells *u_sram]] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= 0.50} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
      puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns, [get_full_name $inst] $master to sg13g2_buf_16"
      replace_cell $inst sg13g2_buf_16
    } else {
      puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns, driver [get_full_name $inst] $master left"
    }
  }
}
if {[info exists ::env(ECO_PATHS)]} {
  source flow/noc_router/eco_paths.tcl
} else {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 75 -skip_buffering -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin 0.03 -max_utilization 75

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
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Wires routed again
# The changed cells' nets, and every net on a port or an SRAM pin: the
# detailed router stops on its own earlier wires there when it reads them
# back (DRT-1010, non-orthogonal segments at those pins, 32 nets in
# router-p9's trials), so those are routed again in every round.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set changed_nets [dict size $touched]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set at_pin [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set at_pin 1 }
  }
  if {$at_pin} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells changed, $changed_nets of their nets and\
  [expr {[dict size $touched] - $changed_nets}] port and SRAM nets routed again"
global_route -end_incremental

# Detailed routing
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/11_eco_antennas.rpt

write_db $build/$::env(ECO_OUT)
