# noc_top global placement and scan chains

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/6_pdn.odb
source flow/common/kit.tcl
read_sdc flow/noc_top/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Global placement
# Placement is not timing driven, because its virtual repair stops on a
# clock gate output here (RSZ-2008, wire step options empty).
global_placement -routability_driven -density 0.55

# Mesh stages
# Each stage is found from the router mesh pins that it feeds, and the centre
# of its cells is printed beside the centre of those pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match mesh* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {![string match u_mesh_* $name]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend stage_pins [lindex [split $name ./] 0] [list $x $y]
      break
    }
  }
}
dict for {stage pins} $stage_pins {
  set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins] * $dbu)}]
  set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins] * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]] || [string match $stage/* [$inst getName]]} {
      lappend cells [$inst getLocation]
    }
  }
  set cell_x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / double([llength $cells] * $dbu)}]
  set cell_y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / double([llength $cells] * $dbu)}]
  puts [format "%s: %d cells centred at %.0f %.0f um, its %d router pins at %.0f %.0f um" \
    $stage [llength $cells] $cell_x $cell_y [llength $pins] $pin_x $pin_y]
}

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
