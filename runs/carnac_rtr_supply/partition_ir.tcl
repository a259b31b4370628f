set out $::env(OUT)
read_db $::env(ODB)

# RESISTANCE
# This session reads no Liberty, so it has no units for set_layer_rc. The platform's RC table
# goes into the technology instead: kohm per um of minimum width becomes ohm per square, and
# kohm per via becomes ohm per cut.
set tech [ord::get_db_tech]
proc set_layer_rc {args} {
  global tech
  array set option $args
  if {[info exists option(-via)]} {
    [$tech findLayer $option(-via)] setResistance [expr {$option(-resistance) * 1e3}]
  } else {
    set layer [$tech findLayer $option(-layer)]
    $layer setResistance [expr {$option(-resistance) * 1e3 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  }
}
proc set_wire_rc {args} {}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# POWER
set supply 0.63
set total 0.0
set fh [open $out/power.txt]
while {[gets $fh line] >= 0} {
  lassign $line name power
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
}
close $fh
puts [format "Power: %.2f mW" [expr {$total * 1e3}]]

# SOURCES
# Each point of the sources file becomes a square of the M6 strap's width in a voltage
# source file. FEED=pins feeds the nets over their whole M6 pins instead, as sign-off does
# without sources.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set text [read [open $::env(SOURCES)]]
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(\[^=\]*)\n\\\]" $text -> body]} {
    error "$::env(SOURCES) has no sources.$name"
  }
  set volts [expr {$name eq "VDD" ? $supply : 0.0}]
  set fh [open $out/$name.vsrc w]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $fh "$x,$y,0.288,$volts"
    incr count
  }
  close $fh
  puts "Sources: $count points for $name"
}

# SOLVE
foreach name {VDD VSS} {
  set options [list -net $name -voltage_file $out/$name.voltage.csv -error_file $out/$name.error.rpt]
  if {[info exists ::env(FEED)] && $::env(FEED) eq "pins"} {
    analyze_power_grid {*}$options
  } else {
    analyze_power_grid {*}$options -vsrc $out/$name.vsrc
  }
}
