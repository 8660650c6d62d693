# noc_top ECO: the nets whose pins changed routed again, the others kept

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/2_placed.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
source flow/noc_top_eco/eco_lib.tcl
set_thread_count $::env(ROUTE_THREADS)

set file [open $build/route_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set reports $build/reports
file mkdir $reports
route_again $names $reports/3_route_drc.rpt
check_antennas -report_file $reports/3_antennas.rpt

write_db $build/3_routed.odb
