# DONT USE
# Scan flops leave the dont-use list for this stage's repairs, so that the
# flops behind sa_front_valid and sa_front_tail can be sized up. SDFHx1 takes
# 60 to 70 ps from clock to QN, most of their 100 ps share.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc port_net_behind {net port_nets} {
  while {[lsearch -exact $port_nets $net] < 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# LOOP INPUTS AT THEIR PINS
# sa_grant and sa_out_grant arrive last in the cycle. Their port buffers go to
# their pins, since the placer had left one grant's buffer 65 um from its pin,
# and the pin's own net then took 57 ps.
set core [$block getCoreArea]
set port_nets {}
set port_x 0
set port_y 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match sa_grant* $name] && ![string match sa_out_grant* $name]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[string match sa_grant* $name]} {
      lappend port_nets [[$inst findITerm Y] getNet]
      incr port_x $x
      incr port_y $y
    }
  }
}

# READ-PORT SELECT AT THE GRANT PINS
# The grant selects the read address and read enable of all eight buffer
# SRAMs. The placer left that select with the read pointers in the west, so
# the grant crossed about 70 um to reach it and the address came back over the
# same ground. The select is hung straight on the grant's port buffers and
# placed beside them, and repair_design builds the address trees again from
# there. The select is every gate that a read pin reaches back through
# buffers, with the gates that feed only it.
set selects {}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match raddr_in* $pin] && $pin ne "ren_in"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      if {[lsearch -exact $sram_buffers [[$driver getInst] getName]] < 0} {
        lappend sram_buffers [[$driver getInst] getName]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {[lsearch -exact $selects $gate] < 0} {
      lappend selects $gate
    }
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set feeder [driver_of [$input getNet]]
      if {$feeder eq "" || [is_buffer [$feeder getInst]] || [string match SDF* [[[$feeder getInst] getMaster] getName]]
          || [lsearch -exact $selects [$feeder getInst]] >= 0} {
        continue
      }
      if {[llength [[$input getNet] getITerms]] == 2} {
        lappend selects [$feeder getInst]
      }
    }
  }
}

# The select's own feeders that a grant drives, such as an inverted copy of
# the grant, go along as well, up to two levels behind the select.
for {set level 0} {$level < 2} {incr level} {
  foreach gate $selects {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set feeder [driver_of [$input getNet]]
      if {$feeder eq "" || [is_buffer [$feeder getInst]] || [string match SDF* [[[$feeder getInst] getMaster] getName]]
          || [lsearch -exact $selects [$feeder getInst]] >= 0} {
        continue
      }
      foreach feeder_input [[$feeder getInst] getITerms] {
        if {[$feeder_input isInputSignal] && [$feeder_input getNet] ne "NULL"
            && [port_net_behind [$feeder_input getNet] $port_nets] ne ""} {
          lappend selects [$feeder getInst]
          break
        }
      }
    }
  }
}

if {[llength $port_nets] == 0 || [llength $selects] == 0} {
  utl::warn FLW 930 "read-port select not found: [llength $port_nets] grant port buffers, [llength $selects] gates"
} else {
  # remove_buffers with no names strips every buffer in the block.
  if {[llength $sram_buffers]} {
    remove_buffers {*}$sram_buffers
  }
  set x [expr {$port_x / [llength $port_nets]}]
  set y [expr {$port_y / [llength $port_nets]}]
  foreach gate $selects {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set port_net [port_net_behind [$input getNet] $port_nets]
      if {$port_net ne "" && $port_net ne [$input getNet]} {
        $input disconnect
        $input connect $port_net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  utl::info FLW 931 "read-port select: [llength $selects] gates placed at the grant pins, [llength $sram_buffers] buffers removed"
  detailed_placement
  estimate_parasitics -placement
  repair_design_helper
}

# SETUP REPAIR
# The stock place stage repairs only slew, capacitance and fanout, and the
# views for the top are written from this stage. The margin is 0 because the
# 1,250 ps revision keeps every port share in ps (budgets.tcl), so the loop
# ends need no more there.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement

# SCAN CONNECTIONS
# Repair can leave a scan input behind a buffer of its flop's functional
# load. Every SI goes back onto the net of the flop or port before the
# buffers, so that each chain keeps running from QN to SI with nothing
# between, and a buffer left with no load goes.
set moved_scan 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$net eq [$scan_input getNet]} {
    continue
  }
  set buffered [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $net
  incr moved_scan
  while {[llength [$buffered getITerms]] == 1 && [llength [$buffered getBTerms]] == 0
      && [is_buffer [[driver_of $buffered] getInst]]} {
    set buffer [[driver_of $buffered] getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
    set buffered $input_net
  }
}
utl::info FLW 932 "scan connections: $moved_scan scan inputs moved in front of repair buffers"

# RESULT
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# SUPPLIES
# The stock flow connects supplies only in its final report, so the port and
# repair buffers stay open until they are connected here.
global_connect
