# Latest arrival of a rising clock at a pin, in ps, at one corner.
proc balance_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set result ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner ^max clk ^*" [$path tag]]} {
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

proc balance_mean {names {corner ""}} {
  if {$corner eq ""} {
    set corner $::balance_corner
  }
  # Arrivals are read from the timer's paths: bring them up to date.
  sta::find_timing
  set sum 0.0
  set count 0
  foreach name $names {
    set arrival [balance_arrival [get_pins $name] $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0}]
}

# A hardened block's branch counts its clock pin's arrival plus the mean
# arrival at the block's own registers behind that pin, which the block's
# flow writes beside its views (CLOCK_BLOCK_MEAN_SLOW, CLOCK_BLOCK_MEAN_FAST).
# The views' clock tree paths would not serve: their minimum is the SRAMs'.
proc balance_block_insertion {corner} {
  set key CLOCK_BLOCK_MEAN_[string toupper $corner]
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    utl::error FLW 964 "clock balance: a block branch needs $key, the block's mean register arrival after its tree"
  }
  set file [open $::env($key)]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    utl::error FLW 965 "clock balance: no arrival in $::env($key)"
  }
  return $value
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
