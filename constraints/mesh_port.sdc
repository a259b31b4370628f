set root [expr {[info exists ::env(CARNAC_ROOT)] ? $::env(CARNAC_ROOT) : [pwd]}]
source [file join $root constraints budgets.tcl]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

# TEST CONTROLS
# Sign-off holds both low in this mode. The flow leaves them free so that the
# shift paths through the scan inputs get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en] ;# functional mode, no shift
  set_case_analysis 0 [get_ports test_mode] ;# functional mode, gates and resets as in use
}

# DRIVERS AND LOADS
# write_timing_model counts a port driver into every arc, so the views are
# written with ::timing_model set and no driver.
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

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINK
set link_inputs [get_ports -filter "direction == input" {link_* scan_in*}]
set link_outputs [get_ports -filter "direction == output" {link_* scan_out*}]
set_input_delay {*}$outside -max $link_at_partition $link_inputs
set_input_delay {*}$outside -min [expr {-$link_hold_margin}] $link_inputs
set_output_delay {*}$outside -max $link_at_partition $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SWITCH ALLOCATION
set sa_outputs [get_ports {sa_credit_avail*}]
set sa_front_outputs [get_ports {sa_front_valid* sa_front_tail*}]
set_input_delay {*}$outside -max [expr {$usable - $share_sa_in}] [get_ports sa_grant*]
set_input_delay {*}$outside -min $grant_min [get_ports sa_grant*]
set_input_delay {*}$outside -max [expr {$usable - $share_sa_out_grant}] [get_ports sa_out_grant_*]
set_input_delay {*}$outside -min $grant_min [get_ports sa_out_grant_*]
set_output_delay {*}$outside -max [expr {$usable - $share_sa_out}] $sa_outputs
set_output_delay {*}$outside -min 0 $sa_outputs
set_output_delay {*}$outside -max [expr {$usable - $share_sa_front_out}] $sa_front_outputs
set_output_delay {*}$outside -min 0 $sa_front_outputs

# CROSSBAR
set_output_delay {*}$outside -max [expr {$usable - $share_xbar_rd_data}] [get_ports xbar_rd_*]
set_output_delay {*}$outside -min 0 [get_ports xbar_rd_*]
set_input_delay {*}$outside -max [expr {$usable - $share_reg_in}] [get_ports xbar_tx_*]
set_input_delay {*}$outside -min 0 [get_ports xbar_tx_*]

# VC ALLOCATION
set va_outputs [get_ports {va_req_* va_next_*}]
set_output_delay {*}$outside -max [expr {$usable - $share_va_out}] $va_outputs
set_output_delay {*}$outside -min 0 $va_outputs
set_input_delay {*}$outside -max [expr {$usable - $share_reg_in}] [get_ports va_grant*]
set_input_delay {*}$outside -min 0 [get_ports va_grant*]

# CONFIGURATION, RESET AND TEST CONTROLS
set cfg_inputs [get_ports -filter "direction == input" {cfg_* rst_n scan_en test_mode}]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max [expr {$usable - $share_reg_in}] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max [expr {$usable - $share_flop_out}] $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs
