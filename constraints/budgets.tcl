# CORE CLOCK
# The eco revision runs the same constraints with CLK_PERIOD_PS set to 1250.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1300}]
# Setup uncertainty is 3% of the period (39 ps at 1,300 ps). The locked
# limits hold clk's setup uncertainty to at least 39 ps in the functional
# mode, which the 1,250 ps revision keeps too (3% would be 37.5 ps).
set clk_setup_uncertainty [expr {max(39, ceil(0.03 * $clk_period))}]
set clk_hold_uncertainty 8
set usable [expr {$clk_period - $clk_setup_uncertainty}]

# TEST AND REGISTER CLOCKS
set shift_period 10000
set shift_setup_uncertainty 300
set reg_clk_period 10000
set reg_clk_setup_uncertainty 300

# DIE PORTS
# Counted from the mean clock arrival at the port registers.
set link_outside [expr {0.50 * $clk_period}]
set local_outside [expr {0.35 * $clk_period}]
set reg_outside 4000

# TOP WIRING BETWEEN DIE PINS AND PARTITION PINS
# The longest link route is the turn region over u_port_e or u_port_w, under
# 100 um of buffered M4 and M6. We hold 150 ps for it, so the partition sees
# its link ports at 650 + 150 = 800 ps and keeps 1261 - 800 = 461 ps between
# its port registers and its pins.
set link_top_wire 150
set link_at_partition [expr {$link_outside + $link_top_wire}]

# The link inputs carry their own hold delay inside the partition. The top's
# hold repair put up to three delay cells in front of u_port_n's link_in_data
# pins, in the 4.3 um band that the link buffers fill, and could not place
# them (DPL-0036, runs/carnac_rtr_route.rst).
set link_hold_margin 40

# PARTITION SHARES
# Each share is the part of one cycle that a path spends inside mesh_port, in
# ps, from the partition's register clock to its pin or from its pin to the
# capturing register including setup. The top owns the rest of the usable
# cycle. Shares are fixed in ps, so at 1,250 ps the top loses the 50 ps.
#
# Switch loop, sized at 1,250 ps (usable 1,212 ps). Every port gets a buffer
# from the flow, about 40 ps in LVT at the slow corner, which the first cut
# left out.
#   sa_front_valid flop to pin, flop placed at the pin     100
#     clock to QN and inverter 70, output buffer 25, wire 5
#   top: 300 um out, grant and accept, 300 um back          about 690
#   sa_grant to the eight buffer SRAM address pins          260
#     input buffer 30, one-hot pointer select 80,
#     buffer tree over the SRAM columns 95, SRAM setup 55
#   margin left to the top at 1,250 ps                      162
# The placed partition set the sa_grant share. Its pointer select is two
# levels of about 80 ps (AO22 and AO221 at four VCs, a buffer and AO222 at
# three) where the first cut had one level of 40, and the same grant moves the
# read pointers and fill counts through up to seven levels and a scan flop's
# setup. The output side's credit counter decrement is alike, so
# sa_out_grant_valid and sa_out_grant_vc get 260 ps as well, with the same
# 162 ps of margin. The first placement of the top, with a stub view of this
# partition and before its timing repair, took 821 ps for its own part of the
# grant side (from u_port_e's sa_credit_avail to u_port_w's sa_grant), which
# leaves it 31 ps at 1,250 ps and 80 ps at 1,300 ps.
#
# The permit bits of the escape table and the queued-head rule added logic
# to the grant's cone in the partition: at 260 ps its placement missed by
# 17.5 ps, on the fill counter of the escape VC (the grant's OR with the
# discard, then the count update), with the read-port select at its pins.
# The grant side therefore took 280 ps. The routed partition then missed it
# by 40.8 ps (sign-off run 1), because its SRAMs are clocked one buffer ahead
# of the registers, 50 to 70 ps before the mean arrival that the budget counts
# from, while the top's side of the same paths had 52 ps to spare through the
# routed view. The grant side now takes 320 ps, and the top's part of the loop
# keeps 841 ps at 1,300 ps and 791 ps at 1,250 ps.
#
# Route 11 then missed the grant side by 34.0 ps and the output grant side by
# 27.4 ps (credit counters), on capture registers that sit at the mean: the
# budget counts from the mean at the late derate and captures at the early,
# 5% each way on about 280 ps of partition tree with no common path credited,
# which costs about 28 ps that the shares above left out. Top run 3, timed
# through route 11's final views, kept +47.8 ps on its worst grant loop
# (u_port_w's sa_front_valid back to a sa_grant pin) and +33.1 ps on its
# worst output grant loop (u_port_w's sa_credit_avail back to its
# sa_out_grant_vc), so the partition's two capture shares take 40 and 50 ps
# of the top's part (runs/carnac_rtr_budgets.rst). At 290 ps the output grant
# side still read -9.1 ps at global route (route 12 trial): its credit
# counters take the grant through eight levels after the spend decode. The
# whole loop is judged in flat timing, which these shares do not change.
# The launch side pays the same derate on its clock: route 12 missed
# sa_front_tail[2] by 2.7 ps, a flop clocked 7 ps after the reference at the
# late and early derates, with 95.5 ps from clock to pin. The front valid and
# tail outputs, which start the grant loop, take 110 ps; the top's part of that
# loop kept about 42 ps over its budget after the capture side's 40 ps (run 3
# through route 11's views, +47.8 ps with the capture side 34 ps short). The
# credit outputs, which start the output grant loop, keep 100 ps, as that
# loop's top part has about 10 ps left.
set share_sa_out 100
set share_sa_front_out 110
set share_sa_in 360
set share_sa_out_grant 310

# The grants drive the buffer SRAMs' read address and enable, whose hold
# (50 ps) and setup (50 ps) leave a window that a minimum input delay of 0
# could not meet together with the setup share: the routed partition missed
# hold by 19 ps and setup by 16 ps on the same read enable
# (runs/mesh_port_route.rst). The top's shortest path to a sa_grant pin is
# 103 ps at the fast corner (a priority mask flop through three gates, on the
# placed top of 18a2783), so the partition counts on 40 ps. The top's own
# timing holds it to that: the partition's view carries the hold checks of
# its grant pins.
set grant_min 40

# Buffer read data leaves the SRAM 218 ps x 1.1 = 240 ps after the edge and
# runs up to 90 um to the bottom edge (about 100 ps buffered). The top adds a
# 300 um route, the 4:1 crossbar multiplexer and the crossbar register's setup,
# about 250 ps, so 400 ps here leaves the top 812 ps at 1,250 ps.
set share_xbar_rd_data 400

# The side bits of the read flit (xbar_rd_head and the rest) are flopped at
# the grant edge and travel with the read data to the same crossbar register,
# so they share its budget.
#
# Other flopped outputs (VC allocation candidates, counters, table read data)
# feed top logic that needs most of the cycle, so their flops must stand near
# the bottom pins.
set share_flop_out 150
# The VC allocation candidates leave through flops that stand up to 40 um from
# their pins: route 11 missed va_next_mask[13] by 8.4 ps, while top run 3 kept
# at least +160.4 ps from every partition's va_next and va_req pins to its VC
# allocator through route 11's final views. They take 20 ps more.
set share_va_out 170

# Inputs from top registers: the crossbar register (xbar_tx), the VC
# allocation register (va_grant) and the configuration registers. The top needs
# clock to output and up to 400 um of route, about 300 ps, and keeps 412 ps at
# 1,250 ps. The partition then has 800 ps for the encoder or the candidate
# update and the route up to its link registers.
set share_reg_in 800
