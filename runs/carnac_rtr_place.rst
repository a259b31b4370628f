carnac_rtr first placement at 1,300 ps
======================================

Slow corner, 5% OCV, 10% on the SRAMs, 39 ps setup uncertainty, ideal
clocks, placement parasitics. The netlist was synthesized before the design
was set to ``VC_COUNT`` = 3, so this run is at ``VC_COUNT`` = 4; the top at
three VCs has been synthesized but not yet placed to the end. The partitions were timed by a stand-in view
of ``mesh_port`` (a generated LEF of the partition's size, 105.84 um square,
with its pin groups, and Liberty whose arcs are the partition budgets), because the placed partition's abstract was
not ready when the top was placed; the figures are therefore estimates at
two removes.

.. image:: carnac_rtr_place.png
   :width: 320

Floorplan
---------

The outline script derives D from the partition and the exits: D = 413.1 um
with a 165.24 um notch (0.4D) at the southwest, against the plan's first cut
of 380 um. ``u_port_n`` R0 at (171.6, 301.9), ``u_port_e`` R0 at
(307.3, 195.2), ``u_port_w`` MY at (0.0, 195.2), ``u_port_s`` MX at
(201.3, 5.4); corridors of 30.0 um below ``u_port_e`` and ``u_port_w``; link
turn regions of 61.0 x 112.0 um over their outer corners. ``u_local`` and its
nine SRAMs stand in the south arm against the notch's vertical inner edge.

Results
-------

::

  SETUP AT THE SLOW CORNER
  worst slack max -214.5
  tns max -35768.1
  -214.5 ps  18 levels 1011.7 um  wire 265.4 of 1339.9 ps  u_reg_core.address_q[2] -> u_reg_core.read_data[6]
  -161.8 ps  10 levels 1031.3 um  wire 449.0 of 1019.8 ps  u_xbar.g_output[1].data_q[403] -> u_port_e/xbar_tx_data[403]
  -113.3 ps  11 levels  494.3 um  wire 147.1 of  693.4 ps  test_mode -> u_reg_core.cnt_clear[7]
  SWITCH ALLOCATION LOOP
    64.5 ps  10 levels  457.0 um  wire 167.2 of  821.0 ps  u_port_e/sa_credit_avail[2] -> u_port_w/sa_grant[2]

Every switch-loop path met its share of the cycle: the worst, from
``u_port_e``'s credit flag to ``u_port_w``'s grant pin, spent 821 ps in the
top over 457 um of wire (+64.5 ps at 1,300 ps, about +15 ps at 1,250 ps). The
crossbar read side had at least 372 ps to spare.

Diagnosis
---------

- The register block's read multiplexer (the counter and table read-back of
  five ports, 18 levels) was spread over about 1 mm: its sources sit in the
  partitions' neighbourhoods and its register on the notch edge. Reading the
  counters is not timing-critical in function, but the path is a real
  single-cycle path, so the fix is structural: a registered first stage per
  port group, or placing the read multiplexer by region.
- One crossbar output bit took a 1,031 um detour to ``u_port_e``; placement
  had put part of that output's register far from its pins.
- ``test_mode`` reaches the reset multiplexers of the reset synchronizers,
  and the flow's SDC leaves it free so that shift paths get hold repair. In
  the sign-off func mode it is held at 0 by case analysis; these paths are not
  functional, but the flow must not spend repair on them either.

The later top runs of this session (a second outline revision, link buffers
fenced into the turn regions) did not finish placement before the session's
cut-off (one stopped in detailed placement, DPL-0036, on buffers outside the
rows), so they are not recorded as results.

Placement with the placed partition's views
-------------------------------------------

The second placement read the placed partition's LEF and per-corner Liberty
(``make mesh_port-abstract``) in place of the stand-in, with the RTL of the
first review (``a1dbbec``), ``test_mode`` held low in the flow's SDC, and the
partition on the top's track offsets (the first attempt stopped in macro
placement with MPL-0005, a partition pin off the M5 grid, because the
partition had the platform's offsets). All register, SRAM and partition
paths met (worst +172.6 ps); the worst endpoints were ``scan_en`` into the
scan enables of the register port, at -46.5 ps, which the flow timed with
the link budget although sign-off times them only in the shift mode. The
flow now gives ``scan_en`` no setup share.

That run also showed that the partition's placed views were wrong for the
clock: with no tree yet, ``write_timing_model`` gave the ``clk`` pin 1.2 pF
and a 1.56 ns clock tree path, which the top added to every path leaving a
partition (a loop path started at -1,435 ps, so the loop looked 1.6 ns
early). ``write_abstract.tcl`` now gives a pre-tree view's ``clk`` pin a root
buffer's input and no tree path.

Placement after the second review
---------------------------------

The third run is the design as committed in ``d570e54`` (RTL of R12 to R17,
the read-back stage in the register block, eight top scan chains, grant
share 280 ps), built from a clean folder with ``make
carnac_rtr-top-report``::

  SETUP AT THE SLOW CORNER
  worst slack max 7.0
  tns max 0.0
     7.0 ps  10 levels  374.5 um  wire  87.1 of  581.3 ps  link_e_in_alive -> u_reg_core.read_data[5]
    55.3 ps  16 levels  514.4 um  wire 153.7 of  855.4 ps  u_port_w/sa_credit_avail[0] -> u_port_w/sa_out_grant_vc[0]
  SWITCH ALLOCATION LOOP, worst per partition input
   211.5 ps  u_port_w/sa_credit_avail[0] -> u_port_n/sa_grant[1]           684.4 ps of top logic
    55.3 ps  u_port_w/sa_credit_avail[0] -> u_port_w/sa_out_grant_vc[0]    855.4 ps of top logic

=========================  ============  ==============  ===============
run                        WNS (ps)      TNS (ns)        loop (ps)
=========================  ============  ==============  ===============
stand-in views, V = 4      -214.5        -35.77          +64.5
placed views, old RTL      -46.5         -5.32           not read (views)
placed views, R12-R17      +7.0          0               +55.3
=========================  ============  ==============  ===============

The register read multiplexer no longer appears; the worst path is now the
``LINK_STATUS`` read of a link's ``in_alive`` pin (650 ps of link budget
outside, 374 um to the register block). The top has 48,111 standard cells
at placement (39,467 after synthesis), 6,999 flops in eight chains of 874
and 875, SLVT 14.2% of cells, and four 3.62 um channels between ``u_port_s``
and ``u_local``'s SRAMs (``scripts/check_layout.tcl``). Die side 414.45 um,
notch 165.78 um.

Global routing of that placement (the report's estimate, not a routing
stage) found 665 overflows, 438 of them in ``corridor_w``, the 30 um band
under ``u_port_w`` through which its crossbar and allocation wires reach the
centre, and none in the turn regions; with global-route parasitics the worst
setup slack is -138.9 ps (TNS -3.0 ns)::

  M2   2662566   449459  16.88%  5 / 0 / 320
  M3   3399947   778642  22.90%  0 / 7 / 68
  M4   2602532   432488  16.62%  5 / 0 / 191
  Total 14585526 2447312 16.78%  14 / 12 / 665
  corridor_w 438, elsewhere 223, center 4

Corridors of 36 um
------------------

The overflow sat in the corridor under ``u_port_w``, 29.5 um high, which
carries that partition's crossbar, allocation, configuration and scan wires
for up to 130 um to the centre, mostly on M2, whose tracks the cell rails
share. The fourth run raised both corridors to 36 um (die side 422.55 um,
notch 169.02 um), with everything else as in the third::

  SETUP AT THE SLOW CORNER
  worst slack max -12.6
  tns max -12.6
   -12.6 ps  10 levels  382.4 um  wire 108.3 of  595.1 ps  link_e_in_alive -> u_reg_core.read_data[5]
    55.7 ps  17 levels  535.7 um  wire 148.2 of  863.7 ps  u_port_w/sa_credit_avail[1] -> u_port_w/sa_out_grant_vc[1]
  Total  ...  15.3% (M2) ... 0 / 0 / 11
  corridor_w 2, elsewhere 9
  SETUP WITH GLOBAL ROUTE PARASITICS
  worst slack max -84.6
  tns max -321.0

=========================  ==========  ==========  ==========  ===========  ==============
run                        D (um)      WNS (ps)    loop (ps)   GR overflow  WNS with GR
=========================  ==========  ==========  ==========  ===========  ==============
corridors 30 um            414.45      +7.0        +55.3       665          -138.9
corridors 36 um            422.55      -12.6       +55.7       11           -84.6
=========================  ==========  ==========  ==========  ===========  ==============

The placed WNS moved by the one ``LINK_STATUS`` read path, which is 8 um
longer; the loop is unchanged. The top has 48,411 standard cells at
placement and SLVT 14.1%. The run took 51 minutes from the partition's views
to the report, on four threads.

Open
----

- Setup with global-route parasitics is -84.6 ps (TNS -0.32 ns); the paths
  are not yet read.
- The worst placed path is the read-back of a link's ``in_alive`` pin into
  ``LINK_STATUS`` (650 ps of link budget outside, 382 um inside).
- The loop's worst top path (``u_port_w`` to itself, 864 ps) keeps 56 ps at
  1,300 ps, about 6 ps at 1,250 ps.
- The top has no clock tree yet; its hold and the partitions' insertion
  delay are not balanced.
