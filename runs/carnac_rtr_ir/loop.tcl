set out $::env(OUT)
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib]
lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_256x32.lib \
  $::env(MESH_PORT_VIEWS)/mesh_port_slow.lib
foreach lib $libs { read_liberty $lib }
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc
source $platform/setRC.tcl

# REMOVE GRID
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} { foreach bpin [$port getBPins] { odb::dbBPin_destroy $bpin } }
}

# REBUILD
source $::env(PDN)
pdngen -failed_via_report $out/failed_vias.rpt
source $::env(BUMPS)
write_db $out/grid.odb

# POWER
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set adder(fakeregfile_64x64) 0.0020
set adder(fakeram7_256x32) 0.0012
set scene [sta::cmd_scene]
# The solver adds each instance's Liberty power to the power it is given, so a macro is
# given only what its charge adds to its Liberty power.
set fh [open $out/macro_power.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "mesh_port" && ![info exists adder($master)]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  if {$master eq "mesh_port"} {
    set power 0.064
  } else {
    set power [expr {$liberty + $adder($master)}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power - $liberty}]
  puts $fh [format "%s %s %.5f" [$inst getName] $master $power]
}
close $fh
report_power > $out/power.rpt

# SOLVE
foreach name {VDD VSS} {
  check_power_grid -net $name -error_file $out/$name.check.rpt
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -error_file $out/$name.error.rpt
}
