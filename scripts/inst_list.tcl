# INSTANCE LIST OF A DATABASE
# One line an instance: NAME MASTER X Y ORIENT (database units), for
# scripts/eco_touched.py. INST_DB names the database, INST_LIST the output.
foreach name {INST_DB INST_LIST} {
  if {![info exists ::env($name)]} {
    puts stderr "inst_list.tcl: $name is not set"
    exit 1
  }
}
read_db $::env(INST_DB)
set block [ord::get_db_block]
set file [open $::env(INST_LIST) w]
puts $file "# instances of $::env(INST_DB): name master x y orient (written by scripts/inst_list.tcl)"
set count 0
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
  incr count
}
close $file
puts "INST_LIST $count instances written to $::env(INST_LIST)"
exit 0
