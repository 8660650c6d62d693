# IHP SG13G2 views for both levels

set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x16_c2_bm_bist

# Physical views
# A database read before this already holds them. SRAM_LEF names a run-time
# copy of the SRAM's LEF whose antenna gate areas leave room for the SRAM's
# own metal (flow/noc_router/sram_lef.py).
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  if {[info exists ::env(SRAM_LEF)]} {
    read_lef $::env(SRAM_LEF)
  } else {
    read_lef $sram_dir/lef/$sram_master.lef
  }
}

# Corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
