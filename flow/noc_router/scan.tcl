# noc_router scan flops

set build $::env(BUILD)
read_db $build/4_pins.odb
source flow/common/views.tcl
source flow/common/kit.tcl
read_sdc flow/noc_router/func.sdc

# Scan flops
# This runs before the power grid, because scan_replace crashes on IHP once
# the grid is built.
scan_replace

# Scan enable
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

write_db $build/5_scan.odb
