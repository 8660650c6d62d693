# noc_top scan flops

source flow/noc_top/load.tcl
read_db $build/4_pins.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
read_sdc flow/noc_top/func.sdc

# Scan flops
# This runs before the power grid, because scan_replace crashes on IHP once
# the grid is built.
scan_replace

# Scan enable
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

finish_stage 5_scan
