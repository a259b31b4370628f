# VT SWAPS ON A ROUTED DATABASE
# openroad -no_init -exit vt_swap_apply.tcl, with VT_START (a routed
# database), VT_LIST (lines "INSTANCE MASTER") and VT_RESULT. Swaps each
# listed instance's master by odb alone, in a session where neither the
# resizer nor the global router runs: in the ECO's session the swap cost
# the wires of the nets on the cell's pins. Each new master must have the
# old one's layout (size and every pin's shapes, which flow/common/eco.tcl
# checks before it writes the list), and every net must keep its wires.
foreach name {VT_START VT_LIST VT_RESULT} {
  if {![info exists ::env($name)]} {
    puts "VT FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(VT_START)
set db [ord::get_db]
set block [ord::get_db_block]
proc unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set before [unwired $block]
set file [open $::env(VT_LIST)]
set swapped 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Split on blanks, not read as a Tcl list: odb names keep their escaped
  # brackets (data_q\[274\]), which list parsing would drop.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    puts "VT FAIL: unparsed line: $line"
    exit 1
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "VT FAIL: no instance $name or master $master_name"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "VT FAIL: swapMaster refused $name -> $master_name"
    exit 1
  }
  incr swapped
}
close $file
set after [unwired $block]
if {$after != $before} {
  puts "VT FAIL: nets without wires went from $before to $after"
  exit 1
}
write_db $::env(VT_RESULT)
puts "VT swapped $swapped instances, nets without wires $before before and after"
