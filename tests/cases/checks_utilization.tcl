# A mesh_port of 20 um with 66 rows and ten inverters, far below 52%
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef

set def [file rootname $::env(LAYOUT_DB)].def
set out [open $def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN mesh_port ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;"
for {set row 0} {$row < 66} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  puts $out "ROW ROW_$row asap7sc7p5t 1080 [expr {1080 + 270 * $row}] $orient DO 330 BY 1 STEP 54 0 ;"
}
puts $out "COMPONENTS 10 ;"
for {set cell 0} {$cell < 10} {incr cell} {
  puts $out "- u_inv_$cell INVx1_ASAP7_75t_R + PLACED ( [expr {2160 + 540 * $cell}] 1080 ) N ;"
}
puts $out "END COMPONENTS\nEND DESIGN"
close $out

read_def $def
write_db $::env(LAYOUT_DB)
