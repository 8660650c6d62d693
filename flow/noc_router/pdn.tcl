# noc_router power grid

set build $::env(BUILD)
read_db $build/5_scan.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply nets
# The tables' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs parallel to the rails and would join nothing in the cell rows,
# so the rails reach the TopMetal1 straps, which are the supply pins, by via
# stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap [partition_tm1_straps $die_width] {
  lassign $strap net x
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $tm1_strap_width \
    -offset [expr {$x - $core_x0}] -spacing 2.0 -pitch $tm1_lane_pitch -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Route table grid
define_pdn_grid -name tables -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid tables -layer Metal5 -width $m5_stripe_width -spacing $m5_stripe_spacing \
  -pitch $m5_pair_pitch -offset $m5_offset
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# Check
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build/6_pdn.odb
