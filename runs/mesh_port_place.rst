mesh_port placement at 1,300 ps
===============================

Slow corner (SS, 0.63 V, 100 C), 5% OCV, 10% on the SRAMs, 39 ps setup
uncertainty, ideal clocks, parasitics estimated from placement, four threads.

.. image:: mesh_port_place.png
   :width: 320

First placement
---------------

The stock place stage (global placement, resizing, detailed placement, no
timing repair) at ``VC_COUNT`` = 4 left 177 endpoints failing, every one on an
end of the switch-allocation loop::

  worst slack max -96.10
  tns max -9680.00
  u_input.g_buffer[7].u_buffer.u_macro/raddr_in[3] (fakeregfile_64x64) 1211.00 1243.54 -32.54 (VIOLATED)

The worst path ran from ``sa_grant[0]`` to the address pins of the east SRAM
column in five levels: the flow's BUFx2 port buffer at fanout 7 (48 ps), a
placement buffer fed by its slow slew (69 ps), the AO22/AO221 pointer select, a
BUFx24 to four address pins, 35 ps of wire and the SRAM's 50 ps setup with 10%
derate. The next worst were ``sa_grant`` into the per-VC read pointers and
``sa_out_grant`` into the credit counters. Register-to-register paths, the link
ports and the crossbar ports all passed. Global routing estimated 38.5% use
and no overflow.

Diagnosis and fix
-----------------

The grant arrives late by design, so its few levels inside the partition must
stand at the pins. The place stage now runs ``flow/mesh_port/place_repair.tcl``:
it moves the ``sa_grant`` and ``sa_out_grant`` port buffers onto their pins,
traces the SRAM read-address select back from the SRAM pins, wires it straight
to those buffers and places it beside them, removes the old SRAM-side buffers
for ``repair_design`` to rebuild, repairs setup with scan flops allowed to be
resized (SDFHx1 spent 60 to 70 ps of the 100 ps output share), and reconnects
any scan input that repair left behind a buffer.

The placed select is two levels of about 80 ps where the first budget assumed
one of 40, so the partition's share of the grant side became 260 ps (was 220).
The top's first placement took 821 ps for its own part of that side, which
leaves it 31 ps at 1,250 ps.

Runs
----

==========================  ====  ==================  ==================  ======  ======  ======
run                         V     WNS / TNS 1,300 ps  WNS 1,250 ps        hold    SLVT    util
==========================  ====  ==================  ==================  ======  ======  ======
stock place stage           4     -96.1 / -9.68 ns    not run             -12.8   14.2%   54%
stock place stage           3     -84.4 / -7.83 ns    not run             -14.5   13.0%   53%
loop-end repair, share 220  3     -25.4 / -0.37 ns    not run             -14.5   13.4%   54%
loop-end repair, share 260  3     +0.56 / 0           +0.56 / 0           -14.6   13.0%   54.1%
==========================  ====  ==================  ==================  ======  ======  ======

Hold is with ideal clocks and is left to the hold repair after the clock
tree (278 endpoints from the decode register into the SRAM write data, 31 on
the table write data). The last run has four scan chains of 906 flops, a
global-route estimate of 39.7% with no overflow, and took 11 minutes 34 s for
``make ci-flow`` from a clean folder; a second run repeated every figure.

Second review changes and the grant cone
----------------------------------------

The escape-table permits, the queued-head rule and the local link state
(review R12 to R17) changed the partition's input side. Its first placement
at the old 260 ps share missed the grant side again::

  worst slack max -61.78
  tns max -961.25
  u_input.g_buffer[6].u_buffer.u_macro/raddr_in[4] (fakeregfile_64x64) 1211.00 1272.78 -61.78 (VIOLATED)

The path ran from ``sa_grant[1]`` through its port buffer, a 41.8 ps
placement buffer, an inverted copy of the grant (INVx11), the AOI21 and AO221
of the read-port select, and three buffers to the address pins. The place
repair moved the AO221 and the AOI21 to the grant pins but not the inverter,
which drives many other gates and was therefore not taken as part of the
select, so the grant crossed the block to reach it and came back. The repair
now takes along every gate behind the select that a grant drives directly,
two levels deep (15 gates moved in place of 14). That left 17.5 ps on the
escape VC's fill counter, where the grant's OR with the discard feeds the
count update in eight levels, and the share of the grant side went from 260
to 280 ps (``constraints/budgets.tcl``), which the top's loop can give.

=======================================  ==================  ==================  ======
run                                      WNS / TNS 1,300 ps  WNS 1,250 ps        util
=======================================  ==================  ==================  ======
new input side, share 260                -61.8 / -0.96 ns    not run             55%
grant copies moved too, share 260        -17.5 / -0.04 ns    not run             55%
grant copies moved too, share 280        -0.09 / -0.09 ps    -0.09 / -0.09 ps    55%
=======================================  ==================  ==================  ======

The last run has 27,025 standard cells (3,622.5 um2), 3,708 scan flops in
four chains of 927, SLVT 13.6% of cells, and repeated its figures in a
second run. It took 14 minutes from synthesis to the partition's views.

Open
----

- Only 0.6 ps of margin is left on the loop ends; the clock tree (SRAM read
  clocks against the mean register arrival) and routing will move it.
- Utilization is 55% against the specification's 52%.
- The 1,250 ps figures are the same database timed at the shorter period; the
  base needs the 4% margin on its worst paths, which the loop ends have only
  because the budget is fixed in picoseconds.
