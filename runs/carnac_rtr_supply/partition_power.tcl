set out $::env(OUT)
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib]
lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach lib $libs { read_liberty $lib }
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc

# POWER
# The SRAMs draw their Liberty power at the default activity plus the stated figure, and
# the cells share the rest of the partition's total in proportion to their area. SPREAD=activity
# shares it by the cells' own estimate instead, which puts hot spots on XOR trees.
set total 0.064
set adder(fakeregfile_64x64) 0.0020
set adder(fakeram7_256x32) 0.0012
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set by_activity [expr {[info exists ::env(SPREAD)] && $::env(SPREAD) eq "activity"}]
set sram_power 0.0
set cell_weight 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists adder([$master getName])]} {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set power [expr {$power + $adder([$master getName])}]
    lappend srams [$inst getName] $power
    set sram_power [expr {$sram_power + $power}]
    continue
  }
  if {$by_activity} {
    set weight [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  } else {
    set weight [expr {double([$master getWidth]) * [$master getHeight]}]
  }
  if {$weight > 0} {
    lappend cells [$inst getName] $weight
    set cell_weight [expr {$cell_weight + $weight}]
  }
}

# The solver adds the Liberty power of every instance to the power it is given, so the
# solve runs in a session without Liberty, from this file.
set scale [expr {($total - $sram_power) / $cell_weight}]
set fh [open $out/power.txt w]
foreach {name power} $srams {
  puts $fh [list $name $power]
}
foreach {name weight} $cells {
  puts $fh [list $name [expr {$weight * $scale}]]
}
close $fh
puts [format "Power: SRAMs %.2f mW, %d cells %.2f mW" [expr {$sram_power * 1e3}] [expr {[llength $cells] / 2}] \
  [expr {($total - $sram_power) * 1e3}]]
