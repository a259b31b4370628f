# CLOCK SINKS FAR FROM THEIR LEAF
# The tree builder clusters a leaf's sinks from placement and can leave a
# register tens of microns from its leaf buffer: top run 14's clock pin slew
# miss (77.1 ps at the typical corner against 60) was two crossbar registers
# 37 and 60 um from their leaf buffer, whose other sinks stood within 21 um
# (runs/carnac_rtr_signoff.rst). move_slow_clock_sinks, run on the routed
# database with its extracted parasitics, moves every register clock pin on a
# leaf net (clknet_leaf_N_ROOT) whose slew at the slow corner is above
# limit_ps to the nearest other leaf buffer of the same tree (the same ROOT),
# which stands at the same depth. The slew read is the worst over the loaded
# corners (slew_max), the slow corner's. Dummy loads (CKINVDC) stay. It
# returns the names of the nets it changed, and logs each move.
proc move_slow_clock_sinks {block limit_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $root [list $net [$iterm getInst]]
      }
    }
  }
  set moves {}
  dict for {root drivers} $leaves {
    foreach pair $drivers {
      lassign $pair net driver
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match CKINVDC* [[$inst getMaster] getName]]} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          utl::error FLW 995 "clock sink [$inst getName] has no timing pin"
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $limit_ps} {
          continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach other $drivers {
          lassign $other other_net other_driver
          if {$other_net eq $net} {
            continue
          }
          lassign [$other_driver getLocation] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          utl::warn FLW 996 "clock sink [$inst getName] at [format %.1f $slew] ps has no other leaf of $root"
          continue
        }
        lappend moves [list $iterm $net $best $slew $best_distance]
      }
    }
  }
  set changed {}
  foreach move $moves {
    lassign $move iterm from to slew distance
    $iterm disconnect
    $iterm connect $to
    lappend changed [$from getName] [$to getName]
    puts [format "ECO clock_sink moved %s/%s %.1f_ps %s -> %s %.1f_um" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew \
      [$from getName] [$to getName] [expr {double($distance) / $dbu}]]
  }
  return [lsort -unique $changed]
}
