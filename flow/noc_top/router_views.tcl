# noc_router abstract and timing view for the top, one corner per session

set build $::env(BUILD)
set corner $::env(CORNER)
set router_odb $::env(ROUTER_ODB)
set views $build/router
file mkdir $views

read_db $router_odb
set_thread_count 4

# Liberty of this corner alone
# With several corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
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
source $platform_dir/setRC.tcl

# Router constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, so the
# set_driving_cell lines are left out of the router's own SDC here.
set sdc_text {}
set sdc_file [open flow/noc_router/func.sdc]
foreach line [split [read $sdc_file] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { append sdc_text $line \n }
}
close $sdc_file
set sdc_copy $views/func_${corner}.sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_copy

# Clock
# Before the router's tree is built its clock stays ideal, because the wire of
# an unbuffered clock net would go into every arc.
set clock_net [[[ord::get_db_block] findBTerm clk_noc] getNet]
if {[llength [$clock_net getITerms]] <= 8} {
  set_propagated_clock [all_clocks]
}

# Parasitics
set spef [file rootname $router_odb]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Timing view
write_timing_model -library_name noc_router_$corner $views/noc_router_$corner.lib
report_clock_min_period
report_clock_latency > $views/clock_latency_$corner.rpt

# Abstract
# Metal1 to Metal5 are closed over the whole partition. TopMetal1 is left open
# but for the supply pins, because the top's trunks run in the lanes between
# them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/noc_router_full.lef
  set full [open $views/noc_router_full.lef]
  set lef_file [open $views/noc_router.lef w]
  set in_obs 0
  set skip 0
  foreach line [split [read $full] \n] {
    set word [lindex $line 0]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && $word eq "LAYER"} { set skip [expr {[lindex $line 1] eq "TopMetal1"}] }
    if {$in_obs && $word eq "END"} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $lef_file $line }
  }
  close $full
  close $lef_file
  file delete $views/noc_router_full.lef

  # Antenna values of the inputs
  source flow/common/abstract_antenna.tcl
  abstract_antennas $views/noc_router.lef $views [list $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
}
