set root [expr {[info exists ::env(CARNAC_ROOT)] ? $::env(CARNAC_ROOT) : [pwd]}]
source [file join $root constraints budgets.tcl]

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks reg_clk]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en] ;# scan shift: chains load and unload
set_case_analysis 1 [get_ports test_mode] ;# test: clock gates open, resets from the pins
set_case_analysis 1 [get_ports rst_n] ;# the tester holds the core reset off while the chains shift
set_case_analysis 1 [get_ports reg_rst_n] ;# and the register port reset as well

# DRIVERS AND LOADS
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORTS
# In shift only the chains carry data. Every port keeps half of the tester
# cycle each way, and a hold check from zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]
set core_inputs [get_ports -filter "direction == input" {link_* local_* scan_in* scan_en test_mode}]
set core_outputs [get_ports -filter "direction == output" {link_* local_* scan_out*}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max [expr {0.5 * $shift_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.5 * $shift_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$reg_side -max [expr {0.5 * $shift_period}] $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max [expr {0.5 * $shift_period}] $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# REGISTER PORT CROSSINGS
# The tester drives clk and reg_clk from one source in shift, so the two are
# timed as one clock, with no exception between them: the scan hops from one
# tree to the other and the register port's crossings get setup and hold.
