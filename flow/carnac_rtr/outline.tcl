source [file join [file dirname [info script]] geometry.tcl]

# OUTLINE
# A square with the southwest notch cut out, as one polygon. The core is the same shape set in
# by two rows, so that rows, taps and straps stop at the notch's inner edges and no rail
# reaches past the die.
set low $core_margin
set high $core_top
set inner [expr {$notch_side + $core_margin}]
set ::env(DIE_AREA) [list $notch_side 0 $die_side 0 $die_side $die_side 0 $die_side \
  0 $notch_side $notch_side $notch_side]
set ::env(CORE_AREA) [list $inner $low $high $low $high $high $low $high $low $inner $inner $inner]

puts [format "Outline: side %.1f um, notch %.1f um, partition %.3f x %.3f um" \
  $die_side $notch_side $port_width $port_height]
puts [format "Across the south arm %.1f um, up a column %.1f um" $side_across $side_up]
