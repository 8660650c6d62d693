# noc_router antenna repair after an ECO's detailed routing

set build $::env(BUILD)
read_db $build/11_eco_routed.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $::env(ROUTE_THREADS)

set reports $build/reports
set block [ord::get_db_block]

# Largest cumulative metal ratio at one pin of a net, over the metal layers
# where no diffusion protects it (OpenROAD's required ratio is the plain
# limit there).
proc unprotected_ratio {net pin_name} {
  global reports
  set report_file $reports/11_antennas_net.rpt
  check_antennas -net [$net getName] -verbose -report_file $report_file
  set report [open $report_file]
  set lines [split [read $report] \n]
  close $report
  set ratio 0.0
  set at_pin 0
  set metal 0
  set previous ""
  foreach line $lines {
    set text [string trim $line]
    if {[string match "Pin:*" $text]} {
      set at_pin [expr {[lindex $text 1] eq $pin_name}]
    } elseif {[string match "Layer:*" $text]} {
      set metal [string match *Metal* [lindex $text 1]]
    } elseif {$at_pin && $metal && [string match "Required ratio:*(Cumulative area)" $text]
              && [string match "Cumulative area ratio:*" $previous] && [lindex $text 2] <= $::antenna_limit} {
      set ratio [expr {max($ratio, [lindex $previous 3])}]
    }
    set previous $text
  }
  return $ratio
}

# Diodes at SRAM inputs near the limit
# The kit's deck takes a layer's cumulative ratio over all the lower metal of
# the part that the layer joins, where OpenROAD adds each lower layer's
# partial ratio as it stood when that layer was etched. In router-p9 the
# deck, with each diode counted from the layer that joins it
# (tests/antenna/strict.py), read meshx's A_ADDR[7] at 224.4, where
# OpenROAD read 176 on the SRAM LEF's reduced gate area (186 on the real one
# with the pin's own metal) and left it, under its repair threshold of 180.
# In router-p10, with a diode at each input over 150, the deck read meshx's
# A_ADDR[2] at 201.8 where OpenROAD read 111.1 on the routed database: the
# two differ by up to 1.82 times. Each SRAM input whose net reads over 75 on
# an unprotected layer (34 inputs of router-p10's 900) gets a diode beside its
# pin, which leaves the deck under 137 at that factor, placed while every
# other cell stays locked.
set ::antenna_limit 200.0
set sram_ratio_limit 75.0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set ratio [unprotected_ratio $net $pin_name]
    if {$ratio <= $sram_ratio_limit} continue
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts [format "SRAM input %s on %s: cumulative ratio %.1f, diode sram_diode_%d" \
      $pin_name [$net getName] $ratio $sram_diodes]
    incr sram_diodes
  }
}
puts "diodes beside SRAM inputs over $sram_ratio_limit: $sram_diodes"

# Diodes at input ports with long wires inside
# The abstract gives each input the gate area that the partition's own
# largest cumulative ratio leaves free (flow/common/abstract_antenna.tcl),
# and OpenROAD at the top adds the top's wire on any layer to that one
# figure. In router-p11, meshy_rx_flit[34] ran 105 um on Metal3 and Metal4 to
# its hold buffer (187.1 at Metal4), which left the top 12.9 of 200, and in
# top-p13 both routers whose input the top reaches by a Metal2 stub over the
# channel failed its antenna check (303.2 and 255.4). Each input port whose
# net reads over this on an unprotected layer gets a diode beside its pin
# inside the partition, which protects the gates behind it, so that its
# abstract leaves the top the whole ratio.
set port_ratio_limit 100.0
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set ratio 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set ratio [expr {max($ratio, [unprotected_ratio $net $pin_name])}]
  }
  if {$ratio <= $port_ratio_limit} continue
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts [format "input port %s: cumulative ratio %.1f, diode port_diode_%d" [$bterm getName] $ratio $port_diodes]
  incr port_diodes
}
puts "diodes beside input ports over $port_ratio_limit: $port_diodes"
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
global_route -end_incremental
file delete $reports/11_antennas_net.rpt

# Antennas, and the diodes' own wires
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/11_eco_antennas.rpt

write_db $build/11_eco.odb
