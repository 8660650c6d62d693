# noc_top antenna diodes, global routing and repair

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/9_cts.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
release_shift_setup
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Diodes at the router edges
# The router's abstract gives each input a gate area (router_views.tcl) but
# its outputs no diffusion, so check_antennas cannot see a long top wire that
# starts at a router driver. A diode goes beside each router input pin and
# beside each gate that a router output drives, on every net that spans more
# than the diode span. Shorter
# nets (the core ports' straight runs across the margins) stay under the
# kit's antenna ratio without one, and the south margin by the configuration
# pins has no room for their diodes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "router_diode_$diodes"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}
set short 0
foreach router [$block getInsts] {
  if {![[$router getMaster] isBlock]} continue
  foreach iterm [$router getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[net_span $net] <= $diode_span} {
      incr short
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "diodes beside router pins and the gates that routers drive: $diodes, router pins on nets within $diode_span um: $short"
global_connect

legalize grt_1
check_placement -verbose

# Capacity
# Metal2 carries the pin access, so it is held back the most. Metal4 and
# Metal5 carry none and are held back by 0.1: at 0.15, top-p18's routing was
# full where the west margin's runs enter the band (x 0 to 150 um, y 1300 to
# 1450 um), and the incremental routings took clk_cfg round by the south edge
# and the channel (206 fF to 1.21 pF of wire).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Global routing
# global_route stops with an error on any overflow that its congestion
# iterations leave.
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/10_congestion.rpt

# Repair on routed parasitics
# On top-p7's 100 worst endpoints the estimate here was 0.87 ns more
# optimistic than the routed extraction (median; 0.50 to 1.51 ns). The cause
# was the kit's Metal5 capacitance, 0.086 fF/um against 0.204 fF/um
# extracted on the top (layer_rc.tcl), with 78% of the long nets' wire on
# Metal5. With the fitted values the estimate keeps the margins that the
# router's repair uses: 20% inside the slew and load limits and 0.3 ns of
# setup slack.
estimate_parasitics -global_routing
set cfg_clock_load [expr {1e15 * [[get_nets clk_cfg] wire_capacitance [sta::find_scene slow] max]}]
puts [format "clk_cfg port net after global routing: %.0f fF of wire at the slow corner" $cfg_clock_load]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize grt_2
global_route -end_incremental -congestion_report_file $reports/10_congestion_design.rpt

# Hold is repaired 0.05 ns beyond zero here: in top-p9 the routed extraction
# read hold 0.02 ns below this stage's estimate (+0.011 ns against +0.031
# ns at a margin of 0.03 ns), and the routed database should need no ECO
# for hold, since an ECO that changes cells routes every net again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100
router_hold_margin
repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}]
global_route -start_incremental
legalize grt_3
global_route -end_incremental -congestion_report_file $reports/10_congestion_timing.rpt

# Antennas
# Diodes only: in top-p6 antenna repair inserted 12 jumpers and the
# incremental routing after them stopped on congestion (GRT-0232).
set corner_runs {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend corner_runs $net }
}
release_corner_runs
repair_antennas -iterations 5 -ratio_margin 10 -diode_only
global_connect

# Fanout after the diodes
# A diode is a load, and in top-p9 four diodes on the event counters' clock
# gate enable took its buffer to a fanout of 11 against 8. The corner runs
# are kept from this repair as from the earlier ones: in top-p18 it put two
# buf_8 on a run of scan_in[2] with diodes, the legalizer carried one of
# them 679 um, and setup fell from -0.081 ns to -0.952 ns on that input.
foreach net $corner_runs { $net setDoNotTouch 1 }
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize grt_4
global_route -end_incremental -congestion_report_file $reports/10_congestion_fanout.rpt
release_corner_runs

global_connect
check_placement -verbose
check_antennas -report_file $reports/10_antennas.rpt
estimate_parasitics -global_routing
set cfg_clock_load [expr {1e15 * [[get_nets clk_cfg] wire_capacitance [sta::find_scene slow] max]}]
puts [format "clk_cfg port net after the last global routing: %.0f fF of wire at the slow corner" $cfg_clock_load]

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/10_wns.rpt
report_tns -max -digits 3 >> $reports/10_wns.rpt
report_worst_slack -min -digits 3 >> $reports/10_wns.rpt
report_tns -min -digits 3 >> $reports/10_wns.rpt
report_design_area >> $reports/10_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/10_hold_fast.rpt
exec cat $reports/10_wns.rpt >@ stdout

finish_stage 10_grt
