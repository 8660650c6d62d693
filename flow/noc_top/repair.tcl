# noc_top repair and detailed placement

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/7_gpl.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
source flow/common/ties.tcl
read_sdc flow/noc_top/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Test inputs left free
# The flow times scan_en and test_mode at both values, so that the shift paths
# get the same repair as the functional ones. Sign-off holds each mode by its
# own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Port buffers
buffer_ports -inputs -outputs

# Repeaters on the corner pins' nets
# Each net between a corner pin's buffer and the band gets repeaters in the
# west margin, placed from the far end back toward the driver, so that the
# resizer never puts a buffer on a Steiner point over router (0,0). The new
# nets are kept from the resizer, and the repeaters are fixed in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router [[ord::get_db] findMaster noc_router]
set band_low [expr {[$router getHeight] / double($dbu) + 3.78 * round($port_margin / 3.78)}]
set band_high [expr {[[$block getDieArea] yMax] / double($dbu) - $band_low}]
lassign $repeater_lane lane_west lane_east
set repeaters {}
set pin_buffers {}
set kept_nets {}
set lane_slot 0
set antenna_repeaters 0
set long_hop_repeaters 0
set lane_count [llength [get_ports $corner_pins]]
foreach port [get_ports $corner_pins] {
  set name [get_name $port]
  if {$name eq "clk_cfg"} continue
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue
  # the buffer that buffer_ports put at the pin
  set pin_iterms [$port_net getITerms]
  if {[llength $pin_iterms] != 1} continue
  set pin_buffer [[lindex $pin_iterms 0] getInst]
  lappend pin_buffers $pin_buffer
  if {[$bterm getIoType] eq "INPUT"} {
    set run [[$pin_buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$run getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getName] }
    }
  } else {
    set run [[$pin_buffer findITerm A] getNet]
    set loads [list [[$pin_buffer findITerm A] getName]]
  }
  if {$run eq "NULL" || [llength $loads] == 0} continue
  set pin_y [expr {[[$pin_buffer getBBox] yMin] / double($dbu)}]
  set stations [list [expr {$band_low + $partition_halo}]]
  for {set y [expr {$band_low - $repeater_pitch}]} {$y > $pin_y + 0.5 * $repeater_pitch} {set y [expr {$y - $repeater_pitch}]} {
    lappend stations $y
  }
  # A hop from the pin buffer longer than the antenna hop gets one more
  # repeater at the antenna station's distance from the pin buffer.
  if {[lindex $stations end] - $pin_y > $antenna_hop} {
    lappend stations [expr {$pin_y + $antenna_station}]
    incr antenna_repeaters
  }
  # The first repeater goes in front of the loads that the run reaches: every
  # load of an input's net, and only the pin buffer of an output, whose driver
  # may also feed logic in the band. Each next one goes in front of the last.
  if {[$bterm getIoType] ne "INPUT"} { set stations [lreverse $stations] }
  # Each repeater's hop in: from the station below it on an input's run (the
  # pin buffer below the lowest), from the station above it on an output's
  # (the band's own driver above the highest, a hop in the band). A repeater
  # at the end of a hop longer than the antenna hop is a buf_8, whose input
  # takes the kit's ratio of 200 at about 725 um of wire.
  set cells {}
  set count [llength $stations]
  for {set k 0} {$k < $count} {incr k} {
    set y [lindex $stations $k]
    if {[$bterm getIoType] eq "INPUT"} {
      set from [expr {$k + 1 < $count ? [lindex $stations [expr {$k + 1}]] : $pin_y}]
      set hop [expr {$y - $from}]
    } else {
      set from [expr {$k + 1 < $count ? [lindex $stations [expr {$k + 1}]] : $y}]
      set hop [expr {$from - $y}]
    }
    if {$hop > $antenna_hop} {
      lappend cells $long_hop_cell
      incr long_hop_repeaters
    } else {
      lappend cells $repeater_cell
    }
  }
  # each net takes its own x across the lane, so that the runs spread evenly
  # over the margin's vertical tracks instead of sharing a few columns
  set x [expr {$lane_west + ($lane_east - $lane_west) * $lane_slot / double($lane_count)}]
  incr lane_slot
  set index 0
  foreach y $stations cell $cells {
    set repeater "corner_repeater_${name}_$index"
    regsub -all {[][]} $repeater _ repeater
    set load_pins {}
    foreach load $loads { lappend load_pins [get_pins $load] }
    insert_buffer -load_pins $load_pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name $repeater -net_name ${repeater}_net
    set first_load [$block findITerm [lindex $loads 0]]
    set inst [[[$first_load getNet] getFirstOutput] getInst]
    if {[[$inst getMaster] getName] ne $cell || ![string match ${repeater}* [$inst getName]]} {
      error "no repeater in front of [lindex $loads 0] on $name"
    }
    lappend repeaters [$inst getName]
    set loads [list [[$inst findITerm A] getName]]
    incr index
  }
}
set margin_cells [concat $repeaters [lmap inst $pin_buffers {$inst getName}]]
foreach repeater $repeaters {
  foreach iterm [[$block findInst $repeater] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set in_margin 1
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ni $margin_cells} { set in_margin 0 }
    }
    if {$in_margin} { dict set kept_nets [$net getName] 1 }
  }
}
legalize corner_repeaters
foreach repeater $repeaters { [$block findInst $repeater] setPlacementStatus FIRM }
set_dont_touch [get_nets [dict keys $kept_nets]]
puts "corner repeaters: [llength $repeaters] on [expr {$lane_slot}] nets, $antenna_repeaters of them for the antenna hop,\
  $long_hop_repeaters at the end of a hop over $antenna_hop um ($long_hop_cell),\
  [dict size $kept_nets] nets kept from repair"

# Tie cells
# Flops without a reset in the RTL have their reset pin tied high, and one tie
# cell per net leaves slews of tens of ns that repair_design does not touch.
# repair_tie_fanout puts one tie cell beside every pin, and pins in the same
# 20 um square then share one, up to eight, as in the router: one cell per pin
# filled 1.2 points of the band in top-p9.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
merge_ties {sg13g2_tiehi sg13g2_tielo} 20 8

# Electrical repair
# The flow aims 20% inside every slew and load limit, so that the margin
# survives routing.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Repair buffers placed by the placer
# An incremental global placement puts the new buffers among the logic that
# they serve, instead of leaving the legalizer to push them out of the rows
# over the routers.
global_placement -incremental -routability_driven -density 0.65
legalize repair_design

# Setup repair
# The margin covers the loss from placement to global routing in top-p4.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100
legalize repair_timing

# Electrical repair again
# The first pass leaves a few test_mode fanout buffers just over the slew and
# capacitance limits once legalization has moved them.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
legalize final
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Band utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router [[ord::get_db] findMaster noc_router]
set band_low [expr {[$router getHeight] / double($dbu) + 3.78 * round($port_margin / 3.78)}]
set band_high [expr {[[$block getDieArea] yMax] / double($dbu) - $band_low}]
set band_area [expr {[[$block getDieArea] xMax] / double($dbu) * ($band_high - $band_low)}]
set band_cells 0.0
set own_cells 0
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr own_cells
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set own_area [expr {$own_area + $area}]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  if {$y >= $band_low && $y < $band_high} { set band_cells [expr {$band_cells + $area}] }
}

# Reports
set reports $build/reports
file mkdir $reports
set summary [open $reports/8_summary.rpt w]
puts $summary [format "own cells: %d, %.0f um2" $own_cells $own_area]
puts $summary [format "band: %.2f to %.2f um, utilization %.1f%%" $band_low $band_high [expr {100.0 * $band_cells / $band_area}]]
foreach {stage place} [mesh_stages] {
  lassign $place pin_x pin_y pin_count flops
  set xs [lmap inst $flops {expr {[lindex [$inst getLocation] 0] / double($dbu)}}]
  set ys [lmap inst $flops {expr {[lindex [$inst getLocation] 1] / double($dbu)}}]
  set flop_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set flop_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set farthest 0.0
  foreach x $xs y $ys {
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  puts $summary [format "%s: %d flops centred at %.0f %.0f um, %.0f um from its %d router pins at %.0f %.0f um, farthest flop %.0f um" \
    $stage [llength $flops] $flop_x $flop_y [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}] $pin_count $pin_x $pin_y $farthest]
}
close $summary
report_worst_slack -max -digits 3 > $reports/8_wns.rpt
report_tns -max -digits 3 >> $reports/8_wns.rpt
report_design_area >> $reports/8_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

finish_stage 8_placed
