# noc_top abstract and timing view for chip integration, one corner per session

set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/router
set handoff $build/handoff
file mkdir $handoff

read_db $build/final.odb
set_thread_count 4

# Liberty of this corner alone
# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the next level.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x16_c2_bm_bist
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $sram_dir/lib/$sram_master$sram_suffix.lib
read_liberty $views/noc_router_$corner.lib

# Constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, so the
# set_driving_cell lines are left out here.
set sdc_text {}
set sdc_file [open flow/noc_top/func.sdc]
foreach line [split [read $sdc_file] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { append sdc_text $line \n }
}
close $sdc_file
set sdc_copy $handoff/func_${corner}.sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_spef $build/final_$corner.spef
read_sdc $sdc_copy

# Timing view
write_timing_model -library_name noc_top_$corner $handoff/noc_top_$corner.lib
report_clock_latency > $handoff/clock_latency_$corner.rpt

# Abstract
# Each input pin gets the antenna gate area that the top's own wire and
# gates on its net leave free (flow/common/abstract_antenna.tcl).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/noc_top.lef
  source flow/common/abstract_antenna.tcl
  abstract_antennas $handoff/noc_top.lef $handoff [list $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef $views/noc_router.lef]
}
file delete $sdc_copy
