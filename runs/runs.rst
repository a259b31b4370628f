Runs
====

One row per run that reached a stage. Timing is setup at the slow corner
(5% OCV, 10% on the SRAMs, 39 ps uncertainty) and hold at the fast corner,
with ideal clocks and placement parasitics up to placement and with the
built tree after it; the SRAM views are typical-only, so every figure is an
estimate. Nothing has been routed to the end, so no DRC count exists yet.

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
=============================  ===========  ===========  ===  ==========  ========  ========  =============  ===========================

Records: ``vc_count.rst``, ``mesh_port_place.rst``, ``mesh_port_cts.rst``,
``carnac_rtr_place.rst``.
