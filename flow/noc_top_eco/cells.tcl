# Every cell of the released top, for cones.py

read_db $::env(BUILD)/release.odb
set out [open $::env(BUILD)/cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
