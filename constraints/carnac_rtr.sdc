set root [expr {[info exists ::env(CARNAC_ROOT)] ? $::env(CARNAC_ROOT) : [pwd]}]
source [file join $root constraints budgets.tcl]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_clk_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks reg_clk]

# TEST CONTROLS
# Sign-off holds both controls low here. The flow leaves them free: scan_en
# so that the shift paths get hold repair, and test_mode so that its net to
# the four partitions gets repeaters, which repair_design skips on a net held
# constant (its pin read 653 ps of slew at global route).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode] ;# functional mode, synchronizers and gates in use
  set_case_analysis 0 [get_ports scan_en] ;# functional mode, no shift
} else {
  set_false_path -from [get_ports test_mode] ;# static in every mode, so the flow repairs only its slew
}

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

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]

# MESH LINKS
set link_inputs [get_ports -filter "direction == input" {link_* scan_en test_mode}]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$outside -max $link_outside $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_outside $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN PORTS
# The scan ports sit on the notch's inner edge beside the local port, so in
# this mode they take the local port's share of the cycle outside the die,
# not a link's. With scan_en low a scan input reaches only the SI pins of
# deselected flops, and the shift mode times them at 10 ns. With the link
# budget, u_port_e's scan inputs missed by 2.7 ps over the 300 um from the
# notch (sign-off run 2).
set_input_delay {*}$outside -max $local_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $local_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free only for the hold repair of the shift paths.
# Its setup is timed by the shift mode at 10 ns, so the flow gives it no
# share of this cycle and spends no setup repair on its fan-out.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# LOCAL PORT
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$outside -max $local_outside $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max $local_outside $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_side -max $reg_outside $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max $reg_outside $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# RESETS
# Both resets assert asynchronously and are released through reset_sync, so
# each pin gets a bound on its delay in place of a clocked budget, and no hold
# check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] ;# released through u_rst_core
set_false_path -hold -from [get_ports rst_n] ;# asynchronous assertion
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n] ;# released through u_rst_reg
set_false_path -hold -from [get_ports reg_rst_n] ;# asynchronous assertion

# REGISTER PORT CROSSINGS
# The request goes to clk and the done flag back to reg_clk through sync_2ff.
# Address, data and read data are held steady on the sending side until the
# other side has seen the synchronized flag, so every crossing path only has
# to settle within one core cycle, well ahead of the two synchronizer edges.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk] ;# request, address, write data
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk] ;# done flag, read data

# In shift the two clocks are one, so the flow keeps hold timed between them
# and its hold repair covers the crossings and the scan hops from reg_clk
# flops into clk flops, which the shift mode checks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk] ;# asynchronous clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk] ;# asynchronous clocks
}
