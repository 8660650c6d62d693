# Buffer chains left by setup repair
# repair_timing can string dozens of single-fanout rebuffer cells on a side
# path (40 in a row on a fault-mask path of the router, 4 ns of delay) and
# then fail on that path. Every rebuffer cell that feeds, or is fed by,
# another rebuffer cell alone is taken out again.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [llength [$output getITerms]] != 2} continue
      if {[string match rebuffer* [[$iterm getInst] getName]]} {
        dict set chained [$inst getName] 1
        dict set chained [[$iterm getInst] getName] 1
      }
    }
  }
  set names [dict keys $chained]
  puts "rebuffer cells in chains: [llength $names]"
  if {[llength $names] > 0} { remove_buffers {*}$names }
}
