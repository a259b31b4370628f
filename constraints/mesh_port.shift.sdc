set root [expr {[info exists ::env(CARNAC_ROOT)] ? $::env(CARNAC_ROOT) : [pwd]}]
source [file join $root constraints budgets.tcl]

# CLOCK
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en] ;# scan shift: chains load and unload
set_case_analysis 1 [get_ports test_mode] ;# test: clock gates open, resets from the pin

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
set inputs [get_ports -filter "direction == input" {link_* scan_in* cfg_* va_* sa_* xbar_* rst_n scan_en test_mode}]
set outputs [all_outputs]
set grants [get_ports {sa_grant* sa_out_grant_*}]
set others [get_ports -filter "direction == input" {link_* scan_in* cfg_* va_* xbar_* rst_n scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.5 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0 $others
# The grants come from the top's allocators in shift as in function, through
# the same gates after the same (scan) flops, so they keep the functional
# minimum (grant_min, budgets.tcl): route 12 read -9.0 ps of shift hold on
# the buffer SRAMs' read address from a minimum of 0.
set_input_delay {*}$outside -min $grant_min $grants
set_output_delay {*}$outside -max [expr {0.5 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
