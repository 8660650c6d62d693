# Tie cell merging
# repair_tie_fanout leaves one tie cell beside every tied pin. merge_ties then
# lets pins in the same square share one cell, up to a number of loads, and
# prints the counts before and after.
proc merge_ties {masters square_um max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {round($square_um * $dbu)}]
  foreach master $masters {
    set squares {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      lassign [$inst getLocation] x y
      dict lappend squares "[expr {$x / $side}] [expr {$y / $side}]" $inst
    }
    set before 0
    set after 0
    dict for {square ties} $squares {
      set kept {}
      set loads 0
      foreach inst $ties {
        incr before
        set output {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
          error "tie cell [$inst getName] has no driven net"
        }
        set net [$output getNet]
        set count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        # a tie net that reaches a port keeps its own cell
        if {[llength [$net getBTerms]] > 0 || $kept eq "" || $loads + $count > $max_loads} {
          if {[llength [$net getBTerms]] == 0} {
            set kept $net
            set loads $count
          }
          incr after
          continue
        }
        foreach iterm [$net getITerms] {
          if {$iterm eq $output} continue
          $iterm disconnect
          $iterm connect $kept
          incr loads
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    puts "$master: $before cells merged into $after"
  }
}
