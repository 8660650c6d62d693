# Antenna values for an abstract's input pins
# write_abstract_lef gives the pins none, so the antenna check at the next
# level up would see no gate behind an input. Each input's net is checked on
# the loaded routed database, and flow/common/abstract_antenna.py gives the
# pin the gate area that leaves the block's own largest cumulative ratio free.
# A layer where a diode inside the block protects the gates (OpenROAD's
# required ratio is then above the plain limit of 200) adds nothing: the
# top's wire on the pin joins the same diode.
# lef: the abstract, rewritten in place; folder: where the table of inputs
# and the report go; cell_lefs: LEFs with the gate areas of the cells inside.
proc abstract_antennas {lef folder cell_lefs} {
  set block [ord::get_db_block]
  set net_report $folder/antenna_net.rpt
  set inputs [open $folder/antenna_inputs.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set terms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend terms [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$terms eq {}} continue
    check_antennas -net [$net getName] -verbose -report_file $net_report
    set ratio 0.0
    set metal 0
    set previous ""
    set report [open $net_report]
    foreach line [split [read $report] \n] {
      set words [string map {: ""} [string trim $line]]
      if {[lindex $words 0] eq "Layer"} {
        set metal [string match *Metal* [lindex $words 1]]
      } elseif {$metal && [string match "Required ratio * (Cumulative area)" $words]
                && [lindex $words 2] <= 200.0 && [string match "Cumulative area ratio *" $previous]} {
        set ratio [expr {max($ratio, [lindex $previous 3])}]
      }
      set previous $words
    }
    close $report
    puts $inputs "[$bterm getName] $ratio [join $terms]"
  }
  close $inputs
  file delete $net_report
  set plain [file rootname $lef]_plain.lef
  file rename -force $lef $plain
  puts [exec python3 flow/common/abstract_antenna.py $folder/antenna_inputs.txt $plain $lef \
    $folder/antenna_inputs.rpt {*}$cell_lefs]
  file delete $plain
}
