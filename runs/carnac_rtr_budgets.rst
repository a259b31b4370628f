Partition shares of the switch loop
===================================

The partition's two capture ends of the switch loop (``sa_grant`` and
``sa_out_grant_*``) and its VC allocation outputs have fixed shares of the
cycle (``constraints/budgets.tcl``). Route 11 missed them, while the top
timed the same loops through the partition's view with room to spare. This
record gives both sides and the shares that follow.

The partition's side (route 11, sign-off, slow corner)
------------------------------------------------------

================================  ===========  ==========================================
group                             worst        endpoint
================================  ===========  ==========================================
``sa_grant``, share 320 ps        -34.0 ps     ``u_input.g_vc[2].u_queue.sa_front_tail``
``sa_grant`` into SRAM address    -30.6 ps     ``u_input.g_buffer[7].u_buffer.u_macro``
``sa_out_grant_vc``, share 260    -27.4 ps     ``u_output.g_credit[1].count[4]``
``va_next_mask``, share 150       -8.4 ps      output ``va_next_mask[13]``
================================  ===========  ==========================================

The worst path (sign-off's ``setup.rpt``) runs 271 ps from the pin through an
input buffer, the shared ``sa_grant | discard`` term and its two buffers and
four gates into the front tail's flop. The input delay counts from the
reference register at its late arrival (298.5 ps, 5% over), and the capture
flop's clock is read at its early arrival (249.0 ps, 5% under). Midway
between early and late, the capture flop sits 5.7 ps before the partition's
mean (276.7 ps at the sign-off's slow corner). The rest of the 49.5 ps
between the two clocks is the 5% derate each way on about 280 ps of
partition tree, which no common path offsets, since the reference is a
pin. The shares did not count it.

The tree's spread behind the loop's flops, from the same sign-off
parasitics (slow corner, midway between early and late arrival; a probe on
route 11's database, not a committed script):

==================  =======  =======  =======  =======
branch              sinks    mean     min      max
==================  =======  =======  =======  =======
``clk_tap_buf_0``   524      283.6    262.1    300.4
``clk_tap_buf_1``   533      277.0    219.6    290.4
``clk_tap_buf_2``   532      270.5    248.4    278.9
``clk_gate_buf_0``  519      274.9    264.9    281.6
``clk_gate_buf_1``  525      277.9    273.5    281.5
``clk_gate_buf_2``  546      270.4    263.7    275.6
``clk_gate_buf_3``  546      281.6    272.0    287.0
==================  =======  =======  =======  =======

The front tail's flop lies on ``clk_tap_buf_1`` at 271.0 ps, and the output
credit counter's at 272.1 ps: both within 6 ps of the mean. The loss comes
from the derate on the clock, not from the flops' place in the tree.

The top's side (run 3, through route 11's final views)
-------------------------------------------------------

``make carnac_rtr-port-slack`` (``scripts/level_slack.tcl``) times the top's
sign-off netlist and parasitics of run 3 with route 11's final slow view, at
1,300 ps. It gives the worst path into and out of each group of partition
pins. That path is the whole loop: the launching flop's clock to output and
the capture side inside the partition come from the view.

===================================  =====================================  ===========
loop                                 worst path                             slack
===================================  =====================================  ===========
grant, into ``sa_out_grant_valid``   ``u_port_w`` front valid to itself     +47.8 ps
grant, into ``sa_grant``             ``u_port_w`` front valid to itself     +74.2 ps
output grant, into ``sa_out_grant``  ``u_port_w`` credit to its VC pins     +33.1 ps
VC allocation, out of ``va_next``    ``u_port_w`` to ``u_va.current_hold``  +160.4 ps
VC allocation, out of ``va_req``     ``u_port_w`` to ``u_va.current_hold``  +161.2 ps
===================================  =====================================  ===========

Shares
------

The partition's part of each loop was short by what the top kept spare, so
the shares move by an amount the top's side covers:

===============================  ========  ========  ====================
share                            before    after     top's side before
===============================  ========  ========  ====================
``share_sa_in``                  320 ps    360 ps    +47.8 ps
``share_sa_out_grant``           260 ps    310 ps    +33.1 ps
``share_va_out`` (new)           150 ps    170 ps    +160.4 ps
``share_sa_front_out`` (new)     100 ps    110 ps    about +42 ps
===============================  ========  ========  ====================

A first route 12 with 290 ps on the output grant side read -9.1 ps at global
route on the credit counters (eight levels after the spend decode, where
the RTL selects between two precomputed counts at the end), and it was
stopped; that share takes 310 ps, which leaves the top +13.1 ps by the
figure above. The top's sign-off times the loop through the partition's
view, so the shares do not change it. The whole loop is judged in flat timing. Route 12 is the
partition built with these shares.

At 1,250 ps the top loses 50 ps on each loop, as the shares are fixed in ps.
Its output grant loop then has about -17 ps, which is for the ECO revision
(pending row ``carnac_rtr-eco-margin``).

Route 12's sign-off on these shares found two more:

- ``sa_front_tail[2]`` missed its 100 ps launch share by 2.7 ps (two
  endpoints): the flop is clocked 7 ps after the reference once the late
  and early derates are applied, and takes 95.5 ps from clock to pin (the
  scan flop's QN, an inverter and the output buffer). The launch side pays
  the same derate as the capture side. The grant loop's top part had about
  42 ps over its budget once the capture side took its 40 ps (run 3's
  +47.8 ps with the capture side 34 ps short, less 40), so the front valid
  and tail outputs take 110 ps. The credit outputs, which start the output
  grant loop, keep 100 ps: that loop's top part has about 10 ps left.
- In the shift mode every input had a minimum delay of 0, and the buffer
  SRAMs' read address missed hold by 9.0 ps from ``sa_grant`` at the fast
  corner. The grants come from the top's allocators in shift as in
  function, through the same gates after the same flops, so the shift mode
  keeps the functional minimum of 40 ps on them.

These two changes reach only the sign-off of route 12: route 12 was built
with the shares of ``b044542`` (100 ps on every ``sa_*`` output, and the
flow does not read the shift constraints). A rebuild from the later commit
repairs the front outputs against 110 ps instead of 100.
