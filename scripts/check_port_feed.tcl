read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster mesh_port]
set side_x [$master getWidth]
set side_y [$master getHeight]

# STATED POINTS
set text [read [open $::env(SOURCES)]]
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(\[^=\]*)\n\\\]" $text -> body]} {
    error "$::env(SOURCES) has no sources.$name"
  }
  set stated($name) [lsort [lmap {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    format "%s %.3f %.3f" $layer $x $y
  }]]
}

# PINS IN THE PARTITION FRAME
foreach name {VDD VSS} {
  set pins($name) {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pins($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# CROSSINGS OF EACH COPY
set failed 0
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  incr copies
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach name {VDD VSS} {
    set seen {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set x [expr {$orient in {MY R180} ? [$box xMax] - $centre : $centre - [$box xMin]}]
        set low [expr {$orient in {MX R180} ? [$box yMax] - [$wire yMax] : [$wire yMin] - [$box yMin]}]
        set high [expr {$orient in {MX R180} ? [$box yMax] - [$wire yMin] : [$wire yMax] - [$box yMin]}]
        foreach pin $pins($name) {
          lassign $pin xl yl xh yh
          set y [expr {($yl + $yh) / 2}]
          if {$x >= $xl && $x <= $xh && $y >= $low && $y <= $high} {
            lappend seen [format "M6 %.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          }
        }
      }
    }
    set seen [lsort -unique $seen]
    if {$seen ne $stated($name)} {
      set extra [lmap point $seen {expr {$point in $stated($name) ? [continue] : $point}}]
      set missing [lmap point $stated($name) {expr {$point in $seen ? [continue] : $point}}]
      puts "FAIL [$inst getName] $name: [llength $seen] crossings, [llength $extra] not stated\
        ([lrange $extra 0 2]), [llength $missing] stated but missing ([lrange $missing 0 2])"
      set failed 1
    } else {
      puts "PASS [$inst getName] $name: [llength $seen] crossings as stated"
    }
  }
}
if {!$copies} {
  puts "FAIL no copy of mesh_port in $::env(ODB)"
  set failed 1
}
exit $failed
