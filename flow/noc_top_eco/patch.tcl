# noc_top ECO: the patched RTL's cones brought into the released database

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/release.odb
source flow/common/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Edits from cones.py
set eco_cells {}
set eco_registers {}
set eco_endpoints {}
proc eco_cell {name master connections} { lappend ::eco_cells [list $name $master $connections] }
proc eco_register {name master siblings connections} {
  lappend ::eco_registers [list $name $master $siblings $connections]
}
proc eco_endpoint {inst pin reference} { lappend ::eco_endpoints [list $inst $pin $reference] }
proc eco_output {port reference} { error "eco: output port $port changes, which this flow does not handle" }
source $build/edits.tcl

# New cells
# The patched netlist's flops have no scan input; each becomes the scan flop
# of the same drive.
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}
foreach cell $eco_cells {
  lassign $cell name master
  odb::dbInst_create $block [find_master $master] $name
}
foreach register $eco_registers {
  lassign $register name master
  regsub {^sg13g2_df} $master sg13g2_sdf master
  odb::dbInst_create $block [find_master $master] $name
}

# Nets by reference: a new net, a pin of the database, a port or a constant
set tie_count 0
set touched {}
proc resolve {reference} {
  set net [resolve_net $reference]
  dict set ::touched [$net getName] 1
  return $net
}
proc resolve_net {reference} {
  global block tie_count
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "eco: no cell $first" }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[string map {/ _ . _ \\ {} [ _ ] _ $ _} $first]_$second]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      if {$net eq "NULL"} { error "eco: port $first has no net" }
      return $net
    }
    tie {
      set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$first ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $block [find_master $master] eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$inst findITerm $pin] connect $net
      incr tie_count
      return $net
    }
  }
  error "eco: reference $reference"
}

foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# Registers: scan enable from a released register beside each, and each new
# register joins the scan chain right after that register. The tree gives a
# leaf buffer eight sinks, the kit's fanout limit, so the new registers of one
# counter get a leaf buffer of their own: a copy of a sibling's leaf buffer on
# the same branch, chosen where that branch has room for one more buffer.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}
set clock_leaves {}
proc clock_leaf {group siblings} {
  global block clock_leaves
  if {[dict exists $clock_leaves $group]} { return [dict get $clock_leaves $group] }
  foreach name $siblings {
    set leaf_net [[[$block findInst $name] findITerm CLK] getNet]
    set driver [[$leaf_net getFirstOutput] getInst]
    set branch [[$driver findITerm A] getNet]
    if {[sink_count $branch] >= 8} continue
    set index [dict size $clock_leaves]
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_$index]
    set net [odb::dbNet_create $block eco_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    dict set ::touched [$branch getName] 1
    dict set clock_leaves $group $net
    return $net
  }
  error "eco: no clock branch with room beside $group"
}
set stitched {}
foreach register $eco_registers {
  lassign $register name master siblings connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  set found 0
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    set output [[$sibling findITerm Q] getNet]
    set next {}
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $sibling} { lappend next $load }
    }
    if {[llength $next] != 1 || [lsearch $stitched $sibling_name] >= 0} continue
    set net [[$sibling findITerm SCE] getNet]
    [$inst findITerm SCE] connect $net
    dict set touched [$net getName] 1
    set net [clock_leaf [regsub {\.[^.]*$} $name {}] $siblings]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] 1
    [$inst findITerm SCD] connect $output
    dict set touched [$output getName] 1
    set chain_net [odb::dbNet_create $block eco_scan_[llength $stitched]]
    dict set touched [$chain_net getName] 1
    [$inst findITerm Q] connect $chain_net
    set load [lindex $next 0]
    $load disconnect
    $load connect $chain_net
    lappend stitched $sibling_name
    set found 1
    break
  }
  if {!$found} { error "eco: no scan chain position beside $name" }
}
# The register's output may already have loads from the new cones.
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  set output [[$inst findITerm Q] getNet]
  set cone_net [$block findNet eco_net_[string map {/ _ . _ \\ {} [ _ ] _ $ _} [lindex $register 0]]_Q]
  if {$cone_net ne "NULL" && $cone_net ne $output} {
    foreach load [$cone_net getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $output
    }
    odb::dbNet_destroy $cone_net
  }
}

# Changed endpoints
set released_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [resolve $reference]
  set old [$iterm getNet]
  if {$old eq $net} continue
  if {$old ne "NULL"} { lappend released_nets [$old getName] }
  $iterm disconnect
  $iterm connect $net
}

# Dead gates
# Cells are removed upward from the released endpoints' nets while no load
# remains but antenna diodes, which go with them.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp]} continue
    incr count
  }
  return $count
}
set removed {}
set removed_cells 0
set removed_nets 0
set work $released_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} continue
  if {[live_loads $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    incr removed_cells
    lappend work {*}$inputs
  }
  if {[live_loads $net] == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq [find_master sg13g2_antennanp]} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr removed_cells
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
}

# Nets whose pins changed, for routing
foreach name $released_nets { dict set touched $name 1 }
set out [open $build/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

# Cells added and removed, for the picture and the frozen check
set out [open $build/added_cells.txt w]
foreach cell $eco_cells { puts $out [lindex $cell 0] }
foreach register $eco_registers { puts $out [lindex $register 0] }
for {set index 0} {$index < $tie_count} {incr index} { puts $out eco_tie_$index }
for {set index 0} {$index < [dict size $clock_leaves]} {incr index} { puts $out eco_clock_$index }
close $out
set out [open $build/removed_cells.txt w]
puts $out [join [lsort $removed] \n]
close $out

puts [format "eco patch: %d cells and %d registers added, %d endpoints moved, %d cells and %d nets removed" \
  [llength $eco_cells] [llength $eco_registers] [llength $released_nets] $removed_cells $removed_nets]
write_db $build/1_patched.odb
write_verilog $build/1_patched.v
