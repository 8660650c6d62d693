# noc_top global placement and scan chains

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/6_pdn.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
read_sdc flow/noc_top/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Mesh stages and maintenance requests
# Each stage's flops are packed in front of the router pins of its link and
# locked through global placement, which then draws the stage's other cells
# to them. Fences here made global placement fail (GPL-0301, GPL-0305). The
# table engine's request group for each router is packed the same way in
# front of that router's maintenance pins, so that the request crosses the
# band once, from the engine, and not once for each router.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router [[ord::get_db] findMaster noc_router]
set band_low [expr {[$router getHeight] / double($dbu) + 3.78 * round($port_margin / 3.78)}]
set band_high [expr {[[$block getDieArea] yMax] / double($dbu) - $band_low}]
set stages [dict merge [mesh_stages] [service_groups]]
dict for {stage place} $stages {
  lassign $place pin_x pin_y pin_count flops
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set side [expr {sqrt($area / $stage_density)}]
  set low [expr {$band_low + $partition_halo}]
  set high [expr {$band_high - $partition_halo - $side}]
  set x0 [expr {0.48 * round(($pin_x - $side / 2.0) / 0.48)}]
  set y0 [expr {3.78 * round(min(max($pin_y - $side / 2.0, $low), $high) / 3.78)}]
  set x $x0
  set y $y0
  foreach inst $flops {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $x0 + $side} {
      set x $x0
      set y [expr {$y + 3.78}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + 0.48 * ceil($width / $stage_density / 0.48)}]
  }
  puts [format "%s: %d flops packed at %.0f %.0f um, %.0f um square, its %d router pins centred at %.0f %.0f um" \
    $stage [llength $flops] [expr {$x0 + $side / 2.0}] [expr {$y0 + $side / 2.0}] $side $pin_count $pin_x $pin_y]
}

# Lockup latches between routers
# A latch whose output feeds a router's scan input goes in front of that pin.
# Its input then takes the long run across the band, where the latch is still
# open, and a latch left at the far end missed setup by 0.47 ns on its weak
# output.
set held {}
set stacked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set router [[$iterm getInst] getName]
    set step [expr {[dict exists $stacked $router] ? [dict get $stacked $router] : 0}]
    dict set stacked $router [expr {$step + 1}]
    set pin_y [expr {$pin_y / double($dbu)}]
    if {$pin_y < ($band_low + $band_high) / 2.0} {
      set y [expr {3.78 * ceil(($band_low + $partition_halo) / 3.78) + 3.78 * $step}]
    } else {
      set y [expr {3.78 * floor(($band_high - $partition_halo) / 3.78) - 3.78 * ($step + 1)}]
    }
    set x [expr {0.48 * round($pin_x / double($dbu) / 0.48)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    lappend held $inst
    break
  }
}
puts "lockup latches in front of router scan inputs: [llength $held]"

# Margins
# Soft blockages keep the top's logic out of the rows beside and around the
# routers, which have no routing room across the routers to the band. Logic
# that the placer had put there by the configuration pins sent about 200 nets
# over router (0,0) in global routing. Detailed placement ignores soft
# blockages, so port buffers still sit beside their pins.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {y0 y1} [list 0.0 $band_low $band_high $die_height] {
  set margin [odb::dbBlockage_create $block 0 [expr {round($y0 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($y1 * $dbu)}]]
  $margin setSoft
}

# Global placement
# Placement is not timing driven, because its virtual repair stops on a
# clock gate output here (RSZ-2008, wire step options empty). The band holds
# the top's cells at about 48% after the configuration change, and at a target
# density of 0.55 the routability inflation drove the placer to diverge
# (GPL-0305); at 0.65 it converges to 19% overflow and the legalizer does the
# rest.
global_placement -routability_driven -density 0.65
dict for {stage place} $stages {
  foreach inst [lindex $place 3] { $inst setPlacementStatus PLACED }
}
foreach inst $held { $inst setPlacementStatus PLACED }

# Cells left outside the band
# The soft blockages do not hold every cell: the configuration port's output
# flops follow their pins down the west margin, and tie cells sit over the
# routers between the strap pins that they drive. Each goes to the band's
# nearer edge at its own x, so that only port buffers and the corner
# repeaters (repair stage) stand outside the band.
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set y_um [expr {$y / double($dbu)}]
  if {$y_um >= $band_low && $y_um < $band_high} continue
  if {$y_um < $band_low} {
    set y_um [expr {$band_low + $partition_halo}]
  } else {
    set y_um [expr {$band_high - $partition_halo - 3.78}]
  }
  set x_um [expr {min(max($x / double($dbu), $west_margin), [[$block getDieArea] xMax] / double($dbu) - $edge_margin - 5.0)}]
  $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
  incr outside
}
puts "cells moved from outside the band to its edge: $outside"

# Scan chains
# Chains 0 to 3 leave the last router through a lockup latch and then take the
# top's clk_noc flops, in a snake over 40 um columns. Chain 4 holds the
# clk_cfg flops. No chain ends on the first stage of a synchronizer.
proc snake {insts} {
  set ranked {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (40.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    lappend ranked [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lappend ordered [lindex $entry 2]
  }
  set last [lindex $ordered end]
  if {[string match *meta* [$last getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [list $last [lindex $ordered end-1]]]
  }
  return $ordered
}

proc stitch {first_net insts port_name} {
  set block [ord::get_db_block]
  set previous $first_net
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }
  set port [$block findBTerm $port_name]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match *tielo* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
}

set noc_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[get_name $clocks] eq "clk_cfg"} { lappend cfg_flops $inst } else { lappend noc_flops $inst }
}
set noc_flops [snake $noc_flops]
set cfg_flops [snake $cfg_flops]

set clock_net [[$block findBTerm clk_noc] getNet]
set high [odb::dbNet_create $block lockup_tie_high]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] lockup_tie]
[$tie findITerm L_HI] connect $high
$tie setLocation {*}[[lindex $noc_flops 0] getLocation]
$tie setPlacementStatus PLACED
set chains 4
set length [expr {int(ceil([llength $noc_flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set router_end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  # The port moves to the chain's last top flop below. The router's end keeps
  # this net, which must lose the port's name, or the written netlist joins
  # the two drivers.
  $router_end rename "scan_lockup_${chain}_d"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
  [$latch findITerm D] connect $router_end
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $high
  set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_out
  set members [snake [lrange $noc_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
  $latch setLocation {*}[[lindex $members 0] getLocation]
  $latch setPlacementStatus PLACED
  stitch $latch_out $members "scan_out\[$chain\]"
  puts "scan chain $chain: lockup latch and [llength $members] top flops after the routers"
}
set scan_in [$block findBTerm "scan_in\[4\]"]
set first [$scan_in getNet]
if {$first eq "NULL"} {
  set first [odb::dbNet_create $block scan_in_4]
  $scan_in connect $first
}
stitch $first $cfg_flops "scan_out\[4\]"
puts "scan chain 4: [llength $cfg_flops] top flops"

global_connect

finish_stage 7_gpl
