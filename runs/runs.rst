Runs
====

One row per run that reached a stage. Timing is setup at the slow corner
(5% OCV, 10% on the SRAMs, 39 ps uncertainty) and hold at the fast corner,
with ideal clocks and placement parasitics up to placement and with the
built tree after it; global-route figures use its parasitics. The SRAM
views are typical-only, so every figure is an estimate.

=============================  ===========  ===========  ===  ==========  ========  ========  =============  ===========================
run                            level        stage        V    WNS (ps)    TNS (ns)  hold      overflow       area
=============================  ===========  ===========  ===  ==========  ========  ========  =============  ===========================
vc_count, V = 3 to 6           both         synthesis    3-6  \-          \-        \-        \-             cells in vc_count.rst
place, stock                   mesh_port    placement    4    -96.1       -9.68     -12.8     0              105.84 um square, 54%
place, stock                   mesh_port    placement    3    -84.4       -7.83     -14.5     not run        53%
place, loop-end repair 220     mesh_port    placement    3    -25.4       -0.37     -14.5     not run        54%
place, loop-end repair 260     mesh_port    placement    3    +0.56       0         -14.6     0 (39.7%)      5,820 um2 cells, 54.1%
first placement, stand-in      carnac_rtr   placement    4    -214.5      -35.77    not run   not read       D 413.1 um, notch 165.2 um
tree, SRAMs on leaves          mesh_port    tree         3    not read    not read  -151.5    \-             stopped, RSZ-0060
tree, stock macro tree         mesh_port    tree         3    not read    not read  -34.6     \-             stopped, RSZ-0060
R12-R17 RTL, share 260         mesh_port    placement    3    -61.8       -0.96     not read  not run        55%
grant copies moved, share 260  mesh_port    placement    3    -17.5       -0.04     not read  not run        55%
grant copies moved, share 280  mesh_port    placement    3    -0.09       -0.0001   not read  not run        5,930 um2 cells, 55%
tree, buffer limit 40%         mesh_port    route        3    -30.7       -0.34     -56.4     6,342 (GRT)    35,545 cells; routing failed
placed views, old RTL          carnac_rtr   placement    3    -46.5       -5.32     not read  not read       D 414.45 um, notch 165.78 um
placed views, R12-R17 RTL      carnac_rtr   placement    3    +7.0        0         not read  665 (GR est.)  48,111 cells, D 414.45 um
corridors 36 um                carnac_rtr   placement    3    -12.6       -0.01     not read  11 (GR est.)   48,411 cells, D 422.55 um
tree, trunk (flow)             mesh_port    tree         3    -38.0       -0.61     -20.2     \-             1,754 hold buffers
route 1, rows in channels      mesh_port    route        3    -44.0       -1.18     -34.2     0 (45.1%)      DRT-0255 at SRAM pins
route 2, no rows in channels   mesh_port    global rte   3    not read    not read  not read  189            GRT-0116
route 3, M3/M5 derated 15%     mesh_port    route        3    -166.0      -1.36     -58.2     0 (46.0%)      DRT-0255 at SRAM pins
SRAM clock one buffer up       mesh_port    route        3    -60.5       -3.96     +10.0     0 (45.2%)      stopped in DRT pass 0
columns on 0.108 um            mesh_port    route        3    -69.7       -3.36     +10.0     0 (43.8%)      DRT-0255, other columns
columns on M5 phase            mesh_port    route        3    -49.5       -2.02     +10.0     0 (38.7%)      see mesh_port_route.rst
top trial, partition GR views  carnac_rtr   route        3    -65.5       -0.09     +10.0     0 (16.1%)      stopped in DRT pass 0
route 6, SRAMs on M4 tracks    mesh_port    route        3    -37.3       -1.58     met       0 (40.8% M5)   0 DRC after 7 passes, GDS
sign-off run 1 (route 6)       mesh_port    sign-off     3    -40.8       -2.151    +0.8      0 violations   58.1%, DRC 0, IR 1.60%
route 7 trial, SRAM straps     mesh_port    sign-off     3    -68.5       -2.965    -3.6      0 violations   IR 0.99%, 6 slew misses
top, routed partition views    carnac_rtr   global rte   3    +52.2       0         met       0 (21.9% M3)   48,461 cells placed, 31%
top, routed (same run)         carnac_rtr   route        3    +15.0       0         not read  0 violations   1,437,964 um, ten passes
top sign-off run 1             carnac_rtr   sign-off     3    +15.0       0         -8.2      0 violations   IR 27.2%, 728 slew misses
flat timing 1 (both GDS)       both         sign-off     3    -131.5      not read  -429.3    \-             loop -26.0 ps, see record
route 8 (make signoff)         mesh_port    sign-off     3    -68.5       -2.965    -3.6      0 violations   58.6%, DRC 0, IR 0.99%
make signoff, top              carnac_rtr   tree         3    \-          \-        \-        \-             DPL-0036, 164 hold cells
top3, fast+slow balance        carnac_rtr   tree         3    not read    not read  not read  \-             502 delay buffers
top2, hold 10, no overshoot    carnac_rtr   global rte   3    +55.3       0         -0.1      0 (21.6% M3)   4,643 hold buffers at tree
route 9, grant share 320       mesh_port    sign-off     3    -34.8       -0.579    -7.4      0 violations   58.8%, DRC 0, IR 0.86%
route 9 with the ECO stage     mesh_port    sign-off     3    -42.3       -0.734    -8.2      12,235 viol.   DRC 11,146, grid fail
topB, route 8 views            carnac_rtr   tree         3    \-          \-        \-        \-             DPL-0036, 9 hold cells
topL, tree-stage views (mpL)   carnac_rtr   tree         3    +39.5       0         +2.7      \-             4,097 hold cells placed
topM, topL to global route     carnac_rtr   global rte   3    +32.3       0         met       0 (22.3% M3)   M6/M7 bands, 1,586,685 um
make signoff, partition GR     mesh_port    global rte   3    \-          \-        \-        6 overflows    GRT-0232 under link_in pins
route 10 (make signoff)        mesh_port    sign-off     3    -63.9       -0.288    -0.8      0 violations   59.1%, DRC 0, IR 0.84%
route 9 ECO, patches kept      mesh_port    sign-off     3    -42.3       -0.734    -17.7     0 violations   DRC 0, grid pass after fix
top run 2 (make signoff)       carnac_rtr   route        3    +1.8 (GR)   0         +9.7      0 violations   1,451,789 um, 7 passes, 14t
top sign-off run 2             carnac_rtr   sign-off     3    -2.7        -0.005    met       0 violations   IR 10.52%, 36 slew pins
flat timing 2 (make signoff)   both         sign-off     3    -56.6       not read  -331.7    \-             loop -23.2 ps, see record
switch pointers, model, bench  carnac_rtr   bench        3    \-          \-        \-        \-             4.21 grants, switch_pointers.rst
supply s4, M8 at 20 um         carnac_rtr   IR loop      3    \-          \-        \-        \-             IR 1.57% VDD, 1.63% VSS
route 11, fast-balanced tree   mesh_port    global rte   3    -42.4       -1.10     +14.8     0              112.86 um, 52.3%
route 11, slow-balanced tree   mesh_port    global rte   3    -30.3       -0.56     +9.9      0              112.86 um, 52.3%
route 11                       mesh_port    route        3    -37.4       -0.78     +4.2      0 violations   311,529 um, 17 passes, 8t
route 11 sign-off              mesh_port    sign-off     3    -34.0       -0.60     +6.8      0 violations   OPEN, IR 0.88%, 64.3 mW
top clock trials A to G        carnac_rtr   tree         3    \-          \-        \-        \-             carnac_rtr_clock.rst
top, 33 um corridors           carnac_rtr   global rte   3    not read    not read  not read  56             D 441.45 um
top, 36 um corridors           carnac_rtr   global rte   3    not read    not read  not read  0              D 445.5 um, stopped in repair
top run 3                      carnac_rtr   route        3    +32.2       0         -4.8      0 violations   1,474,193 um, 9 passes, 14t
top run 3 sign-off             carnac_rtr   sign-off     3    met         0         -25.4     0 violations   4 slew pins, 1 short
flat timing 3                  both         sign-off     3    -43.9       not read  -35.2     \-             loop +21.6 ps, xbar -6.2 ps
route 12, share 290            mesh_port    global rte   3    -9.1        -0.015    not read  0              stopped, credit counters
route 12                       mesh_port    global rte   3    -3.3        -0.005    not read  0              112.86 um, 52.0%
route 12                       mesh_port    route        3    -1.2        -0.002    not read  0 violations   10 passes, 51 min, 8t
route 12 sign-off, b044542     mesh_port    sign-off     3    -2.7        -0.005    -9.0      0 violations   OPEN, output share, shift
route 12 sign-off, bcb1b9f     mesh_port    sign-off     3    +3.8        0         +7.8      0 violations   PASS, IR 0.88%, 64.1 mW
top trial H                    carnac_rtr   tree         3    +53.3       0         +7.0      \-             route 11 views, carnac_rtr_clock.rst
top run 4                      carnac_rtr   tree         3    +53.2       0         +9.3      \-             route 12 views, 3,290 hold buffers
top run 4                      carnac_rtr   global rte   3    not read    not read  -26.4     0              stopped, GRT-0232 in hold repair
top run 5, branch feeds        carnac_rtr   tree         3    +54.3       0         +6.5      \-             3,791 hold buffers
top run 5, branch feeds        carnac_rtr   global rte   3    +53.6       0         +8.6      0              1,611,081 um, 233 hold buffers
top run 5, branch feeds        carnac_rtr   route        3    +9.9        0         -4.2      0 violations   1,478,685 um, 8 passes, 14t
top run 5 sign-off             carnac_rtr   sign-off     3    +9.8        0         -3.6      0 violations   FAIL: 2 hold, DRC at M7 strap ends
flat timing 4                  both         sign-off     3    -17.5       not read  -2.0      \-             loop +4.9 ps, means spread 55.0 ps
route 13, link pin pairs       mesh_port    global rte   3    +1.7        0         not read  0              236 hold buffers at GR
route 13                       mesh_port    route        3    +2.7        0         not read  0 violations   286,748 um, 34 min, 8t
route 13 sign-off              mesh_port    sign-off     3    +2.5        0         -4.3      0 violations   FAIL: one link input's hold
route 13 hold ECO              mesh_port    route        3    +1.4        0         -0.8      0 violations   4 buffers, all rerouted, 34 min
route 13 ECO sign-off          mesh_port    sign-off     3    +3.2        0         +1.9      0 violations   PASS, IR 0.88%, 63.7 mW
trial L, rebalance             carnac_rtr   global rte   3    \-          \-        \-        0              spread 53.7 to 13.3 ps (slow)
top run 6                      carnac_rtr   global rte   3    -33.7       -0.035    met       0              scan_en path only, 369 hold buffers
top run 6                      carnac_rtr   route        3    -42.8       -0.044    not read  0 violations   1,515,416 um, 54 min, 14t
top run 6 sign-off             carnac_rtr   sign-off     3    -33.9       not read  -0.7      0 violations   FAIL: 154 slew pins, link input
flat timing 5                  both         sign-off     3    -70.4       not read  +1.1      \-             xbar +2.0, loop +37.4, spread 48.0
route 13 ECO round 1           mesh_port    eco round    3    +8.4        0         +1.9      0 violations   1,250 ps, own; 3 cells resized, 43 min, 4t
route 13 round 1 sign-off      mesh_port    sign-off     3    +8.2        0         +2.5      0 violations   PASS mesh_port-eco at 1,250 ps, IR 0.90%
top run 7, buffers at pins     carnac_rtr   global rte   3    not read    not read  not read  3,206          stopped: local buffers at the notch
top run 8, buffers > 40 um     carnac_rtr   global rte   3    +53.1       not read  repaired  0              1,635,966 um, 715 hold endpoints, 12t
top run 8                      carnac_rtr   route        3    \-          \-        \-        8,419 (DRT)    pass 3; no result: build machine replaced
route 14 (signoff-base)        mesh_port    route        3    +5.2        0         +5.4      0 violations   287,882 um, 21 min, 8t; clean folder
route 14 sign-off              mesh_port    sign-off     3    +5.2        0         +5.2      0 violations   PASS, IR 0.88%, 63.7 mW; +0.6 at 1,250
top run 9 (signoff-base)       carnac_rtr   global rte   3    +52.7       0         repaired  0              1,633,818 um, 371 hold buffers, 14t
route 14 again (e144a55)       mesh_port    route        3    +5.2        0         +5.4      0 violations   287,882 um, same as route 14
route 14 again sign-off        mesh_port    sign-off     3    +5.2        0         +5.2      0 violations   PASS, in signoff.csv
route 14 ECO round 1           mesh_port    eco round    3    +6.1        0         +5.4      0 violations   1,250 ps, own; 3 VT swaps, 4t
route 14 round 1 sign-off      mesh_port    sign-off     3    +6.2        0         +5.2      0 violations   PASS mesh_port-eco, IR 0.90%
route 14 at c8547a1 sign-off   mesh_port    sign-off     3    +5.2        0         +5.2      0 violations   PASS, rebuilt; uniform 0.662
top run 10, pin-slew balance   carnac_rtr   cts          3    \-          \-        repaired  \-             gaps -2.1 to +3.9 ps (slow)
top run 10                     carnac_rtr   global rte   3    +50.3       0         repaired  0              1,639,921 um, 304 hold buffers
top run 10                     carnac_rtr   route        3    \-          \-        \-        9,047 (DRT)    pass 3 of routing at landing, 14t
top run 11, refused step       carnac_rtr   cts          3    \-          \-        repaired  \-             gaps -7.7 to +5.5 ps, 3,960 hold bufs
top run 11                     carnac_rtr   global rte   3    -9.2        not read  repaired  0              1,659,368 um, 902 hold buffers
top run 11                     carnac_rtr   route        3    \-          \-        \-        34,811 (DRT)   pass 1 of routing at landing, 14t
route 14 at 9840913 sign-off   mesh_port    sign-off     3    +5.2        0         +5.2      0 violations   PASS, rebuilt, figures as c8547a1
route 14 reroute trial         mesh_port    eco trial    3    \-          \-        \-        6 (DRT)        changed nets only, 3 passes, 49 min, 4t
top run 12, alive sampled      carnac_rtr   cts          3    \-          \-        repaired  \-             1,373 hold buffers (3,646 endpoints)
top run 12                     carnac_rtr   global rte   3    +52.2       0         +6.4      0              1,653,178 um, 498 hold bufs, 0 slew
top run 12                     carnac_rtr   route        3    \-          \-        \-        10,069 (DRT)   pass 2 of routing at landing, 14t
route 15, credit gate on room  mesh_port    global rte   3    -33.6       -0.226    not read  0              stopped: link_in_alive into credits
route 15                       mesh_port    global rte   3    +4.0        0         not read  0              777 + 193 hold bufs, 359,774 um GR
route 15                       mesh_port    route        3    +0.8        0         +6.6      0 violations   308,354 um, 23 min, 8t
route 15 sign-off, 2dc7f00     mesh_port    sign-off     3    +1.1        0         +6.8      0 violations   PASS, IR 0.84%, 63.8 mW
route 15 round 1, 1,250 ps     mesh_port    sign-off     3    +0.6        0         +6.8      0 violations   PASS eco, 9 cells resized
top run 13, mended RTL         carnac_rtr   cts          3    \-          \-        repaired  \-             4,013 hold buffers (3,094 endpoints)
top run 13                     carnac_rtr   global rte   3    +52.3       0         +9.3      0              1,657,517 um, 478 hold bufs, 4 slew
top run 13                     carnac_rtr   route        3    +8.1        0         -13.3     0 violations   1,531,513 um, 16 passes, 48 min, 14t
top run 13 hold ECO            carnac_rtr   route        3    +8.1        0         +5.5      0 violations   18 hold buffers, all rerouted, 55 min
top run 13 sign-off, bbd35c8   carnac_rtr   sign-off     3    +57.0       0         -1.4      0 violations   FAIL: shift hold, listed miss; D 449.6
top run 14a, reg_clk level     carnac_rtr   cts          3    \-          \-        -48.0     \-             33 reg_clk delay bufs; RSZ-0064, stopped
top run 14, reg_clk ahead      carnac_rtr   cts          3    \-          \-        repaired  \-             26 reg_clk delay bufs, 3,758 hold bufs
top run 14                     carnac_rtr   global rte   3    +36.0       0         +10.0     0              1,660,294 um, 635 hold bufs, 0 slew
top run 14                     carnac_rtr   route        3    +14.7       0         +2.1      0 violations   1,531,409 um, 17 passes, 49 min, 14t
top run 14 hold ECO            carnac_rtr   route        3    +7.0        0         +4.0      0 violations   13 hold bufs, all rerouted, 26 slew pins
top run 14 sign-off, 2c78ae3   carnac_rtr   sign-off     3    +7.0        0         +4.0      0 violations   FAIL: slew, clock slew, listed miss; IR 1.56%
flat timing 6 (route 15, r14)  both         sign-off     3    -120.3      not read  +3.2      \-             means spread 22.1 ps, loop +0.2 ps
top run 15 ECO stage           carnac_rtr   route        3    -2.3        0         +1.9      0 violations   1,213 cells, 2 sinks moved, 7 passes, 68 min
top run 15 closing round       carnac_rtr   route        3    +6.0        0         +1.9      0 violations   3 VT swaps, every wire kept, 0 slew
top run 15 sign-off, 2f2ce37   carnac_rtr   sign-off     3    +6.0        0         +1.9      0 violations   FAIL: listed miss only; IR 1.59%, 344 mW
flat timing 7 (route 15, r15)  both         sign-off     3    -30.4       not read  +1.9      \-             link in -11.8 ps, means spread 22.3 ps
top run 15 eco round 1         carnac_rtr   route        3    -30.6       -0.09     -11.1     0 violations   1,250 ps; 172 changes, GRT afresh, 27 slew
top run 15 eco round 2         carnac_rtr   route        3    +5.2        not read  -11.1     0 violations   1,250 ps; 40 VT swaps, 12 slew misses
top run 15 eco round 1, 2nd    carnac_rtr   route        3    -24.0       -0.15     +5.8      0 violations   1,250 ps; 801 changes, GRT incremental
top run 15 eco round 2, 2nd    carnac_rtr   route        3    +6.0        0         not read  0 violations   1,250 ps; 25 VT swaps, 0 slew, own
top run 15 eco sign-off, 2nd   carnac_rtr   sign-off     3    +6.0        0         +5.8      0 violations   FAIL: listed miss only; IR 1.67%, 354.1 mW
flat timing 8 (eco, r15 2nd)   both         sign-off     3    -37.4       not read  +5.8      \-             1,250 ps; loop -31.2, link in -16.3, means 24.7
=============================  ===========  ===========  ===  ==========  ========  ========  =============  ===========================

Hold at the tree and at global route is after repair, with the flow's
10 ps margin counted as met. The ECO row's hold is read with the present
SDC, whose link inputs keep 40 ps of margin that route 9 was not built for. Records: ``vc_count.rst``,
``mesh_port_place.rst``, ``mesh_port_cts.rst``, ``mesh_port_route.rst``,
``mesh_port_signoff.rst``, ``carnac_rtr_place.rst``, ``carnac_rtr_route.rst``,
``carnac_rtr_signoff.rst``, ``switch_pointers.rst``, ``carnac_rtr_ir.rst``,
``carnac_rtr_supply.rst``, ``carnac_rtr_clock.rst``, ``carnac_rtr_budgets.rst``,
``eco_rounds.rst``.
