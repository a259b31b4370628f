mesh_port routing
=================

Four threads, the clock trunk of ``runs/mesh_port_cts.rst``, the flow's
global route with its timing repair, then TritonRoute. Figures at global
route use its parasitics; after detailed routing, the flow's extraction.

Route 1: rows in the SRAM channels
----------------------------------

Placement and tree as in the clock-tree record (grant minimum input delay
0). Global routing converged without overflow (45.1% of the derated
resources, 372,215 um of wire). Its repair left setup at -44.0 ps on the
grant paths (``u_output.g_credit[1].count[4]``) and hold at -34.2 ps on an
SRAM read enable after 530 hold buffers::

  final |  0 |  530 |  0 | +0.6% | -34.187 | -873.178 | u_input.g_buffer[6].u_buffer.u_macro/ren_in

The detailed router stopped in its first pass, 10 minutes in, at SRAM pins::

  Failed to find a path between pin u_input.g_buffer\[3\].u_buffer.u_macro/wdata_in[42] and source aps
  [ERROR DRT-0255] Maze Route cannot find path of net u_input.decode_data\[234\] in worker of routeBox ( 67830 63840 ) ( 71820 67830 ).

The SRAM columns stand 4.33 um apart (``flow/mesh_port/macros.tcl``) with
every pin on the left edge, and the 1.08 um halo left 2.16 um of rows in
each channel. 1,802 cells stood in the macro band, 413 of them hold
buffers, most on the write data of the SRAMs: the write data comes
straight from the decode registers and the SRAM clock sits with the
registers, so each of the 512 write data bits needs delay for the SRAM's
50 ps hold. The failing boxes are the channel left of ``g_buffer[3]``.

Two changes for the next run: the grants' minimum input delay of 40 ps
(``runs/mesh_port_cts.rst``), and no rows in the channels
(``MACRO_ROWS_HALO_X`` 2.2 um), so that the channels carry wires only.

Route 2: channels free of rows
------------------------------

The partition was placed again (26,878 cells at placement) and the tree
built as before (9 delay buffers, branch means 180.6 to 186.7 ps at the
fast corner). Global routing now ended with 189 overflows of one or two
tracks after its 30 extra passes, 43 on M3 and 143 on M5, at the lower
mouths of the channels (x 63.8 to 79.8 um, y 26 to 27 um) and at the link
pins on the north edge, and 424,578 um of wire::

  M3   307108  220747  71.88%  1 / 2 / 43
  M5   251776  119673  47.53%  0 / 3 / 143
  Total 1207624  613594  50.81%  3 / 5 / 189
  [ERROR GRT-0116] Global routing finished with congestion.

The hold buffers that stood in the channels now stand at their mouths.

Left to the detailed router (``-allow_congestion``), global routing passed
its 189 overflows on, and its timing repair then rerouted incrementally
for over 20 minutes without ending; that run was stopped. With the repair
skipped, the incremental reroute after power recovery, which the flow runs
without ``-allow_congestion``, stopped on the same congestion (GRT-0116)
after 15.5 minutes.

A third variant kept the 1.08 um halo and put a hard placement blockage
2.2 um wide west of each SRAM instead. Detailed placement failed its checks
(DPL-0033): the rows' end caps stand inside the blockage.

Route 3: channels free of rows, vertical layers derated less
------------------------------------------------------------

With M3 and M5 derated by 15% instead of 25% before global routing,
global routing converged without overflow in 2 minutes (46.0% of the
resources, 398,193 um). Its repair left -166.0 ps of setup on the SRAM read
data ports (``xbar_rd_data[316]``: with no cells in the channels no buffer
stands near the read data pins) and -58.2 ps of hold on an SRAM read
address, after 944 hold buffers. The detailed router then stopped at the
same three boxes as route 1, with no cell in the channel::

  [ERROR DRT-0255] Maze Route cannot find path of net net2674 in worker of routeBox ( 67830 55860 ) ( 71820 59850 ).

``net2674`` runs from ``g_buffer[3]``'s ``rdata_out[38]`` pin (69.930 to
69.954 um in x) to its output buffer. So the cells were not the cause. The
pins are 0.024 um wide on each macro's west edge, and the columns stood on
odd and even multiples of the 0.054 um site: at an odd multiple (69.93,
95.31) the M3 tracks (0.036 um pitch, offset 0.009) fall at 69.921 and
69.957 and none crosses a pin; at an even multiple (57.24, 82.62) one
crosses each pin 0.009 um in. The failing boxes are all on the first odd
column. The next run put every column on an even multiple (0.108 um), with
the halo back at 1.08 um (route 4 below).

In parallel, route 1's placement with the SRAM clock buffers one buffer
higher in the tree (``CLOCK_SRAM_LEVELS`` 2, so that the write data from the
decode registers needs no hold delay) reached global route without
overflow (45.2%), 1,622 hold buffers at the tree (1,754 before) and 274 at
global route, hold met (+10.0 ps with the flow's margin) and setup -60.5 ps
on the grant paths (``sa_front_tail``). That run was stopped in the
detailed router's first pass once route 3 had shown the cause.

Route 4: columns on even sites
------------------------------

Placed again with the columns at 57.024, 69.768, 82.512 and 95.256 um and
the SRAM clocks one buffer up. Global routing at the stock 25% ended with
two overflows on a vertical layer and stopped (GRT-0116). Global routing
with M3 and M5 at 15% (``flow/mesh_port/grt_layers.tcl``, set before
global routing only) passed, setup -69.7 ps and hold met after repair.
The detailed router stopped again in its first pass, now at the 57.024 and
82.512 um columns::

  [ERROR DRT-0255] Maze Route cannot find path of net net4830 in worker of routeBox ( 79800 63840 ) ( 83790 67830 ).

(``g_buffer[5]``'s ``wdata_in[62]``), so the M3 reading was wrong. What
separates the six column positions seen so far is their phase against the
M5 tracks (0.048 um pitch): 57.24, 82.62 and 69.768 um (0.024, 0.012 and
0.024 um past a multiple of 0.048) routed; 69.93, 57.024 and 82.512 um
(0.042, 0 and 0) failed. ``macros.tcl`` now puts each column 0.216 um past
a multiple of 0.432 um, which is on the site grid and 0.024 um past an M5
multiple: 56.376, 69.336, 82.296 and 95.256 um, the table at 43.416 um.

Route 5: columns on the M5 phase that routed
--------------------------------------------

.. image:: mesh_port_grt.png
   :width: 320

The partition after global route of route 5 (SRAMs blue, flops red,
buffers and inverters green, other logic grey; drawn by
``flow/common/place_picture.tcl`` with ``PICTURE_STAGE=5_1_grt``).

Global route without overflow (38.7% of the resources with M3 and M5 at
15%); repair at global route left setup at -49.5 ps on an SRAM read address
(``g_buffer[1]`` ``raddr_in[4]``, from the grants) and met hold after 220
hold buffers (1,350 at the tree). The detailed router ran without
DRT-0255. Its passes 0 to 5 ended at 15,723, 9,052, 8,714, 7,020, 6,915
and 6,841 violations, 15 to 20 minutes a pass at four threads: barely
converging, and still running at the end of the session, so no GDS. The
partition probably needs more routing room round the SRAM columns or a
lower utilization before it routes clean.

Route 6: upper SRAMs on the M4 tracks
-------------------------------------

Route 5's last report (``5_route_drc.rpt``, pass 5) held 6,841
violations, all within 2 um of the four columns' pin edges (x = 56, 68,
82 and 94 um) and all between y = 50 and 80 um: the upper SRAM of each
column. None lay at the lower ones. By type: 3,825 Lef58EolKeepOut
(M5 and M4), 879 Metal Spacing, 670 Rect Only (M4), 532 Short, 370
Lef58CutSpacingTable and 270 Cut Short (V4). The upper SRAMs stood flush
on the lower ones, at 25.92 + 28.0 = 53.92 um. Their M4 pins, 0.108 um
above the macro's edge and 0.096 um apart, then sat 0.016 um off the M4
tracks (0.012 um plus multiples of 0.048); at 25.92 um the lower ones are
on them. ``macros.tcl`` now stacks each SRAM on the next multiple of
2.16 um (54.0 um, 0.08 um above the lower one's top), where the pins land
on tracks again.

Route 6 (commit e22c984, 8 threads): at the tree, setup -43.8 ps and
hold +9.7 ps with 1,237 hold buffers; at global route, setup -37.3 ps
(TNS -1.58 ns), 270 hold buffers, 333,985 um of global wire. The detailed
router's passes 0 to 7 ended at 12,425, 2,039, 1,736, 88, 12, 4, 4 and 0
violations, in 33 minutes: 285,962 um of wire, 343,687 vias, no antenna
violation. Fill and GDS followed, and the three views were written from
``6_final`` with its SPEF, one corner a session.

Setup misses after the tree (``estimate_parasitics -placement``, slow
corner), by class: the grants into the SRAM read addresses (-37.6 ps, 32
endpoints) and read enables (-25.3 ps), the grant into the fill counters
(-30.0 ps), and the flop-to-pin outputs (``cfg_cnt`` -24.8 ps on 77 pins,
``va_req_*`` -16 to -24 ps). The outputs leave their registers after the
mean clock arrival that the budgets count from, by the tree's skew.

Route 7 (trial): SRAM straps and scan_out buffers
-------------------------------------------------

A copy of route 6's flow with the two fixes that sign-off run 1 called for
(``mesh_port_signoff.rst``): a port buffer at each ``scan_out`` pin
(``scan_stitch.tcl``, commit ``8bba0d3``) and M5 straps of the SRAM grid at
2.16 um over each SRAM, dropped onto the M6 straps (``pdn.tcl``). Over the
east column's upper SRAM, the straps per net went from one to four on M5
and stayed at five on M6. Four threads, so the router's passes differ from
route 6's; the top does not use this partition.

==========================  ===============  ===============
figure                      route 6          route 7 (trial)
==========================  ===============  ===============
setup at the tree           -43.8 ps         -51.4 ps
setup at global route       -37.3 ps         -57.3 ps
M5 at global route          40.8% used       42.8% used
router passes to 0          7 (33 min, 8t)   6 (60 min, 4t)
setup, sign-off (slow)      -40.8 ps (108)   -68.5 ps (125)
hold, sign-off              +0.8 ps          -3.6 ps (3, shift, fast)
slew                        met              6 pins at 340 ps (limit 320)
scan_out port buffers       fail             pass
IR drop VDD / VSS           1.57% / 1.60%    0.72% / 0.99%
==========================  ===============  ===============

``signoff run --only ir,electrical,slack`` on the trial's GDS. The drop now
peaks at a cell by the band's upper west corner on VSS (6.25 mV, 0.99%)
rather than at the SRAMs. Every setup miss still starts at a grant input;
the trial lost 20 to 28 ps on them, and the slew misses are on two gates of
the same cone (``_32587_``, ``_33786_``). The SRAM straps took 2% of M5 at
global route, so part of the loss may be the straps and part the different
placement; it was not separated. The grid change is in the flow from the
commit that adds this record; the grant paths stay open
(``signoff/pending``).

Route 8: make signoff from a clean checkout
-------------------------------------------

``make signoff`` in a fresh clone of commit ``f275bb0`` with an empty
``HOME`` and build folder, at eight threads. The partition was built with
the SRAM straps and the ``scan_out`` buffers of route 7. The router ended at
0 violations after seven passes (12,258, 2,233, 1,677, 89, 2, 2, 0) in 32
min 46 s. The sign-off command then said FAIL, and the Makefile stopped
there, before the top. That was mended in ``0c0d60e``: ``make signoff``
now notes a failed verdict or own check in ``build/signoff/misses.txt``,
goes on to the next level, and fails at the end. The fix was cherry-picked
onto ``f275bb0`` in the same clone and ``make signoff`` started again; it
rebuilt nothing of the partition.

==========================  ===============  =====================
figure                      route 7 (trial)  route 8 (make signoff)
==========================  ===============  =====================
setup at the tree           -51.4 ps         -51.4 ps
setup at global route       -57.3 ps         -44.5 ps
hold buffers (tree, GR)     not read         1,474 and 412
router passes to 0          6 (60 min, 4t)   7 (33 min, 8t)
setup, sign-off (slow)      -68.5 ps (125)   -68.5 ps (125)
hold, sign-off              -3.6 ps (3)      -3.6 ps (3, shift, fast)
slew                        6 pins, 340 ps   6 pins, 340 ps
scan_out port buffers       pass             pass
IR drop VDD / VSS           0.72% / 0.99%    0.72% / 0.99%
cells, utilization          not read         29,703, 58.6%
power (SS, workload)        not read         64.2 mW
==========================  ===============  =====================

The sign-off figures equal the trial's, which ran at four threads: the
worst paths are fixed by the placement and the tree, and both routes
leave them alone. Sign-off passes 24 checks (DRC, LVS, IR, equivalence,
gate-level simulation, mutants 90% and 95%, coverage 100% of lines and
99.3% of branches among them) and fails slack, electrical and record
(setup and wire length differ from run 1's recorded figures).

Route 9: the grant share at 320 ps
----------------------------------

The partition on the flow of ``26fa687`` (``mp2``, four threads, built in a
scratch folder and signed off there with ``-D flow=FOLDER``): the grant
share rose from 280 to 320 ps, slew repair keeps a margin of 20% and hold
repair one of 15 ps. Route 8's worst path shows why the share had to move:

::

   clkbuf_leaf_27_u_input.decode_clk/Y   292.4  (port register, gated branch)
   input external delay                  941.0  1237.8
   ...
   sa_front_tail/D                              1503.0   data arrival
   clkbuf_leaf_28_clk_tap_0/Y           1536.9  (capture, ungated branch)
   slack                                        -24.5    (global route)

The budget counts from the mean clock of the port registers, which sit on
the clock-gated input branch. At the slow corner that branch arrives 58 ps
after the ungated taps that capture the grant paths, although the trunk
balances them within 6 ps at the fast corner, where it is judged.

==========================  ======================  ===============
figure                      route 8 (make signoff)  route 9
==========================  ======================  ===============
setup at global route       -44.5 ps                -23.9 ps
hold buffers (tree, GR)     1,474 and 412           1,745 and 496
router passes to 0          7 (33 min, 8t)          8 (71 min, 4t)
setup, sign-off (slow)      -68.5 ps (125)          -34.8 ps (67)
hold, sign-off              -3.6 ps (3)             -7.4 ps (1, shift, fast)
slew                        6 pins, 340 ps          met
IR drop VDD / VSS           0.72% / 0.99%           0.85% / 0.86%
cells, utilization          29,703, 58.6%           29,876, 58.8%
==========================  ======================  ===============

Sign-off passes 27 checks and fails only slack. Every setup miss starts at
``sa_grant`` or ``sa_out_grant`` (the credit counters now share the worst
figure with the front-tail flops), and the one hold miss is
``sa_grant[0]`` into ``g_buffer[4]``'s read enable in shift mode. The
trunk's balance was also tried on the mean of both corners (``mpbal``,
``mpbal3``): the flow's placement estimate puts the gated branches only 10
to 20 ps behind at the slow corner, so it cannot see the 58 ps that routing
brings, and that change was withdrawn.

.. image:: mesh_port_route9.png
   :width: 320

Route 9's final layout (SRAMs blue, flops red, buffers and inverters
green, other cells grey; ``place_picture.tcl`` with
``PICTURE_STAGE=6_final``).

The own checks on route 9's database (``make mesh_port-dft-layout
CHECK_STAGE=6_final FLOW_BUILD=...``) pass: four chains of 927 flops shift
through, the reset check passes 17 of 17, and SLVT cells are 14.5% of the
count (12.4% of the area).

ECO stage on route 9
--------------------

``flow/common/eco.tcl`` (``make mesh_port-eco``) on route 9's routed
database, then the stock fill, finish and GDS steps, then sign-off with
``-D flow=FOLDER`` (``mp2e``, four threads). The script's own figures
(OpenRCX, func SDC):

=======================  ===============  ===============
figure                   before           after
=======================  ===============  ===============
setup, slow              -25.6 ps (30)    -34.3 ps (37)
hold, fast               -0.8 ps (1)      +12.0 ps
slew violators           0                3
cells added, resized     \-               345, 23
router violations        \-               0 (its report)
peak memory, 4 threads   \-               22.2 GB
=======================  ===============  ===============

Sign-off of the result fails seven checks where route 9 failed one: 12,235
router markers (``Min_Area`` on M2 to M5 and ``Corner_Spacing``), 11,146
DRC markers (``V1.M2.EN.2``, ``M3.S.6``), 259 clock cells whose supply
pins are on no net (so ``ir`` cannot count them), two M2 shapes missing
from the GDS, three slew pins, and setup -42.3 ps with hold -8.2 ps (the
shift-mode path, which the script does not time). The stage routes every
wire again, and that route is not clean by the sign-off rules although its
own count read 0. The stage stays out of ``make signoff`` until it gives a
clean database.

Two causes were found in the script. It extracted parasitics before writing
the database, and extraction drops the router's minimum-area patches, which
explains the ``Min_Area`` markers. It also marked the clock drivers
dont_touch, a mark that the database keeps, and ``global_connect`` skips
such cells (``ODB-0383``), so the final report step could not connect their
supply pins. The stage now writes the database first (``339a284``) and
releases the mark before ``global_connect`` (``7e222cb``).

The same ECO was run again on route 9 with the first fix (``mp2f``, four
threads, 67 min, 22.1 GB). Its own figures equal the first run's. The
second fix was checked by releasing the mark in ``mp2f``'s final database
and connecting it (``mp2g``), then running ``grid`` and ``ir`` alone.

==================  ================  ================  ================
sign-off check      route 9           ECO, first run    ECO, ``mp2f``
==================  ================  ================  ================
routing             pass              12,235 markers    pass (0)
drc                 pass              11,146 markers    pass
grid                pass              259 cells         259 cells (pass
                                                        in ``mp2g``)
ir                  0.85% / 0.86%     fail              0.86% (``mp2g``)
electrical          pass              3 slew pins       3 slew pins
setup (slow)        -34.8 ps          -42.3 ps          -42.3 ps
==================  ================  ================  ================

The database is now clean, but the repair itself still makes setup worse
than the route it starts from. ``mp2f`` was signed off with the present
SDC, whose link inputs keep 40 ps of hold margin that route 9 was not built
for, so its hold figure (-17.7 ps on 390 link inputs at the fast corner)
is not compared here. The stage stays out of ``make signoff``.

Route 10: make signoff of this pass
-----------------------------------

``make signoff`` in a fresh clone of ``d2ff1d9`` (empty ``HOME`` and build
folder, eight threads), with the link inputs' 40 ps of hold margin of
``54a2656``. It stopped in the partition's global route, after timing
repair::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
   [ERROR GRT-0232] Routing congestion too high.

The six overflows (four horizontal, one vertical gcell) lay between x 92
and 97 um and y 98 and 104 um, under the ``link_in_data`` pins (x 75 to 105
um on the north edge). At the tree, 220 of the 450 cells in that corner
were hold buffers, and the tree stage placed 2,232 hold buffers where route
9 placed 1,745. M4 and M6, a third used or less, now keep 85% of their
tracks in global routing like M3 and M5 (``af620cb``). That commit was
pulled into the same clone and ``make signoff`` started again. It rebuilt
the partition from global routing, which then ended with no overflow in 7.6
minutes.

========================  ===============  ===========================
figure                    route 9          route 10 (make signoff)
========================  ===============  ===========================
setup at global route     -23.9 ps         -63.4 ps
hold buffers (tree, GR)   1,745 and 496    2,232 and 374
router passes to 0        8 (71 min, 4t)   32 (66 min, 8t), two or
                                           three left from pass 16
setup, sign-off (slow)    -34.8 ps (67)    -63.9 ps (33)
worst grant path          -34.8 ps         -23.4 ps
hold, sign-off            -7.4 ps (shift)  -0.8 ps (1, shift, fast)
slew                      met              met
IR drop                   0.86%            0.84%
cells, utilization        29,876, 58.8%    30,225, 59.1%
power (SS, workload)      64.0 mW          64.1 mW
========================  ===============  ===========================

Sign-off passes 25 checks and fails slack and record (cell area and wire
length against run 1's recorded figures). The worst setup path is a single
link input, where the hold repair put an ``HB4xp67`` in front of the port
buffer and legalisation moved it away from the crowded corner::

   link_in_data[379] (in)                         8.4   1095.5
   hold6266/Y (HB4xp67_ASAP7_75t_R)   slew 237.0  211.7  1307.1
   input938/Y (BUFx2_ASAP7_75t_L)                69.4   1392.8
   hold6267/Y (HB4xp67_ASAP7_75t_R)             131.7   1527.5
   slack                                                -63.4  (global route)

At global route, that was the only failing link input. The grant paths
improved to -23.4 ps. The capturing taps' clock at the slow corner
(global-route estimate) still trails the gated branches: the taps' means
are 270.6 to 291.0 ps, the gated branches' 283.5 to 307.0 ps, and the
mean over every register is 289.6 ps. The own checks pass (scan shift 5
of 5, reset check 17 of 17, SLVT 14.0% of the count and 12.1% of the area).

.. image:: mesh_port_route10.png
   :width: 320

Route 10's final layout (SRAMs blue, flops red, buffers and inverters
green, other cells grey).

Route 11: the outline of RTL freeze
-----------------------------------

The partition is now sized from its synthesized content
(``flow/mesh_port/outline.tcl``): 3,197 um2 of cells, grown by route 10's
1.29 to the routed cell and tap area, plus 2,224 um2 of SRAM, at 52%,
gave a 112.86 um die (core 110.70 um). Its tree is balanced at the slow
corner. Eight threads, run in the checkout's build folder on the flow of
``9a5a789`` (``do-cts``, ``do-grt``, ``do-route``, ``do-finish`` and
``do-gds`` of ORFS), then ``signoff run`` with ``--record``.

Before balancing, the tree's branch means spread 26.0 ps at the fast
corner and 34.6 ps at the slow. The first global route of this placement
balanced them at the fast corner (within 11.5 ps there). Balanced at the
slow corner, they were 274.8 to 287.6 ps there, with three delay buffers.
At global route:

==========================  ===================  ===================
figure                      fast-balanced tree   slow-balanced tree
==========================  ===================  ===================
setup (worst, total)        -42.4 ps, -1.10 ns   -30.3 ps, -0.56 ns
failing endpoints           64                   46
worst group                 grant to SRAM read   ``sa_front_valid``
                            address, -45.9 ps    out, -44.5 ps
hold buffers (tree, GR)     1,499 and 265        1,440 and 381
overflow                    0                    0
utilization                 52.3%                52.3%
==========================  ===================  ===================

The detailed router reached no violation in 17 passes (50 min). A first
sign-off run errored on drc and lvs, because the GDS had not been written
yet. The second gives SIGNOFF OPEN: 27 checks pass, among them drc, lvs,
ir, goals (die 112.86 um square, 12,737 um2) and hold, and slack is open
on its pending row:

========================  ===================  ============================
figure                    route 10             route 11
========================  ===================  ============================
die                       105.84 um square     112.86 um square
utilization               59.1%                52.3%
setup, sign-off (slow)    -63.9 ps (33)        -34.0 ps (48, -0.60 ns)
worst path                link input behind a  ``sa_grant[2]`` into
                          hold buffer          ``sa_front_tail`` of VC 2
output setup              met                  -8.4 ps (``va_next_mask``)
hold, sign-off            -0.8 ps (shift)      +6.8 ps
clock latency, skew       258.1 ps, 53.2 ps    276.7 ps, 38.4 ps
port skew                 27.0 ps              23.3 ps
IR drop                   0.84% (M6 pins)      0.88% (441 and 420 crossings)
power (SS, workload)      64.1 mW              64.3 mW
wire length               not read             311,529 um
========================  ===================  ============================

The link corner no longer crowds: no link input fails, and global routing
had no overflow at the link pins. The remaining misses are the switch
loop's partition ends. The grant inputs reach the VC 2 queue's
``sa_front_tail`` flop through seven cells (about 250 ps), and the flop's
tap clocks it about 50 ps before the register that the flow takes as the
port reference. The own checks pass on the final database: scan shift 4
of 4 chains, reset check 17 of 17, SLVT 14.3% of the count, utilization
52.3%.

.. image:: mesh_port_route11.png
   :width: 320

Route 11's final layout (ORFS's final image).

Route 12: shares from both sides of the loop
--------------------------------------------

Route 11's remaining misses were the switch loop's partition ends. The
capture flops sat within 6 ps of the mean; the shares had left out the 5%
clock derate each way on about 280 ps of tree, which no common path offsets
against a port budget's reference pin, while the top kept +47.8 and
+33.1 ps on the same loops through route 11's final views. The shares moved
to the top's side of each loop (``runs/carnac_rtr_budgets.rst``): 360 ps for
``sa_grant``, 310 ps for ``sa_out_grant_*`` (a first route 12 at 290 ps read
-9.1 ps at global route on the credit counters and was stopped), and 170 ps
for the VC allocation outputs.

Route 12 ran in the checkout's build folder at eight threads on the flow and
constraints of ``b044542`` (``do-1_synth`` to ``do-gds``, then the three
final views, one corner a session):

========================  ===================  ============================
figure                    route 11             route 12
========================  ===================  ============================
hold buffers (tree, GR)   1,440 and 381        2,390 and 4
setup at global route     -30.3 ps, -0.56 ns   -3.3 ps, -5.4 ps
                                               (``sa_front_tail[0]`` out)
detailed route            17 passes, 50 min    10 passes, 51 min
flow's final setup        not read             -1.22 ps (``sa_front_tail``)
utilization               52.3%                52.0%
mean register arrival     262.58 / 177.20 ps   249.93 / 196.38 / 165.83 ps
(slow / typical / fast)                        
========================  ===================  ============================

Its first sign-off (constraints of ``b044542``) gave SIGNOFF OPEN on two
items: ``sa_front_tail[2]`` out by -2.7 ps against its 100 ps launch share
(the flop's clock 7 ps after the reference once derated, 95.5 ps from clock
to pin), and shift-mode hold -9.0 ps from ``sa_grant`` into the buffer
SRAMs' read address, where the shift constraints gave the grants a minimum
of 0. The front valid and tail outputs now take 110 ps, and in shift the
grants keep their functional minimum of 40 ps (both explained in
``runs/carnac_rtr_budgets.rst``). These reach route 12's sign-off only: its
layout was made with the constraints of ``b044542``.

The sign-off of ``bcb1b9f`` (``signoff run --record``, the row
``mesh_port:slack`` removed) gives **SIGNOFF PASS** for ``mesh_port-base``,
28 checks:

========================  ============================
figure                    route 12
========================  ============================
setup (slow)              +3.8 ps
setup (typical, fast)     +28.3 ps, +41.4 ps
hold (fast, both modes)   +7.8 ps
clock latency, skew       264.1 ps, 29.3 ps
port skew, clock slew     17.3 ps, 26.8 ps
IR drop                   0.88% (5.5 mV)
power (SS, workload)      64.08 mW
utilization, die          52.0%, 112.86 um square
wire length               307,825 um
drc, lvs                  0 and 0
mutants (all, control)    100%, 95%
========================  ============================

At 1,250 ps (``make mesh_port-slack-eco``) it reads -3.7 ps on two
endpoints, link inputs into ``u_input.in_data_q``: the link budget scales
with the period and leaves the partition 23.5 ps less. The own checks pass
on the final database: scan shift 4 of 4 chains, reset check 17 of 17,
SLVT 13.8% of the count, utilization 52.0%.

.. image:: mesh_port_route12.png
   :width: 320

Route 12's final layout (ORFS's final image).

Route 13: link pin pairs and the hold ECO
-----------------------------------------

The link pin order (*Carnac-RTR specification*, Link pin order) stands each
outgoing link pin over its incoming twin, M3 over M5 at one x, and spreads
the 587 pairs over 104 um of the top edge instead of 60 um. Route 13 is route
12's flow with that pin placement (flow of ``9116bef``, constraints of
``bcb1b9f``), built at eight threads in a scratch folder from route 12's
synthesis.

========================  ===================  ============================
figure                    route 12             route 13
========================  ===================  ============================
hold buffers (tree, GR)   2,390 and 4          2,257 and 236
setup at global route     -3.3 ps              +1.7 ps
detailed route            10 passes, 51 min    34 min
wire length               307,825 um           286,748 um
flow's final setup        -1.22 ps             +2.69 ps
mean register arrival     249.93 / 196.38 /    245.31 / 193.69 / 164.22 ps
(slow / typical / fast)   165.83 ps
========================  ===================  ============================

Its first sign-off failed on one hold path at the fast corner, -4.3 ps from
``link_out_credit_vc[0]`` (the credit return, an input) into
``u_output.credit_vc_q[0]``, with setup +2.5 ps. The ECO stage
(``flow/common/eco.tcl``, hold only with a 5 ps margin) then ran on the
routed database. Kept wires did not serve: with only the changed nets'
wires removed, the detailed router read 1.3 million violations in its first
pass and crashed. With every wire removed and the guides kept, it added 4
hold buffers on 8 nets and routed clean in 34 minutes; the flow's extracted
figures moved from hold -8.1 ps (3 endpoints) to -0.8 ps (1 endpoint) and
setup from +0.3 to +1.4 ps.

The sign-off of the ECO's database (``signoff run -D flow=...
--record``) gives **SIGNOFF PASS** for ``mesh_port-base``, 28 checks:

========================  ============================
figure                    route 13 with the ECO
========================  ============================
setup (slow)              +3.2 ps
hold (fast, both modes)   +1.9 ps
clock latency, skew       258.2 ps, 45.0 ps
port skew, clock slew     30.4 ps, 27.8 ps
IR drop                   0.88% (5.5 mV)
power (SS, workload)      63.71 mW
utilization, die          51.9%, 112.86 um square
wire length               286,748 um
drc, lvs                  0 and 0
mutants (all, control)    100%, 95%
========================  ============================

The own checks pass (scan shift 4 of 4 chains, reset check, SLVT share,
utilization, and the floorplan check's link pairs). At 1,250 ps it reads
-20.5 ps on two endpoints, ``scan_in[3]`` into a scan input in the
functional mode, whose budget scales with the period.

.. image:: mesh_port_route13.png
   :width: 320

Route 13's final layout (ORFS's final image): the link pins across the top
edge.

Route 14: ``make signoff-base`` from an empty build folder
----------------------------------------------------------

The build machine was replaced, so the build folder was empty. ``make
signoff-base`` ran at commit ``9af57e7`` (eight threads for the partition),
from synthesis on: route 14 is the first partition built in one piece from
committed files since route 12, where route 13 had been built stage by
stage in a scratch folder on older flow files. Synthesis to GDS and the
three timing views took 70 minutes; the ECO stage found no endpoint to
repair.

==============================  ==================================
figure                          route 14
==============================  ==================================
global route                    0 overflow; 115 buffers and 165
                                hold buffers in its repair
detailed route                  0 violations, 21 min 29 s, 13.5 GB
wire length                     287,882 um
hold ECO, before and after      setup +5.2 ps (slow), hold +5.4 ps
                                (fast); no cell added or resized
own checks (6_final)            four chains of 927 flops shift, the
                                reset check passes, layout check 0
                                misses
sign-off                        **SIGNOFF PASS mesh_port-base**
                                (29 checks)
setup, hold                     +5.2 ps (slow), +5.2 ps (fast)
IR drop, power                  0.88%, 63.7 mW
clock                           skew 35.7 ps, port skew 23.1 ps,
                                latency 260.2 ps
utilization                     51.8%
setup at 1,250 ps               +0.6 ps (``make mesh_port-slack-eco``)
==============================  ==================================

Route 14 meets 1,250 ps with its own tree and routes already, where route
13 read -20.5 ps there on ``scan_in[3]``'s path; its worst path at 1,250 ps
is ``queue_head[1]`` into the routing table's address. The figures are
from ``build/signoff/mesh_port/report.json`` and the flow's logs of that
run.

.. image:: mesh_port_route14.png
   :width: 320

Route 14's final layout (ORFS's final image, reduced).

Route 14 again: ``make signoff-base`` at ``e144a55``
----------------------------------------------------

The build machine was replaced once more, and ``make signoff-base`` ran
from an empty build folder at commit ``e144a55`` (eight threads). The
partition came out the same as route 14: 287,882 um of wire, 0 router
violations, and sign-off's figures to the last digit (**SIGNOFF PASS
mesh_port-base**, 29 checks; setup +5.2 ps, hold +5.2 ps, IR 0.88%,
63.7 mW, skew 35.7 ps, port skew 23.1 ps, latency 260.2 ps; +0.6 ps at
1,250 ps). The detailed route took longer on this machine (about 40
minutes, its third and fourth passes slow). Its hold ECO found nothing to
repair and, from this commit, left the routed database as it stood rather
than routing every wire again (about 30 minutes saved). The final views
now carry the clock table of ``runs/carnac_rtr_clock.rst``.

Route 14 at ``c8547a1``: the build machine replaced again
---------------------------------------------------------

The build folder was empty once more. The partition was rebuilt from
synthesis at eight threads (``make mesh_port-eco`` and ``make
mesh_port-final-abstract``, 80 minutes to the three views on this machine)
while the switch allocator's refused step was written, and signed off at
``c8547a1`` once the step had landed (``signoff run signoff/mesh_port.toml
--record``). The step changes only the top's RTL, so the partition's
netlist and layout are route 14's. Sign-off's figures equal route 14's
(**SIGNOFF PASS mesh_port-base**, 28 checks; setup +5.2 ps, hold +5.2 ps,
63.7 mW, 287,882 um; +0.6 ps at 1,250 ps by ``make mesh_port-slack-eco``)
except the bench's uniform load, which runs on the top with its switch
allocator: 0.6618 flits per cycle per port against 0.6697. The own checks
(``make mesh_port-dft-layout CHECK_STAGE=6_final``) passed.

Route 15: the mended input side
-------------------------------

Three partition defects were mended in the RTL (the wait count reaches
0x10000, a waiting head whose escape hop goes down is looked up again, and
credits are held back on the alive pins), so the partition was built anew
from an empty build folder at eight threads by ``make mesh_port-eco`` and
``make mesh_port-final-abstract``.

The first attempt stopped at global route: ``link_in_alive`` went through
the credit choice into the advance counters' adders and missed setup by
33.6 ps (TNS -226 ps), from the 800 ps link budget at the pin and 93 ps of
pin delay::

  Startpoint: link_in_alive (input port clocked by clk)
  Endpoint: u_input.u_credit.advance[6]$_SDFF_PP0_
     800.00 1087.59 ^ input external delay
                   -33.59   slack (VIOLATED)

The gate moved to the credit output and the round-robin pointer, one gate
before their flops (``854c125``), which returns the same credits, and the
partition was built again from synthesis at ``e6ad805``.

==============================  ==================  ==================
figure                          route 14            route 15
==============================  ==================  ==================
flops (scan, four chains)       3,708               3,710
global route                    0 overflow          0 overflow, +4.0 ps
                                                    with the flow's
                                                    margin
hold buffers at the tree, GRT   not kept, 165       777, 193
detailed route                  0, 21 min 29 s      0, 23 min 19 s
wire length                     287,882 um          308,354 um
hold ECO                        nothing to repair   nothing to repair
sign-off                        PASS (29 checks)    **SIGNOFF PASS
                                                    mesh_port-base**
                                                    (28 checks)
setup, hold                     +5.2 ps, +5.2 ps    +1.1 ps, +6.8 ps
IR drop, power                  0.88%, 63.7 mW      0.84%, 63.8 mW
clock                           skew 35.7 ps, port  skew 46.5 ps, port
                                skew 23.1 ps,       skew 32.4 ps,
                                latency 260.2 ps    latency 262.8 ps
utilization                     51.8%               51.9%
setup at 1,250 ps               +0.6 ps             -2.7 ps (one
                                                    endpoint,
                                                    ``queue_head[1]``
                                                    into the table
                                                    address)
==============================  ==================  ==================

Sign-off ran with ``signoff run signoff/mesh_port.toml --record`` on the
bench of ``1384640``, and again at ``2dc7f00`` with the feed points
regenerated (below), the same but for IR, 0.91% first and 0.84% on the
new points; the own checks (``make mesh_port-dft-layout
CHECK_STAGE=6_final``) passed, four chains of 927 and 928 flops. Setup
lost 4.1 ps and the wire grew 7%: the two more wait-count bits and the
escape hop check in the allocation candidates were not read path by path.
The port skew of 32.4 ps is over the 30 ps that the partition's clock
target names for registers on port paths; sign-off's clock checks pass,
and the figure was not traced further. At 1,250 ps the base misses by
2.7 ps, so the revision's round 1 (``eco/mesh_port/round1.tcl``) is needed
again.

.. image:: mesh_port_route15.png
   :width: 320

Route 15's final layout (ORFS's final image, reduced).

The partition's outline follows its synthesized content
(``flow/mesh_port/outline.tcl``), and the mended RTL synthesized to 25,527
cells against 24,765, so route 15 is 113.94 um square (12,982 um2) where
route 14 was 112.86 um. The top's straps then cross the partition's M6 pins
at other points, and top run 13's feed check failed on the stated ones
(441 VDD and 462 VSS crossings not stated). ``scripts/partition_sources.tcl``
wrote ``signoff/mesh_port.sources.toml`` again from route 15's LEF, and both
revisions were signed off again on it.
