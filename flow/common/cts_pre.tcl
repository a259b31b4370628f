# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 (19 ohm/um), so the builder is given M5's values.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the flops. Where SRAM read data is captured by flops (the
# top's local port), their clock pins are taken off the net here and hung on
# the register tree after it is built (cts_post.tcl). In the partition the
# read data leaves by ports, and an early SRAM clock keeps the read address,
# which comes late from the grant pins, clear of the SRAMs' hold time.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(CARNAC_ROOT)/flow/common/clock_trunk.tcl
}
set ::sram_clock_pins {}
foreach inst [expr {[info exists ::env(CTS_SRAMS_ON_REGISTER_TREE)] ? [$block getInsts] : {}}] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0} {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net before the tree"
