# noc_top timing repair on the routed database

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/11_route.odb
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

# Extracted wires
# The band's long wires came out about 0.9 ns slower routed than their
# global-route estimates, and a margin at global routing did not reach the
# worst of them (top-p8, before layer_rc.tcl), so repair reads the extraction itself. As in the
# router's ECO, it only resizes: a buffer that it added would have no
# parasitics and be sized for no wire. The extraction is made in a session of
# its own (flow/noc_top/eco_extract.tcl).
read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef

# Repair
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
remove_fillers
set before [cell_masters]
# Global routing is opened for incremental changes before the repair, as in
# the router's ECO. Without it every change of a cell crashed the resizer
# (signal 11 in grt::GlobalRouter::addDirtyNet, called from swapMaster): in a
# pin swap in top-p16, in a resize in top-p17, and in a resize on the
# router's routed database in a trial. Pin swaps stay left out.
global_route -start_incremental
# The repair aims 0.1 ns past zero, since every wire is routed again after it:
# top-p17 routed at -0.154 ns on a path that global routing had read at
# +0.265 ns.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp \
  -skip_pin_swap
# Hold is repaired to zero here, with the routers' extra uncertainty; the
# margin was spent at global routing.
router_hold_margin
repair_timing -hold -hold_margin 0.0
# A repair that changed no cell leaves the routed database as it was written.
# (In top-p9, a database written after an extraction in the same session had
# lost the wires' patches, min-area fills: 20,795 Metal2 area violations.)
if {[cell_masters] eq $before} {
  puts "eco: repair changed no cell, so the routed database stands"
  file copy -force $build/11_route.odb $build/11_eco.odb
  # file copy keeps the routed database's date, which is older than this
  # stage's stamp, so the copy is dated now: otherwise make runs the stage
  # again on every build.
  file mtime $build/11_eco.odb [clock seconds]
  exit
}
legalize eco
global_connect
global_route -end_incremental

# Wires
# Every signal net is routed again, since the detailed router stops on its own
# earlier wires when it reads them back. Global routing then starts afresh as
# at the global-routing stage: with every net open, an incremental run
# (-end_incremental) stopped on congestion (GRT-0232) in top-p9's first ECO.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_iterations 100 -verbose
# In top-p9 this routing took clk_cfg round the die (3 mm for 1 mm), which
# cost 0.8 ns of hold; such a database stops here.
estimate_parasitics -global_routing
set cfg_clock_load [expr {1e15 * [[get_nets clk_cfg] wire_capacitance [sta::find_scene slow] max]}]
puts [format "clk_cfg port net after global routing: %.0f fF of wire at the slow corner" $cfg_clock_load]
if {$cfg_clock_load > 500.0} { error "eco: global routing took clk_cfg round the die ($cfg_clock_load fF)" }

# Detailed routing and antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set reports $build/reports
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_placement -max_displacement $legal_reach
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/11_eco_antennas.rpt

write_db $build/11_eco.odb
