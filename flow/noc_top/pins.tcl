# noc_top pins in front of the router pins they feed

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/3_macros.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Core and link ports
# A port wired straight to a router pin goes on the die edge that the router
# pin faces, at the same x or y, so that the wire between them is a straight
# run across the margin.
set router_facing {}
set elsewhere {}
foreach port [get_ports [concat $corner_pins $band_pins $heartbeat_pins]] { lappend elsewhere [get_name $port] }
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $elsewhere} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set box [$inst getBBox]
    set gaps [list \
      west [expr {$x - [$box xMin] / double($dbu)}] east [expr {[$box xMax] / double($dbu) - $x}] \
      south [expr {$y - [$box yMin] / double($dbu)}] north [expr {[$box yMax] / double($dbu) - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    switch $side {
      west  { set location [list 0 $y]; set layer Metal3 }
      east  { set location [list $die_width $y]; set layer Metal3 }
      south { set location [list $x 0]; set layer Metal2 }
      north { set location [list $x $die_height]; set layer Metal2 }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size {0.3 0.6} -force_to_die_boundary
    lappend router_facing [$bterm getName]
    break
  }
}
puts "pins in front of router pins: [llength $router_facing]"

# Configuration and test pins
# They take the west edge from the corner up to the first link pin, so that
# their wires run straight up the west margin to the band. On the south edge
# they ran along the 20 um margin first, which has too few tracks for them.
set first_link_y $die_height
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $router_facing} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= 0} {
    set first_link_y [expr {min($first_link_y, [$box yMin] / double($dbu))}]
  }
}
puts [format "corner pins from 0 to %.2f um on the west edge" [expr {$first_link_y - 10.0}]]
set_io_pin_constraint -pin_names [get_ports $corner_pins] -region left:0-[expr {$first_link_y - 10.0}]

# Heartbeat pins
# Each goes just past the end of its port's group, at the end with more room,
# so that it shares its port's edge and input budget. The corner pins' region
# counts as taken.
set edge_regions {west left east right south bottom north top}
foreach heartbeat [get_ports $heartbeat_pins] {
  set name [get_name $heartbeat]
  set group [string range $name 0 [string first _ $name]]
  set low {}
  set high {}
  set others {}
  foreach pin $router_facing {
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x <= 1.0} {
      set side west; set along $y
    } elseif {$x >= $die_width - 1.0} {
      set side east; set along $y
    } elseif {$y <= 1.0} {
      set side south; set along $x
    } else {
      set side north; set along $x
    }
    if {[string first $group $pin] == 0} {
      set edge $side
      set low [expr {$low eq {} ? $along : min($low, $along)}]
      set high [expr {$high eq {} ? $along : max($high, $along)}]
    } else {
      lappend others $side $along
    }
  }
  if {$low eq {}} { error "no pins of group $group for $name" }
  if {$edge eq "west"} { lappend others west [expr {$first_link_y - 10.0}] }
  set room_low [expr {$low}]
  set room_high [expr {($edge in {west east} ? $die_height : $die_width) - $high}]
  foreach {side along} $others {
    if {$side ne $edge} continue
    if {$along < $low} { set room_low [expr {min($room_low, $low - $along)}] }
    if {$along > $high} { set room_high [expr {min($room_high, $along - $high)}] }
  }
  if {$room_high >= $room_low} {
    set region [list [expr {$high + 2.0}] [expr {$high + $heartbeat_reach}]]
  } else {
    set region [list [expr {$low - $heartbeat_reach}] [expr {$low - 2.0}]]
  }
  puts [format "%s on the %s edge from %.2f to %.2f um" $name $edge {*}$region]
  set_io_pin_constraint -pin_names $heartbeat -region [dict get $edge_regions $edge]:[join $region -]
}

# Clock and reset on the west edge of the band
set router [[ord::get_db] findMaster noc_router]
set band_low [expr {3.78 * round($port_margin / 3.78) + [$router getHeight] / double($dbu)}]
set band_high [expr {$die_height - $band_low}]
set_io_pin_constraint -pin_names [get_ports $band_pins] -region left:$band_low-$band_high

place_pins -hor_layers {Metal3} -ver_layers {Metal2} -min_distance 0.96

finish_stage 4_pins
