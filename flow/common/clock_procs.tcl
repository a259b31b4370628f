# Latest arrival of a rising clock at a pin, in ps, at one corner.
proc balance_arrival {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set result ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner ^max $clock ^*" [$path tag]]} {
      set result [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $result
}

# Register clock pins below a net, through buffers and gates.
proc balance_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match *BUF* $master] || [string match ICG* $master]} {
      set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {[$out getNet] ne "NULL"} {
        lappend pins {*}[balance_sinks [$out getNet]]
      }
    }
  }
  return $pins
}

proc balance_mean {names {corner ""} {clock clk}} {
  if {$corner eq ""} {
    set corner $::balance_corner
  }
  # Arrivals are read from the timer's paths: bring them up to date.
  sta::find_timing
  set sum 0.0
  set count 0
  foreach name $names {
    set arrival [balance_arrival [get_pins $name] $corner $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0}]
}

# A hardened block's branch counts its clock pin's arrival plus the mean
# arrival at the block's own registers behind that pin, which the block's
# flow writes beside its views (CLOCK_BLOCK_MEAN_SLOW, CLOCK_BLOCK_MEAN_FAST)
# as a table of pin slew against mean arrival (write_abstract.tcl). The
# views' clock tree paths would not serve: their minimum is the SRAMs'.
proc balance_block_table {corner} {
  set key CLOCK_BLOCK_MEAN_[string toupper $corner]
  if {[info exists ::balance_tables($corner)]} {
    return $::balance_tables($corner)
  }
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    utl::error FLW 964 "clock balance: a block branch needs $key, the block's mean register arrival after its tree"
  }
  set file [open $::env($key)]
  set lines [split [string trim [read $file]] \n]
  close $file
  set table {}
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 965 "clock balance: unparsed line '$line' in $::env($key)"
    }
    lappend table $line
  }
  if {[llength $table] < 2} {
    utl::error FLW 965 "clock balance: $::env($key) has [llength $table] slew points, two at least needed"
  }
  set ::balance_tables($corner) [lsort -real -index 0 $table]
  return $::balance_tables($corner)
}

# The block's mean register arrival behind a pin driven with a slew (ps),
# linear between the table's points and along its end segments beyond.
proc balance_block_insertion {corner {slew 0}} {
  set table [balance_block_table $corner]
  set index 0
  while {$index < [llength $table] - 2 && $slew > [lindex $table [expr {$index + 1}] 0]} {
    incr index
  }
  lassign [lindex $table $index] s0 a0
  lassign [lindex $table [expr {$index + 1}]] s1 a1
  return [expr {$a0 + ($a1 - $a0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Rising slew at a pin at one corner, in ps.
proc balance_pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
  if {![string is double -strict $text]} {
    utl::error FLW 989 "clock balance: no slew read at [get_full_name $pin] ($corner): '$text'"
  }
  return $text
}

# Mean register arrival behind a branch's block pins: each pin's clock
# arrival plus the block's insertion at that pin's slew.
proc block_branch_mean {names corner} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    set arrival [balance_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival + [balance_block_insertion $corner [balance_pin_slew $pin $corner]]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 979 "clock balance: no clock arrival at the block pins $names ($corner)"
  }
  return [expr {$sum / $count}]
}

# Block clock pins below a net, through the chain's repeaters.
proc block_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match *BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[block_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}
