# noc_router floorplan from the synthesized netlist

source flow/common/views.tcl
source flow/noc_router/settings.tcl
set build $::env(BUILD)

read_verilog $build/synth.v
link_design noc_router
source flow/common/kit.tcl
read_sdc flow/noc_router/func.sdc

# Synthesis buffers
# ABC's buffers are removed so that the outline and the later repair start
# from the logic alone.
remove_buffers

# Outline
# The outline is the one fixed at RTL freeze, where 46% of the core held the
# synthesized cells and SRAMs. Patches of the frozen RTL add cells inside it,
# and the floorplan reports the utilization that they reach.
lassign $die_size die_width die_height
lassign $core_space space_y space_x
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {($die_width - 2 * $space_x) * ($die_height - 2 * $space_y)}]
puts [format "outline %.2f x %.2f um, synthesized cells and SRAMs %.0f um2, %.1f%% of the core" \
  $die_width $die_height $cell_area [expr {100.0 * $cell_area / $core_area}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space_x $space_y [expr {$die_width - $space_x}] [expr {$die_height - $space_y}]]

# Tracks
# Metal1 to Metal5 use the cells' own grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

report_design_area
write_db $build/2_floorplan.odb
