# noc_router nets that extraction reads open, routed again

set build $::env(BUILD)
read_db $build/11_eco.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports
set block [ord::get_db_block]

# Nets with pins apart
# In router-p14 one net routed by the ECO, net17052, came out of extraction
# with a pin on a node of its own, although its wire and a via stood on the
# pin, so sign-off read it as open. Each such net loses its wire and is
# routed again once, and the final extraction stops the flow if any is left.
proc open_nets {spef} {
  set list [file rootname $spef].opens
  if {[catch {exec python3 scripts/spef_opens.py $spef > $list 2>@ stdout} message]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      error "spef_opens.py: $message"
    }
  }
  set handle [open $list]
  set nets [split [string trim [read $handle]] \n]
  close $handle
  file delete $list
  set found {}
  foreach name $nets {
    if {$name eq "" || [string match spef_opens:* $name]} continue
    if {[[ord::get_db_block] findNet $name] eq "NULL"} { error "spef_opens.py named no net of the block: $name" }
    lappend found $name
  }
  return $found
}

# The extraction comes from a session of its own (eco_extract.tcl): OpenRCX
# leaves its segments on the database, and the detailed router then lost the
# connectivity of thousands of nets (DRT-0206) in a trial that extracted here.
set nets [open_nets $build/eco_slow.spef]
puts "opens: [llength $nets] nets not joined: $nets"
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  # The detailed router stops on its own earlier wires at ports and SRAM
  # pins (DRT-1010), so those nets are routed again too, as in the ECO.
  set touched {}
  foreach name $nets { lappend touched [$block findNet $name] }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set at_pin [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set at_pin 1 }
    }
    if {$at_pin} { lappend touched $net }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $reports/11_opens_drc.rpt -droute_end_iter 64 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $reports/11_opens_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
}
check_antennas -report_file $reports/11_opens_antennas.rpt

write_db $build/11_opens.odb
