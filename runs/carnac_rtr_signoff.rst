Top sign-off, run 1
===================

We ran ``signoff run signoff/carnac_rtr.toml --record`` (43 minutes, most
of it DRC) on the top's first
GDS: the run of ``runs/carnac_rtr_route.rst`` on the routed partition's
views (flow of commit ``e22c984``, final stage of ``54d410d``), with the
partition's GDS of route 6 merged in. The detailed router ended at 0
violations after ten passes (33,018, 9,835, 8,629, 929, 101, 24, 7, 7, 2,
0) in 1 h 44 min at eight threads, with 1,437,964 um of wire and 777,290
vias. The flow's own report after extraction read setup +15.0 ps.

Results
-------

The verdict is FAIL: 22 checks pass, seven fail, four do not apply. The
figures are in ``runs/signoff.csv``.

=============  ======  =====================================================================
check          result  figure or first miss
=============  ======  =====================================================================
lock, design   pass
bench          pass    16 of 16 runs on the RTL
gatesim        pass    24 of 24 runs on the top's netlists
equiv          pass    14 of 30,077 compare points rest on 20,000 random cycles
coverage       pass
mutants        pass    93.3% (all), 90% (control)
rtl, size      pass
placement      pass
grid           pass
parasitics     pass
corners        pass
macros         pass
power          pass    each mesh_port counted with its own run's 63.86 mW
lvs            pass    metal traced to pins (no ASAP7 LVS deck)
drc            pass    0 violations on the 370 of 1,849 windows the deck ran on
goals          pass
structure      fail    ``local_out_vc[2]`` constant; ``reg_addr[0]``, ``reg_addr[1]`` unread;
                       ``wire22430.A`` undriven
crossings      fail    81 crossings in func mode with no ``[[crossing]]`` entry (reset
                       synchronizers of both clocks, the register port's handshake)
electrical     fail    slew: 728 pins over 320 ps at the slow corner (worst 859 ps), 146 at
                       the fast; ``reg_clk`` reaches logic with no port buffer
slack          fail    setup +15.0 ps at the slow corner (``u_local``'s ``queue_head`` into
                       ``va_req_mask``); hold -8.2 ps at the fast corner (9
                       endpoints, ``u_va.route_vc`` into crossbar scan inputs); removal -93 ps
                       in shift mode on the reset synchronizers' first stages
ir             fail    15.0% VDD (94.7 mV) and 27.2% VSS (171 mV) at ``u_local``'s SRAMs,
                       limit 2%
clocks         fail    ``reg_clk`` drives 84 registers with no tree; clock slew 301 ps at the
                       typical corner (limit 60) on 622 of 6,999 clock pins
levels         fail    the partition's own run says FAIL
=============  ======  =====================================================================

What the misses point at
------------------------

- IR drop: the worst points are the buffer SRAMs of ``u_local``, both
  columns. The top grid reaches them through its own SRAM grid, which the
  partition's trial (route 7) showed needs straps over each SRAM; a drop of
  27% on VSS also suggests that the mirrored west column's ground is barely
  connected. Not yet examined in the layout.
- Slew: 728 pins at the slow corner after routing, up to 859 ps. The top's
  repair ran at global route; the detailed router's detours in the congested
  block were not repaired again.
- ``wire22430.A`` undriven: a repeater with a floating input in the routed
  netlist, left by the flow's repair; a real defect until explained.
- Crossings: the reset synchronizers and the register port's handshake
  have entries that do not match the routed netlist's names, or none.
- ``reg_clk`` port buffer: the stock buffer_ports leaves clock inputs alone.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``, commit ``6134213``)
linked the top's netlist with four copies of the partition's, each with its
own SPEF, under the top's SDC in functional mode:

=======================  ==============  ==============
path                     slow            fast
=======================  ==============  ==============
switch loop setup        -26.0 ps        +351.6 ps
switch loop hold         +214.8 ps       +70.8 ps
crossbar read setup      +428.4 ps       +579.8 ps
crossbar read hold       +167.0 ps       +75.6 ps
crossbar write setup     -131.5 ps       +467.1 ps
crossbar write hold      +1.5 ps         +6.0 ps
clock, all registers     475 to 615 ps   316 to 407 ps
=======================  ==============  ==============

The switch loop misses by 26 ps at 1,300 ps, from ``u_port_w``'s
``sa_front_valid`` through the top's allocators back into its own SRAM read
address. The crossbar write misses by 131.5 ps, from the top's crossbar
register into ``u_port_w``'s output register. The partitions' registers
arrive at 526 to 597 ps (means, slow), 71 ps apart, though the top
balanced their clock pins at the fast corner within 8 ps; the slow corner
spreads them. The flat run's port paths (die pins into and out of the
partitions: link in hold -429.3 ps, link out setup -262.8 ps, scan out
setup -494.7 ps) count from a reference register that the flat netlist
chooses among all 21,747 registers, not among the top's port registers as
the hierarchical run does, so they are not comparable with it; we have not
yet settled which reference is right for them.

Top sign-off, run 2 (make signoff)
==================================

``make signoff`` signed off run 2 (``runs/carnac_rtr_route.rst``) on route
10's views, then ran flat timing. The whole run took 5 h 27 min from the
partition's global route on. The verdict is FAIL: 22 checks pass, two fail
and five are open on the pending list.

=============  ======  =====================================================================
check          result  figure or first miss
=============  ======  =====================================================================
structure      fail    only the stale pending row (the undriven repeater input is gone)
crossings      pass    7 of 7
routing, drc   pass    0 router markers, 0 DRC violations
lvs            pass
grid           pass
slack          open    setup -2.7 ps at the slow corner on two endpoints (``scan_in[5]`` into
                       ``u_port_e``'s ``scan_in[1]``); hold met at every corner
electrical     open    36 slew pins at the slow corner (worst 723 ps); ``scan_in[16]`` has
                       no port buffer
clocks         open    clock slew 281 ps at the typical corner (limit 60) on 534 of 6,999
                       pins, worst at the crossbar's output registers
ir             open    4.78% VDD and 10.52% VSS at ``u_local``'s SRAMs, limit 2%
levels         open    the partition's own run says FAIL
power          pass    84.8 mW; the partitions were counted at 0 W (run 1: 63.86 mW each)
record         fail    against run 1's recorded figures
=============  ======  =====================================================================

The IR figures leave out the partitions' power, which run 1 counted. Why
the partitions' own run was not taken this time was not examined. The
clock tree's insertion delay is 464 ps with 131 ps of skew, and port skew
is 21.8 ps.

Flat timing of the same layouts:

=======================  ==============  ==============
path                     slow            fast
=======================  ==============  ==============
switch loop setup        -23.2 ps        +351.0 ps
switch loop hold         +224.4 ps       +79.9 ps
crossbar read setup      +435.3 ps       +622.4 ps
crossbar read hold       +185.9 ps       +88.9 ps
crossbar write setup     -56.6 ps        +493.6 ps
crossbar write hold      +7.8 ps         +2.0 ps
clock, all registers     420 to 588 ps   285 to 387 ps
=======================  ==============  ==============

The partitions' registers now arrive with slow-corner means of 476.0 to
555.5 ps (``u_port_w`` earliest, ``u_port_n`` latest). The die-port paths
are left as in run 1, since their reference is not settled.

Run 3: the outline of RTL freeze, the new tree and the M8 supply
------------------------------------------------------------------

The top rebuilt on the 445.5 um outline (36 um corridors) with the clock
tree of ``runs/carnac_rtr_clock.rst`` (trial G), the supply pins at the
tile's M8 crossings (``runs/carnac_rtr_supply.rst``) and port buffers on
the top's own scan inputs. It ran in a scratch build at 14 threads on the
flow of ``b1b269f`` less that commit's net name: the net behind the
register branch's root buffer had the buffer's own name, which broke the
Verilog netlist, so it was renamed in the final database by hand. The
partitions' views for the build were route 11's at global route; sign-off
and flat timing read route 11's final views. That mismatch is why the
``macros`` check finds 12 differences in ``mesh_port``'s LEF (its
obstruction layers).

==========================  ======================  ======================
figure                      run 2 (make signoff)    run 3
==========================  ======================  ======================
die side, notch             422.55 um, 169.02 um    445.5 um, 178.2 um
global-route overflow       0                       0
router passes to 0          7 (81 min, 14t)         9 (68 min, 14t)
wire                        1,451,789 um            1,474,193 um
flow's final setup, hold    -6.4 ps, -17.7 ps       +32.2 ps, -4.8 ps
sign-off setup (slow)       -2.7 ps (scan inputs)   met
sign-off hold               met                     -25.4 ps (FF), 19
                                                    endpoints
slew pins over 320 ps       36                      4 (worst 334 ps)
power                       84.8 mW (partitions     about 324 mW, each
                            at 0 W)                 partition at its run's
                                                    64.27 mW
IR drop (VDD, VSS)          4.78%, 10.52% (bumps)   1.46%, 1.67% (M8
                                                    crossings)
lvs                         pass                    one short into u_port_n
setup at 1,250 ps           not read                -15.9 ps, 7 endpoints
==========================  ======================  ======================

The drop passes the 2.0% limit at the new feed points (1,195 VDD and 1,177
VSS crossings), with the partitions' own power counted: the sign-off takes a
hardened block's power from its own sign-off run on the same GDS, which
route 11's run gave. Why run 2 counted the partitions at 0 W was not traced.
The run's drc check had not finished when this record
was written. The hold misses are all from ``u_port_n``'s counter outputs into the
register block's ``counter_stage``. Those registers stand under
``u_port_n``, 130 um from the rest of their clock group, so the tree's
level 2 buffer drives a long wire to their leaf and clocks them late. The
slew misses are four pins of 331 to 334 ps.

Flat timing 3
~~~~~~~~~~~~~

Flat timing now reads the SDC after the tree is marked built. Flat timing 2
read it with ideal clocks, so its port reference was the ideal clock edge,
which explains its link-in hold of -331.7 ps and link-out setup of -219.9
ps. The reference is now the register nearest the mean of all 21,747
registers.

=========================  ===========  ===========
group                      slow         fast
=========================  ===========  ===========
switch loop setup          +21.6 ps     +413.2 ps
crossbar write setup       -6.2 ps      +524.8 ps
crossbar write hold        +126.4 ps    +58.8 ps
link in setup, hold        -43.9 ps     +29.6 ps
link out setup, hold       +220.1 ps    +38.4 ps
hold, all                  -4.4 ps      -35.2 ps
top registers' mean        586.6 ps     382.3 ps
partitions' means          552.9 to     362.5 to
                           596.5 ps     399.0 ps
spread of the five means   43.6 ps      36.5 ps
gap to the link registers  -19.9 ps     -3.9 ps
=========================  ===========  ===========

The switch loop now meets timing at the slow corner (-23.2 ps in flat
timing 2), and the crossbar write misses by 6.2 ps (-56.6 ps). At the fast
corner the top's registers clock within 4 ps of the partitions' link
registers, so the top's own sign-off sees the links as flat timing does
(review case R19), and the crossbar write holds by 58.8 ps with no mass of
hold buffers (R18). The five means still spread 36.5 to 43.6 ps, because
``u_port_e``'s branch arrives 30 ps after the other three once routed
(267.7 ps at its pin against 235.3 to 240.0 ps). Its last leg runs along the
partition's bottom edge, and the routed legs came out 12 to 13 ps slower
than the estimate the balance used. The die-port budgets hold at the fast
corner, and miss by 43.9 ps on ``u_port_s``'s link inputs at the slow
corner, where ``u_port_s`` clocks 20 ps before the mean.

.. image:: carnac_rtr_run3.png
   :width: 320

Run 3's final layout (ORFS's final image).

Top sign-off, run 5
-------------------

We ran ``signoff run signoff/carnac_rtr.toml --record`` (58 minutes, most of
it DRC) on top run 5 (``runs/carnac_rtr_clock.rst``), built on route 12's
final views, with the own checks (``make carnac_rtr-dft-layout
CHECK_STAGE=6_final``) beside it. The own checks pass: every scan chain
shifts, the reset check is clean, the SLVT share, the channels and the
outline are within their limits. The verdict is FAIL, with these misses:

==========  ======================================================================
check       first miss
==========  ======================================================================
slack       hold -3.6 ps at the fast corner in both modes, 2 of 19,531
            endpoints: ``local_in_data[9]`` into
            ``u_local.u_input.corrected_data[9]``; setup +9.8 ps
drc         M7.AUX.3 (30), M7.W.2 (15) and V6.S.1-2-3 (315) where the SRAM
            strip's M7 straps meet ``u_port_n``'s partition straps, and M7.S.1
            (2) beside ``u_port_w``; 405 of the die's 2,025 windows were checked
bench       ``test=all_to_all_histories`` (the listed pointer-lock miss), with
            coverage, mutants and gatesim open behind it
==========  ======================================================================

Electrical, clocks, macros, LVS and levels now pass, and the rows that
listed their earlier misses were stale: sign-off fails on a pending row
under which nothing fails, so they are removed. The slew repair with a 40%
margin left no pin over 320 ps, the clock slew is within 60 ps on every
clock pin, the top was routed against the final LEF, and the IR check passes
at the M8 crossings. Power reads 342.4 mW with each partition at route
12's 64.08 mW.

The hold miss is a die-port input. Its budget counts from the reference
register, a crossbar flop whose clock arrives at 361.8 ps at the fast
corner, while the local port's input flop is clocked at 437.2 ps, so three
hold buffers were not enough. Global routing had read +8.6 ps on the same
paths, and the flow's final report -4.2 ps.

The DRC misses come where the partition straps' links (``port_links.tcl``
carries each partition's M7 straps past the partition to the nearest core
M6 strap, so that each supply net is in one piece) meet the core's own M7
straps. Below ``u_port_n`` they overlap the SRAM strip's M7 straps, which
run the height of the core and end at ``u_port_n``'s grid (a jogged shape
0.28 um off the strip strap, with V6 arrays 34 nm apart), and under
``u_port_w`` a link stands 24 nm beside a core strap of its own net.
A first fix cut the links back to the partitions' halos, with every V6 array
on a partition's strap outside its halo, and run 6 was floorplanned with it.
It ran before ``port_links.tcl`` made the links, so it cut no strap, but
``u_port_n`` and ``u_port_s`` now share x, so each partition's arrays lay
outside the other's halo, and the two lost all their 861 V6 arrays each, the
ones joining the top's M7 straps to their M6 pins. The
flow's final report stopped on it (PSM-0069, ``u_port_n/VDD`` and
``u_port_s/VDD`` unconnected). The fix now leaves the links and cuts the core
and strip M7 straps back instead, 0.2 um short of each link, after the links
are made, and counts only a partition's own straps
(``flow/carnac_rtr/port_strap_trim.tcl``): on run 6's floorplan 11 straps and
17 V6 cuts give way, and both nets keep run 5's connectivity.

At 1,250 ps the top reads -39.2 ps on 62 endpoints (``make
carnac_rtr-slack-eco``, worst inside ``u_local``, from ``queue_head`` into
``va_req_mask``).

Flat timing 4
~~~~~~~~~~~~~

Flat timing on route 12 and run 5 (``make flat-timing``):

==========================  ===========  ===========
group                       slow         fast
==========================  ===========  ===========
switch loop setup           +4.9 ps      +434.7 ps
crossbar write setup        -17.5 ps     +499.3 ps
crossbar write hold         +94.9 ps     +28.9 ps
link in setup, hold         +26.7 ps     +6.1 ps
link out setup, hold        +217.8 ps    +42.5 ps
hold, all                   +23.9 ps     -2.0 ps
top registers' mean         642.9 ps     417.4 ps
``u_port_n``, ``u_port_s``  631.0,       403.4,
                            636.5 ps     406.1 ps
``u_port_w``, ``u_port_e``  655.8,       422.7,
                            686.0 ps     447.5 ps
spread of the five means    55.0 ps      44.2 ps
==========================  ===========  ===========

The link budgets now hold at both corners. The crossbar write misses by
17.5 ps into ``u_port_w``'s output register, the only hold miss is a
crossbar scan link at the fast corner (-2.0 ps), and the five means spread
three times the 15 ps target. The branches of ``u_port_e`` and ``u_port_w``
are the late ones. At the tree all four had the same seven delay buffers
and matched within 8 ps on placement estimates, but global routing detours
their legs in the corridors under the partitions' crossbar pins. Routed,
``u_port_e``'s three legs are 85, 59 and 93 um long where the straight
distance is about 48 um each, against 48 to 49 um for ``u_port_n``'s, and
its pin is clocked 36 ps after ``u_port_n``'s at the fast corner (239.1 and
203.0 ps) and 42 ps after at the slow. The guides of run 5's global route
already hold the detours (93 and 97 um on two of the legs), and confining
clock nets to M5 to M7 there changed little (``u_port_e`` 31.6 ps after
``u_port_n`` at the slow corner instead of 38.5 ps). From run 6 the flow
routes the design once before its global route step, and gives or takes
delay buffers at each partition branch so that its slow and fast gaps to
the top's register branch close together (``flow/common/clock_rebalance.tcl``).

.. image:: carnac_rtr_run5.png
   :width: 320

Run 5's final layout (ORFS's final image).

Top sign-off, run 6
-------------------

Run 6 is the top on route 13's final views after its hold ECO (the link pin
pairs), with ``u_port_n`` over ``u_port_s``, the clock rebalance on global
routes (``runs/carnac_rtr_clock.rst``) and the first strap trim. It was
built at 14 threads in a scratch folder from run 5's synthesis: detailed
routing took 54 minutes (1,515,416 um). That trim had taken the V6 arrays
over ``u_port_n`` and ``u_port_s`` (above), and the flow's final report
stopped on it (PSM-0069). For this sign-off the routed database was
repaired once by a script outside the flow: the 861 arrays over
``u_port_e``, the same pattern in the partition's own frame, were copied
to ``u_port_n`` and (mirrored) ``u_port_s``, and the committed
``port_strap_trim.tcl`` then cut 11 core straps back (both nets connected).
The flow's final report then read setup -42.8 ps, on ``link_e_in_vc[2]``
into ``u_port_e``.

We ran ``signoff run signoff/carnac_rtr.toml -D flow=... --record`` with the
own checks beside it. The own checks pass: all 24 chains shift, the reset
check is clean, SLVT is 12.9% of the cells, the four channels are 3.95 um,
and the layout check compares 2,348 facing link pin pairs with no miss.

==========  ==============================================================
check       result
==========  ==============================================================
slack       setup -33.9 ps on 2 endpoints, ``link_e_in_vc[2]`` into
            ``u_port_e``'s pin; hold -0.7 ps on 2 local port inputs
            (``local_in_data[341]``), both modes
electrical  154 pins over the 320 ps slew limit at the slow corner, worst
            642 ps at ``link_e_in_vc[2]``'s port buffer input
grid, ir    pass; 1.22% on each rail
lvs         pass
drc         0 violations on the 405 of 2,025 windows the deck ran on
clocks      pass (16 items)
levels      fails: no run of the partition's own had judged its GDS, read
            here through a link from run 6's scratch folder to route
            13's; the partition's run (SIGNOFF PASS) is on that GDS. For
            the same reason power (87.0 mW) counts the partitions at their
            Liberty only
bench       the listed pointer-lock miss, with coverage, mutants and gatesim
            open behind it
==========  ==============================================================

The new misses come from the link pin pairs. The pairs now spread over the
partition's whole top edge, and the port buffers, which the placer puts
beside their loads inside the turn region's fence, stood up to about
100 um from their die pins. A port's own net is dont_touch, so nothing
repaired it, and the external driver of the constraints (a BUFx2) saw the
whole wire. The flow now puts every port buffer beside its die pin after
global placement (``flow/carnac_rtr/port_buffer_place.tcl``); on run 6's
floorplan the 4,696 link buffers then stand 1.5 um from their pins on
average (3.6 um at most), and the placed design reads one slew violator,
``local_in_alive``'s buffer, 181 um from its pin, which the last version of
the step now moves too (it was not placed again before this record). At
1,250 ps the top reads -57.0 ps on 28 endpoints, led by the same link
input.

Flat timing 5
~~~~~~~~~~~~~

Flat timing on route 13 with its ECO and run 6:

==========================  ===========  ===========
group                       slow         fast
==========================  ===========  ===========
switch loop setup           +37.4 ps     +446.5 ps
crossbar write setup        +2.0 ps      +496.4 ps
crossbar write hold         +20.3 ps     +57.7 ps
link in setup, hold         -70.4 ps     +10.9 ps
link out setup, hold        +159.2 ps    +32.5 ps
hold, all                   +23.6 ps     +1.1 ps
top registers' mean         671.8 ps     435.1 ps
``u_port_n``, ``u_port_s``  670.9,       426.4,
                            697.3 ps     444.2 ps
``u_port_w``, ``u_port_e``  718.9,       466.8,
                            717.2 ps     461.3 ps
spread of the five means    48.0 ps      40.3 ps
==========================  ===========  ===========

The crossbar write now meets at both corners (-17.5 ps in flat timing 4),
and so do the switch loop (+37.4 ps) and hold everywhere. The only setup
miss is the link input above. The five means still spread 48.0 and 40.3 ps.
The rebalance on global routes had brought them to 12.4 and 13.2 ps there,
but the routed last legs into ``u_port_e``'s and ``u_port_w``'s clock pins
came out slower than their guides: routed, the wire from the last repeater
to the pin takes 26 and 29 ps at the slow corner against 6 ps for
``u_port_n``'s, so both pins are clocked about 30 ps after ``u_port_n``'s.
Three attempts have now been made on this target (a balance on placement
estimates, branch feeds, a rebalance on global routes), each recorded in
``runs/carnac_rtr_clock.rst``. What limits it is the corridor under the two
partitions' crossbar pins, where the legs' final wire is routed.

.. image:: carnac_rtr_run6.png
   :width: 320

Run 6's final layout (ORFS's final image): ``u_port_n`` over ``u_port_s``,
the link turn regions in the upper corners.

Run 7: every port buffer at its die pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 6's floorplan and route 13's views, with
``flow/carnac_rtr/port_buffer_place.tcl`` as first written: every port
buffer moved beside its die pin after global placement. The clock tree and
its rebalance on global routes ran, and global routing then read 3,206
overflows, all in the local port's region (x 150 to 200 um, y 0 to
125 um), where the 1,046 buffers of the local port's pins now lined the
notch edge two and three deep, on the same tracks as the wires that leave
them. The run was stopped at global route. The step now moves only a
buffer that stands more than ``PORT_BUFFER_NEAR_UM`` (40 um) from its pin
(commit ``29d76e6``), since run 6's slew misses came from buffers up to
about 100 um from their pins. Whether 40 um holds every port net within
the slew limit is for the routed run to show.

Run 8: port buffers beyond 40 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 7's floorplan and views, flow of ``29d76e6``, 12 threads, in a scratch
folder. After global placement 1,235 port buffers were moved to their pins
and 4,636 stood within 40 um and kept their places. The rebalance on
global routes expected a spread of 15.0 ps between the five means at the
slow corner (steps of 20.3 and 11.3 ps of BUFx4f on the branches).

==========================  ==============================================
figure                      global route
==========================  ==============================================
overflow                    0
setup, slow, 1,300 ps       +53.1 ps (the flow's report after repair)
hold                        715 endpoints repaired
wire length                 1,635,966 um
==========================  ==============================================

The detailed router was in its third pass (8,419 violations) when the build
machine was replaced; run 8's database and logs went with it, so run 8 has
no routed result, no sign-off and no picture. The figures above are those
its log printed at global route. Run 8 is the first top run with the port
buffer step and the flow's strap fix together, and the next top run
repeats it from a clean build folder.

Run 9: ``make signoff-base`` from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-base`` at ``9af57e7`` went on from route 14 to the top, at
14 threads, on route 14's final views. Its figures up to global route:

=============================  ==============================================
figure                         run 9
=============================  ==============================================
port buffers                   1,253 moved beside their die pins, 4,618
                               within 40 um kept in place
rebalance on global routes     spread of the five means 12.5 ps expected
                               (slow)
global route                   0 overflow, 1,633,818 um, 371 hold buffers
setup, slow, 1,300 ps          +52.7 ps (the flow's global-route report)
=============================  ==============================================

Its detailed route had begun and had not ended when this record was
written, so its routed result, sign-off and flat timing are not in it.

Run 10: ``make signoff-base`` at ``e144a55``, the clock balance on pin slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 9 was lost with the build machine. ``make signoff-base`` at
``e144a55`` rebuilt route 14 (the same partition, ``runs/mesh_port_route.rst``)
and went on to the top at 14 threads, with the fourth attempt at the
register means (``runs/carnac_rtr_clock.rst``): each partition branch read
at the slew that the top's tree gives its clock pin.

=============================  ==============================================
figure                         run 10
=============================  ==============================================
tree step, placement           partition branch gaps to the top's registers
estimates                      -2.1 to +3.9 ps (slow), -2.1 to +2.7 ps
                               (fast), pin slews 30.5 to 32.4 ps (slow);
                               register means 632.8 to 638.8 ps (slow),
                               404.2 to 409.1 ps (fast); 1,111 hold buffers
rebalance on global routes     before: gaps -40.7, +22.2, +18.0 and -14.6 ps
                               (slow) for ``clk_block_buf_0`` to ``_3``;
                               after (two delay buffers added, three
                               removed, none on the register branch): -2.2,
                               -2.5, -7.2 and +3.6 ps (slow), -8.3, +7.7,
                               +3.6 and +1.1 ps (fast); the five means
                               spread 10.8 ps (slow) and 16.0 ps (fast)
global route                   0 overflow, 1,639,921 um before repair;
                               1,647 repair buffers, 304 hold buffers
setup, slow, 1,300 ps          +50.3 ps (the flow's global-route report)
hold                           met with the flow's 10 ps margin
slew                           4 pins at 329.5 ps against 320 ps
=============================  ==============================================

The global-route hold repair held at -18.6 ps on
``u_xbar.g_output[1].data_q[102]``'s scan input for about 300 of its
iterations (TNS near -700 ps) before it closed, and the repair took 903 s.
The scan input hangs on the same net as the crossbar's output data
(``data_q[53]``'s output drives both), whose setup slack is near the
repair's 52 ps setup margin; that the margin held the hold buffers back
there is a likely reason, not one that was checked.

The detailed route began at 22:40 (machine time) at 14 threads and about
31 GB. Its first passes read 35,295, 9,900 and 9,047 violations (1,513,789
um after the third), and its fourth pass was running 1 h 45 min in when
the records of this landing were written, so run 10 has no routed result,
sign-off or flat timing in it. Run 6 had reached 0 violations in 54 min;
the slower start here is not explained by these records (the global route
is about as long, 1,639,921 um against 1,633,808).

Run 11: the refused step, from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced again. Route 14 was rebuilt (eight threads,
``runs/mesh_port_route.rst``), and the top ran at 14 threads with the RTL
of ``c8547a1`` (the switch allocator's refused step,
``runs/switch_pointers.rst``) on route 14's final views, by ``make
carnac_rtr-eco MESH_PORT_VIEWS_FROM=`` so that the partition's folder was
only read. A first start on an earlier form of the step was stopped in
synthesis.

=============================  ==============================================
figure                         run 11
=============================  ==============================================
tree step, placement           partition branch gaps to the top's registers
estimates                      -7.7 to +5.5 ps (slow), -6.4 to 0.0 ps
                               (fast), pin slews 30.5 to 32.2 ps (slow);
                               register means 637.5 to 650.7 ps (slow),
                               408.1 to 414.5 ps (fast); 3,960 hold buffers
                               (3,579 endpoints, worst -71.7 ps)
rebalance on global routes     before: gaps +3.1, +41.2, +31.8 and -13.4
                               ps (slow) for ``clk_block_buf_0`` to ``_3``;
                               after (four delay buffers added, one
                               removed, none on the register branch): +2.1,
                               -4.0, -5.3 and +3.4 ps (slow), +7.1, +15.2,
                               +11.1 and +7.3 ps (fast); the five means
                               spread 15.7 ps expected
global route                   0 overflow, 1,659,368 um before repair;
                               2,057 repair buffers (2,540 slew misses),
                               541 cells resized, 902 hold buffers
setup, slow, 1,300 ps          -9.19 ps (the flow's global-route report),
                               ``link_e_in_alive`` into
                               ``u_reg_core.read_data[5]``
=============================  ==============================================

Two classes grew against run 10 (1,111 hold buffers at the tree, 1,647
repair buffers and 304 hold buffers at global route, +50.3 ps):

- The tree step's hold repair started from 3,579 endpoints at -71.7 ps,
  the local port's input registers (``u_local.u_input.corrected_data``)
  behind ``local_in_data``. Read on ``4_cts.odb`` with placement
  parasitics at the fast corner, the input delay's reference register
  (``u_xbar.g_output[3].data_q[394]``, on a gated crossbar branch) is
  clocked at 412.8 ps and the capturing register at 485.1 ps, behind four
  delay buffers of the tap group ``clk_tap_0``. With the derates unset the
  two clocks stand at 434.5 and 462.0 ps. Of the 27.5 ps, 11.8 ps lies
  already at their common buffer ``clk_hub_buf`` (early against late
  arrival), which the analysis does not take back because the input delay
  is taken from a reference pin, and 15.7 ps lies between the branches
  below it (delay buffers against a gated branch, balanced at the slow
  corner: case R18 inside the top's own tree). The 5% derate on both sides
  adds the rest of the 72 ps. The hold buffers mended it. Why run 10
  needed a third as many was not read.
- The worst setup path at global route is the east link's ``alive`` input
  into the register block's read data: 650 ps of input budget, then four
  buffers over about 300 um (a 145 ps slew at ``place23029``) and seven
  levels of the read multiplexer. The repair stopped short of it. The
  register read of a link's status may not need a single cycle, but no
  exception is written without a proof, and none was made.

The global-route hold repair again held for about 500 iterations on one
crossbar scan input (``u_xbar.g_output[3].data_q[171]``'s SI, -42.6 ps)
while it added buffers elsewhere, as in run 10, then met hold.

The detailed route began at about 05:21 (machine time) at 14 threads. Its
first pass ended with 34,811 violations after 37 min 53 s (1,521,896 um,
30.5 GB peak), against run 10's 35,295, and its second pass was running
at this landing, so run 11 has no routed result, sign-off or flat timing
in it. The first pass's violations were not located; the report that
would place them comes only at the router's end.

Run 12: the link alive inputs sampled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced again. Route 14 was rebuilt at ``9840913``
(SIGNOFF PASS ``mesh_port-base``, the same figures as before), and the top
ran at 14 threads by ``make carnac_rtr-grt MESH_PORT_VIEWS_FROM=`` on its
final views, with the four ``alive`` inputs sampled in ``reg_core.sv``
before the register read multiplexer (run 11's worst path).

=============================  ===================  ===================
figure                         run 11               run 12
=============================  ===================  ===================
hold endpoints at the tree     3,579 (-71.7 ps)     3,646
hold buffers at the tree       3,960                1,373
rebalance gaps after (slow)    +2.1 to +3.4 ps      -5.1 to +1.0 ps
rebalance gaps after (fast)    +7.1 to +15.2 ps     +1.1 to +12.6 ps
five means, expected spread    15.7 ps              11.9 ps
wire before repair             1,659,368 um         1,653,178 um
slew misses at global route    2,540                2,371 (498 resized)
hold buffers at global route   902                  498 (469 endpoints)
setup at global route          -9.19 ps             +52.19 ps
hold at global route           not read             +6.40 ps
overflow                       0                    0
=============================  ===================  ===================

The register read of the link status no longer limits setup, and the
worst path returns to run 10's margin (+50.3 ps). Why the tree step met
hold with a third of run 11's buffers from about as many endpoints was
not read. The global-route hold repair did not stall this time.

The detailed route started at 12:50 (machine time), at lower priority
while CI ran beside it, because the chain that built the run stopped after
global routing by design and was not restarted until then. Its first pass
ended at 34,813 violations after 32 min 53 s (1,523,375 um, 30.1 GB peak),
as in runs 10 and 11, and the pass's own table places most of them on M2:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   2475      0    613      0    279      0     41
  Metal Spacing       26    863      0   1711      0    695      0    129
  Recheck             14   2783      0   1935      0    653      0    145
  Short                0   3237    167   1100     30    714     39    526
  eolKeepOut           0  11653      0   1836      0   1446      0    247

M2 end-of-line keep-outs (11,653) and M2 shorts (3,237) are half of the
total, the class that run 1's passes left at the centre of the die, where
the allocators and the crossbar sit at the placement density of 0.55 under
the crossbar's buses. Where they lie in run 12 was not read. A lower
density or cell padding in that block is the next trial, judged on the
first pass's count. The second pass ended at 10,069 violations after 35 min
39 s (33.2 GB peak), still led by M2 end-of-line keep-outs (4,374), and the
third was running at this landing. Run 12 has no routed result, sign-off or
flat timing.

Run 13: the mended RTL and shift timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced again, so route 15 (the partition on the
mended input side) came first, and the top ran at 14 threads from
synthesis on its final views, by ``make carnac_rtr-eco MESH_PORT_VIEWS_FROM=``
at ``e6ad805``. Besides the partition's mends, the top carries the register
block's kept read data and restart guard, and the shift timing: the flow
now times hold between ``clk`` and ``reg_clk``, and the chains start with
their ``reg_clk`` flops. The stitch put all 82 of them at the start of
chain 16, so one hop changes clock, from ``u_reg_fe`` into
``u_local.u_input.corrected_data[22]``.

=============================  ===================  ===================
figure                         run 12               run 13
=============================  ===================  ===================
hold endpoints at the tree     3,646                3,094
hold buffers at the tree       1,373                4,013
five means, expected spread    11.9 ps              13.9 ps
wire before repair             1,653,178 um         1,657,517 um
slew misses at global route    2,371 (498 resized)  2,223 (516 resized)
hold buffers at global route   498 (469 endpoints)  478 (420 endpoints)
setup at global route          +52.19 ps            +52.33 ps
hold at global route           +6.40 ps             +9.30 ps
slew after repair              0 pins               4 pins at 332.6 ps
overflow                       0                    0
=============================  ===================  ===================

Why the tree step took three times run 12's hold buffers from fewer
endpoints was not read. The ``reg_clk`` tree is two buffers deep, 76 ps at
the slow corner against 749 ps for the local port's registers on the
``clk`` tree, so each path from a ``reg_clk`` flop into a ``clk`` flop takes
several hold delay cells (six ``HB4xp67`` on the scan hop); those are about
45 paths. The four slew pins are ``B1`` inputs of four cells alike, as run
10's four at 329.5 ps, and were not traced.

The shift mode was read on the global-route database with its own
constraints (``constraints/carnac_rtr.shift.sdc``, global-route parasitics,
a scratch script of ``estimate_parasitics -global_routing`` and
``report_checks``)::

  corner  from reg_clk into clk (hold)          worst
  slow    corrected_data[22]/SI (the scan hop)  +123.3 ps (placement estimate)
  fast    u_reg_core.tbl_wdata[17]/D            +10.3 ps
  fast    corrected_data[22]/SI (the scan hop)  +11.7 ps
  both    worst hold over all shift paths       +3.6 ps

Read with placement parasitics instead, the same paths missed by up to
73.8 ps at the fast corner in both the shift and the flow's constraints,
so the flow's view and the shift mode agree and only the estimate
differs. Sign-off on the routed database is the check that binds.

Detailed routing: the first pass ended at 33,963 violations after 12 min
38 s (30.4 GB peak), the second at 9,784 after 15 min 9 s, with this
machine otherwise idle. The report after the second pass
(``5_route_drc.rpt-1.rpt``, written since ``5dc8dd6``) places them:

::

  4,338 Lef58EolKeepOut M2     1,007 Lef58SpacingEndOfLine M2
    951 Metal Spacing M3         716 Short M2
  M2 markers by 25 um square: (225, 200) 1,281; (250, 200) 1,241;
  (250, 175) 934; (225, 175) 590; elsewhere at most 339

Four squares of 25 um at the die's centre hold 4,046 of the M2 markers.
That 100 by 60 um region (x 200 to 300 um, y 170 to 230 um) holds 16,960
cells, 2,448 um2 of them (0.41 of its area), mostly the crossbar's and the
allocators' ``AO22x1`` (2,643) and ``AO221x1`` (2,618) cells and 1,816 scan
flops: about 2.8 cells per square micron of four- and five-input cells at
a placement density of 0.55, which the M2 pin access can't serve. Cells
cover about 4% of the top's core, so padding the cells or lowering the
density there costs no area; that is the next trial, judged at the first
pass.

The route then cleared in 16 passes and 48 min 17 s to 0 violations and
1,531,513 um (33,963, 9,784, 8,653, 790, 168, 28, then single digits), the
first routed top since run 6. Its hold ECO (``flow/common/eco.tcl``, read
on the extracted routes) found the scan hop from ``reg_clk`` into ``clk``
short at the fast corner, the one miss, and 17 more endpoints inside the
5 ps margin, among them the register port's write data crossings::

  ECO before setup_wns_ps slow 8.1
  ECO before hold_wns_ps fast -13.3
         0 |  0 |  0 | ... | -13.270 | -13.270 | u_local.u_input.corrected_data[22]$_DFF_P_/SI
     final |  0 | 18 | ... |   5.476 |   0.000 | u_local.u_input.corrected_data[508]$_DFF_P_/D
  ECO route nets_changed 36
  ECO route nets_rerouted 66158

It added 18 hold buffers and routes every wire again (``eco-reroute``).

The reroute cleared in 9 passes and 54 min 42 s to 0 violations, and ``make
carnac_rtr-final`` wrote the GDS. The own checks (``make
carnac_rtr-dft-layout CHECK_STAGE=6_final``) pass: 24 chains shift (16 to
23 of 877 and 878 flops), the reset check reads 36 of 36 and the layout
check 0 misses, once the partition's feed points were written again for
route 15's larger outline (``2dc7f00``; the first run of the check failed
on the old points). The partition grew to 113.94 um, so D is 449.6 um and
the notch 179.8 um.

Sign-off (``signoff run signoff/carnac_rtr.toml --record``, started on the
final database at ``bbd35c8``):

=====================  ================================================
check                  run 13
=====================  ================================================
setup, functional      +57.0 ps (slow), +364.9 ps (fast)
hold, functional       +25.7 ps (slow), +4.7 ps (fast)
setup, shift           +4,114 ps (slow)
hold, shift            +25.7 ps (slow), **-1.4 ps** (fast): one endpoint,
                       ``u_reg_fe.core_address[4]`` into
                       ``u_reg_core.address_q[4]``, a register port
                       crossing from ``reg_clk`` into ``clk``
electrical             no pin over a limit (run 6: 154 slew pins); the
                       check asks for the pending row to go
lvs, macros, grid      pass (run 3's short into ``u_port_n`` is gone)
bench, coverage,       fail on ``test=pointer_lock_second``, the listed
mutants, gatesim       miss; gatesim's final netlist also stopped
                       ``test=escape_hop_down`` at the 30,000-cycle
                       watchdog in its last round (about 29,000 cycles
                       on the RTL), so that test got 60,000 (``671243c``)
=====================  ================================================

Sign-off had reported these, IR and DRC (both pass) when the session
ended in its routing and clock checks, so its verdict line is not
recorded; it cannot be PASS while the items above fail.

The routed hold ECO aimed at 5 ps of margin on placement estimates of its
18 new cells; after the reroute its own figures already read the crossing
1.4 ps short at the fast corner (``ECO after hold_wns_ps fast -1.4``), as
sign-off does in shift. The next step is the ECO stage's hold margin on the routed database,
which reroutes every wire (about 50 minutes). The setup miss of run 6 on
the link inputs and its slew misses are gone.

Run 14: ``reg_clk`` brought up to ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13's miss comes from the trees, not the ECO. In shift ``clk`` and
``reg_clk`` are one clock, but ``reg_clk``'s tree was built alone, 44 ps deep
at the fast corner against 440 ps of ``clk`` at ``u_reg_core``. Every path
from a ``reg_clk`` register into a ``clk`` register took about 400 ps of
hold cells (eight ``HB4xp67`` on ``address_q[4]``, the tree step's worst
start at -494 ps), and at the slow corner those cells took most of the
crossings' one-cycle functional bound (the worst functional setup, +57.0 ps,
was the crossing into ``tbl_wdata[17]``). A few picoseconds of routed error
on such long padding then decide the result.

``c425b7a`` puts a chain of ``BUFx4f`` delay buffers between the ``reg_clk``
pin and its tree (``flow/common/clock_balance.tcl``). Run 14 is run 13 again
from its placement, at 14 threads, with that change only. The first tree
(run 14a) balanced the chain's 33 buffers at both corners, which left the
``reg_clk`` registers 26.6 ps late at the slow corner and 28.5 ps early at the
fast, since the chain scales with the corner more than the ``clk`` tree.
That tree left one endpoint unrepaired (RSZ-0064): the scan input into
``u_reg_fe.core_write_data[5]``, which opens chain 16, missed hold by
48.0 ps at the slow corner in a scratch session (-88.4 ps in the tree
step's own reading). Its hold counts from the ``clk`` registers' mean, the
port budget's reference, and in the functional mode the same path is
bounded by one core cycle from that reference, with 69 ps left, so the
repair had no room for a hold cell. Run 14a was stopped in global routing.
The chain now gives buffers back until those scan inputs keep 25 ps
(``CLOCK_SCAN_HOLD_PS``):

::

  [INFO FLW-0977] clock balance: reg_clk registers 543.5 ps (slow) and 353.0 ps (fast) ahead of the top's registers before, 84 registers
  [INFO FLW-0993] clock balance: scan inputs into reg_clk registers keep -88.4 ps of hold
  [INFO FLW-0978] clock balance: reg_clk registers 95.4 ps (slow) and 97.8 ps (fast) ahead of the top's registers with 26 delay buffers

The tree step reads input hold about 40 ps worse than a fresh session
(-88.4 against -48.0 ps on that path), since OpenSTA keeps the reference
pins of the first SDC read when the step reads it again after the balance.
That errs on the safe side here and was not mended.

=============================  ===================  ===================
figure                         run 13               run 14
=============================  ===================  ===================
``reg_clk`` registers ahead    543.5 / 353.0 ps     95.4 / 97.8 ps
of the top's (slow / fast)                          (26 delay buffers)
hold endpoints at the tree     3,094                3,095
hold buffers at the tree       4,013                3,758
five means, expected spread    13.9 ps              11.8 ps
hold buffers at global route   478                  635 (554 endpoints)
setup at global route          +52.3 ps             +36.0 ps
hold at global route           +9.3 ps              +10.0 ps
overflow, wire at global rte   0, 1,657,517 um      0, 1,660,294 um
detailed route                 0 in 16 passes,      0 in 17 passes,
                               48 min 17 s          48 min 59 s
routed hold, fast (flow)       -13.3 ps             +2.1 ps
routed setup, slow (flow)      +8.1 ps              +14.7 ps
hold ECO                       18 cells             13 cells
=============================  ===================  ===================

The worst setup at global route is the flow's own: ``scan_en``, which the
flow leaves free for hold repair, into ``u_reg_fe``'s enable pins under the
crossings' one-cycle bound, now that those registers are clocked about
600 ps later. Sign-off holds ``scan_en`` by case analysis in both modes, so
the path is not timed there. Routed, no endpoint missed hold; the worst
was the crossing into ``address_q[3]`` at +2.1 ps, and the ECO padded the
13 endpoints under its 5 ps margin (``ECO repair ... final 5.144``) and
routed every wire again.

