# noc_router global placement and scan chains

set build $::env(BUILD)
read_db $build/6_pdn.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
read_sdc flow/noc_router/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Global placement
# The timing-driven placer adds buffers, which need their supplies, and the
# chains below are stitched on legal positions.
global_placement -timing_driven -routability_driven -density 0.62
global_connect
detailed_placement

# Scan chains
# Flops are ordered in a snake over 40 um columns and cut into four chains of
# equal length, so that every shift path is a short hop to a neighbour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set column [expr {int($x / (40.0 * $dbu))}]
  set rank [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $rank $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chains 4
set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  foreach flop $members {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low. Its tie cell goes once nothing else uses it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach pin [$tied getITerms] { odb::dbInst_destroy [$pin getInst] }
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flops"
}

write_db $build/7_gpl.odb
