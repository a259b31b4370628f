Carnac-RTR integration
======================

Carnac-RTR is the five-port router of one compute tile, hardened as the
block ``carnac_rtr`` with four placed copies of the partition ``mesh_port``.
The block is a square of side D = 449.6 um with a 179.8 um square notch at
its southwest corner (top run 13; D follows the partition's side), which is left for the tile's network interface
(*Carnac-RTR specification*, Outline). The router routes signals on M2 to M7
and owns M7 over its whole area. The tile owns M8 and above, and feeds the
router from there.

Revisions
---------

The router has two revisions of one layout.

========  ===============  ==========  ===================================================
revision  ``clk`` period   frequency   built by
========  ===============  ==========  ===================================================
base      1,300 ps         769 MHz     ``make signoff``: both levels to GDS, the own
                                       checks, ``signoff`` on each level, flat timing
eco       1,250 ps         800 MHz     ``make signoff`` too, after the base: the ECO
                                       rounds of ``eco/`` on each level's routed base
                                       (``make LEVEL-eco-revision``), the partition
                                       first, then the same checks at 1,250 ps
========  ===============  ==========  ===================================================

The ECO rounds may only resize cells, swap threshold voltages, add or
remove buffers and move cells, and touch at most 5% of a level's instances
(``eco/README.rst``). The base's RTL, floorplan, pins, macros and clock tree are
frozen, so both revisions present the same outline, pins and supply pins to
the tile. They differ in the clock period and in the port budgets that
scale with it. The ECO revision is timed with the base's constraints and
``CLK_PERIOD_PS`` set to 1250 (``constraints/budgets.tcl``), and signed off
by ``signoff/mesh_port-eco.toml`` and ``signoff/carnac_rtr-eco.toml``. The
top's rounds run on the partition's ECO views, and the ECO revision's top is
delivered with them.

At this revision the partition signs off in both revisions (route 14,
SIGNOFF PASS ``mesh_port-base`` and, after ECO round 1, ``mesh_port-eco``)
and the top does not yet. ``README.md`` gives the state of closure.

Clocks
------

===========  ====================================  ==================================
clock        period                                pin
===========  ====================================  ==================================
``clk``      1,300 ps (base), 1,250 ps (eco)       the notch's horizontal inner edge,
                                                   nearest its inner corner
``reg_clk``  10 ns, asynchronous to ``clk``        the same edge, after the scan pins
===========  ====================================  ==================================

The block builds its own trees from the pins, so the tile only brings each
clock to its pin. ``clk`` drives a clock hub at the centre of the four
partitions' clock pins, and five branches built alike feed the partitions
and the top's own registers (*Carnac-RTR specification*, Clock trees).
``reg_clk`` has a tree of its own (``flow/common/clock_trunk.tcl``). A
chain of delay buffers at its root brings its registers to about 100 ps
ahead of the top's registers at the tree step (``flow/common/clock_balance.tcl``),
because in shift the two clocks are one (Test mode and scan, below). A
register access crosses into ``clk`` through a four-phase handshake with
two-flop synchronizers both ways.

Port budgets count from a reference inside the block, the mean clock
arrival at its registers, and not from the clock pin. In the block's
sign-off the reference of ``clk`` is the mean over the top's own registers,
and in flat timing the mean over every register of the router. The logic
that faces the ports must therefore be clocked at the pin's arrival plus the
block's insertion delay. The recorded means, from the ``clk`` pin:

================================  ============  ============  =====================================
registers                         slow          fast          run
================================  ============  ============  =====================================
top's own                         671.8 ps      435.1 ps      flat timing 5 (top run 6, routed)
partitions'                       670.9 to      426.4 to      flat timing 5 (top run 6, routed)
                                  718.9 ps      466.8 ps
partition, from its ``clk`` pin   264.1 to      176.2 to      route 14, at 0 to 200 ps of pin slew
                                  300.3 ps      195.7 ps      (late derate 1.05 counted)
================================  ============  ============  =====================================

The partition's insertion grows with the slew at its ``clk`` pin (at the
slow corner about 0.3 ps per ps up to 40 ps, 0.15 to 0.2 beyond), so its
views carry the table of ``runs/carnac_rtr_clock.rst`` beside each
Liberty file (``mesh_port_<corner>_clock.txt``, made by ``make
mesh_port-final-abstract``).

The partition's Liberty views give each input pin but ``clk`` a
``max_transition`` of 320 ps, the limit of the ASAP7 cells behind it
(``ABSTRACT_PIN_MAX_TRANSITION_PS``, ``flow/common/write_abstract.tcl``).
Their setup and hold checks at a pin are scalars taken at one slew, so
without that limit a net could reach a partition pin at any slew unseen by
the top's repair and sign-off: top run 14 drove 522 nets into partition
pins above 320 ps (crossbar data up to 925 ps), and a link input that
sign-off met read -120.3 ps in flat timing 6. Flat timing, on both
levels' netlists and SPEF, remains the measure of a path across the
partition's edge.

The five means must agree within 15 ps at both corners in flat timing.
Flat timing 5 spread them by 48.0 ps (slow) and 40.3 ps (fast), with
``u_port_e`` and ``u_port_w`` the late ones, so that target is still open.
``reg_clk`` reaches its 84 registers at 513.6 ps (slow) and 294.1 ps
(fast) from its pin, against 656.3 and 427.7 ps for the top's own ``clk``
registers, as top run 14's sign-off reads the routed trees.

Port timing
-----------

Each die port has a budget outside the block, a share of its clock's
period counted from the reference. An input may arrive at its pin as late
as its budget after the reference. An output leaves its budget to the
outside, ahead of the next reference edge. Minimum delays are 0 on every
port, so an input must hold at its pin until the reference edge, and the
logic behind an output may need no hold time after that edge. The block
holds back the setup uncertainty of 3% of the period and the hold
uncertainty of 8 ps on its own side. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_R`` and outputs with a 5 fF load
(``constraints/carnac_rtr.sdc``, ``constraints/budgets.tcl``).

==========================  ===========  ===================  ==========  ==========
ports                       clock        budget each way      1,300 ps    1,250 ps
==========================  ===========  ===================  ==========  ==========
``link_*``                  ``clk``      50% of the period    650 ps      625 ps
``local_*``                 ``clk``      35% of the period    455 ps      437.5 ps
``scan_in``, ``scan_out``   ``clk``      35% of the period    455 ps      437.5 ps
``reg_*``                   ``reg_clk``  4 ns                 4 ns        4 ns
==========================  ===========  ===================  ==========  ==========

The scan ports take the local port's share in function because they sit
on the notch's inner edge beside the local port. ``test_mode`` and ``scan_en`` must be
held at 0 in function, and sign-off times the function with both held
there. The shift mode's budgets are under Test mode and scan.

Mesh links
~~~~~~~~~~

Each link faces the same link of a mirrored copy of the router (Link pin
order below), which is held to the same budgets. The two budgets of a link
add up to the period. With both routers at their full shares, the setup
uncertainty (39 ps at 1,300 ps, 38 ps at 1,250 ps) is what is left for
the wire between the facing pins and for the receiver's reference coming
ahead of the sender's. The hold uncertainty of 8 ps plus that wire is what
is left for the receiver's reference coming after the sender's. The tile
must therefore bring ``clk`` to every router's pin at the same time. The
budgets then assume that the facing router's reference stands where this
router's does, since every router is a copy of one layout, which no run
across two routers has measured.

Local port
~~~~~~~~~~

The network interface's flops that drive and capture the local port must be
clocked at the router's reference. ``local_in_*`` must arrive at the pins
within 455 ps of that reference (437.5 ps in the eco revision), the
interface's clock to output and wire included. For ``local_out_*`` the
interface has 455 ps (437.5 ps) before the next edge for the wire and its
own setup.

Register port
~~~~~~~~~~~~~

The requester runs on ``reg_clk`` and follows the four-phase handshake of
*Carnac-RTR interface*, Register port. Its ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` must arrive within 4 ns of ``reg_clk``'s
reference, the mean arrival at the block's ``reg_clk`` registers, and it
has 4 ns of the 10 ns cycle to capture ``reg_ack`` and ``reg_rdata``.

Resets
------

``rst_n`` resets the core in ``clk`` and ``reg_rst_n`` the register front
end in ``reg_clk``. Both are active low, asserted asynchronously and
released through a synchronizer in their own clock, which is followed by two
more flops so that assertion also reaches the logic at a clock edge. The
logic behind them resets synchronously, so each clock must run while its
reset is low. The pins may change at any time. Inside the block each is
bounded to one period of its clock from the pin to its synchronizer, with no
hold check.

At power-up the tile must:

- Start both clocks, with ``test_mode`` and ``scan_en`` at 0.
- Assert ``rst_n`` and ``reg_rst_n`` together and hold them low for at
  least four ``reg_clk`` cycles, so that the register front end is idle
  before the core leaves reset. A core released earlier can take an
  undefined request from the front end as a register write.
- Release both. The core leaves reset four ``clk`` edges after ``rst_n``
  rises, and a register request made in the first cycle after that is
  served.
- Have firmware write ``NODE_COORD``, ``LINK_LIVE``, the thresholds and the
  escape tables, whose contents are undefined after power-up, and then set
  ``PORT_ENABLE``. Every port stays closed until then (``alive`` low, no
  credits).

A reset of one domain alone is allowed. Its outcome is given in full in
*Carnac-RTR interface*, Resets.

======================  ==================================================================
reset                   outcome
======================  ==================================================================
``rst_n`` alone         At the third ``clk`` edge after ``rst_n`` falls every core
                        register is in reset. The buffers are empty and the flits they
                        held are lost, the credit counters are zero, every ``alive`` and
                        credit output is low and ``PORT_ENABLE`` is 0. The escape tables
                        keep their contents. The neighbours and the network interface
                        see their links go down. A register access in flight ends as
                        given in *Carnac-RTR interface*, Where requests meet. After
                        release, firmware enables the ports again as at power-up.
``reg_rst_n`` alone     The register front end returns to idle with ``reg_ack`` low. The
                        core and its traffic are not disturbed. A request in flight may
                        or may not have been done and must be repeated. A request made
                        in the first ``reg_clk`` cycle after release is served.
======================  ==================================================================

Test mode and scan
------------------

The router has full scan with mux-D scan flops, in 24 chains
(``scan_in[23:0]``, ``scan_out[23:0]``).

==========  ==========================  ==================  ==================================
chains      ``scan_in``, ``scan_out``   through             flops per chain
==========  ==========================  ==================  ==================================
0 to 3      [3:0]                       ``u_port_n``        927 and 928 (route 15)
4 to 7      [7:4]                       ``u_port_e``        927 and 928 (route 15)
8 to 11     [11:8]                      ``u_port_s``        927 and 928 (route 15)
12 to 15    [15:12]                     ``u_port_w``        927 and 928 (route 15)
16 to 23    [23:16]                     the top             877 and 878 (top run 13)
==========  ==========================  ==================  ==================================

Chains 0 to 15 carry no top flop. The top's wiring takes each partition
chain from its die pin to the partition and back. Chains 16 to 23 are
stitched by the top's flow (``SCAN_FIRST_CHAIN`` in
``flow/carnac_rtr/config.mk``, ``flow/common/scan_stitch.tcl``).

=================================  ==============  ===================================================
signal                             function        shift
=================================  ==============  ===================================================
``test_mode``                      0               1: the reset synchronizers are bypassed and every
                                                   clock gate is open
``scan_en``                        0               1: every flop takes its scan input, every clock
                                                   gate is open
``rst_n``, ``reg_rst_n``           as in Resets    held at 1 while the chains shift
``clk``, ``reg_clk``               as in Clocks    10 ns, driven as one clock
=================================  ==============  ===================================================

Chains invert. ASAP7's scan flops have only the inverted output ``QN``, and
each flop's ``QN`` drives the next flop's ``SI``, so a bit is inverted at
every stage (``flow/common/scan_swap.tcl``). A bit shifted in reaches the
k-th flop of its chain inverted k - 1 times and leaves a chain of n flops
inverted n times. A chain therefore inverts when its length is odd, which
each build sets (route 15's partition chains of 927 flops invert, those of
928 do not). Test patterns must take this into account. The scan shift
check (``make carnac_rtr-dft-layout``) reports each chain's length and
whether it inverts.

In the shift mode (``constraints/carnac_rtr.shift.sdc``) both clocks run at
10 ns with 300 ps of setup uncertainty and 8 ps of hold uncertainty. Every
port of either clock has half the tester cycle, 5 ns, each way, with a
minimum of 0. A load of 1,000 flops takes 10 us (*Carnac-RTR
specification*, Scan).

The top's chains also carry the register front end's ``reg_clk`` flops.
Each chain is stitched by placement over one stripe of the block, with the
stripe's ``reg_clk`` flops at its start, right after ``scan_in``, so a chain
changes clock at most once, from ``reg_clk`` to ``clk``, and has no lockup
latch. The shift constraints time ``clk`` and ``reg_clk`` as one clock, with
no false path or maximum delay between them, so the register port's
crossings and that change of clock are checked for setup and hold. The flow
times hold between the two clocks in every mode, and its hold repair pads
the paths from ``reg_clk`` flops into ``clk`` flops. The ``reg_clk``
registers are kept a little ahead of the ``clk`` registers rather than
level with them: the scan input that opens a chain takes its hold from the
``clk`` registers' mean, while the functional mode bounds the same path by
one core cycle, which leaves no room for hold cells there. In shift ``clk`` and
``reg_clk`` must therefore be driven from one source, with their edges
aligned at the pins, as the scan shift check drives them. Sign-off has the
functional and shift modes only, and no capture mode is constrained
(``signoff/carnac_rtr.toml``).

Supply
------

The router has no supply pads of its own. The tile's M8 grid runs across it,
and the router's supply pins are the crossings of that grid with the
router's M7 straps. The tile must provide the following over the whole
block, notch excepted:

=====================  ==========================================================
item                   requirement
=====================  ==========================================================
direction              M8 straps east to west, across the full width of the block
pitch                  one VDD and one VSS strap every 20 um
phase                  VDD centred at y = 5 um + 20k um, VSS at y = 15 um + 20k um,
                       from the block's lower edge
width                  1.0 um per strap
vias                   at every crossing with a router M7 strap of the same net
                       (0.544 um wide), a V7 array that fills the overlap: 7 x 13
                       cuts at 0.08 um pitch, 91 in all
supply at the straps   0.63 V at the slow corner, held at the crossings
=====================  ==========================================================

The router's 3% static drop per rail (1.0% in the partition, 2.0% in the
top) is counted from the M8 straps, so the drop down to them belongs to the
tile. The 20 um pitch follows from the top's share (*Carnac-RTR
specification*, Power). A coarser pitch raises the M7 drop between feeds as
its square, and over ``u_local``'s SRAM columns M7 alone would take the
whole top budget near 36 um. Fed at the crossings, top run 6's sign-off
read 1.22% on each rail with the partitions' power counted, and route 13's
sign-off 0.88% in the partition.

The router draws about 540 mA per rail at the slow corner, from 339.4 mW in
top sign-off run 1 with each partition at its own 63.86 mW. A strap pair
that crosses both ``u_port_w`` and ``u_port_e`` takes about 41 mA per net,
18 mA from each partition and the rest from the logic between them. These
currents rest on the SRAMs' stated power (Estimated views).

The block's supply pins are the crossings themselves, one M7 rectangle as
tall as the M8 strap on each router strap, at the pitch and phase above
(``flow/carnac_rtr/supply_pins.tcl``).

Pins
----

The die pins are placed by ``flow/carnac_rtr/pins.tcl``.

================================  ===================================================  ==========
ports                             place                                                layers
================================  ===================================================  ==========
``link_n_*``, ``link_s_*``        north and south edges, each pin on its partition     M3, M5
                                  pin's track
``link_e_*``, ``link_w_*``        east and west edges, above ``u_port_e`` and          M4, M6
                                  ``u_port_w``
``local_*``                       the notch's vertical inner edge, inputs below        M4, M6
                                  outputs
clock, reset, test and register   the notch's horizontal inner edge, within 40 um of   M3, M5
                                  its inner corner, westward from the corner in the
                                  order ``clk``, ``rst_n``, ``test_mode``,
                                  ``scan_en``, ``scan_in``, ``scan_out``,
                                  ``reg_clk``, ``reg_rst_n`` and the other ``reg_*``
VDD, VSS                          the crossings with the tile's M8 (Supply)            M7
================================  ===================================================  ==========

Link pin order
--------------

Routers tile the plane, and each edge faces a copy of the router mirrored
across it. Bit i of a link's outgoing bus stands opposite bit i of the
facing edge's incoming bus, and the control bits stand opposite their twins
in the same way, so that the tile joins facing pins by straight wires. On
the north and south edges each outgoing pin (M3) stands over its incoming
twin (M5), and a pin faces its twin on the other layer, so the tile's wire
changes layer once. On the east and west edges a pin faces its twin on its
own layer (M4 or M6). The project's layout check holds every link pin to
its facing pin's place. The order below is generated by
``scripts/link_pin_table.py`` from the top's DEF and lists, for each edge
and layer, runs of one bus field along the edge. The exact place of every
pin is in the block's LEF.

.. include:: link_pins.rst

Estimated views
---------------

The router's 45 SRAMs are the kit's ``fakeregfile_64x64`` (flit buffers)
and ``fakeram7_256x32`` (escape tables). Their views are placeholders, and
every figure that rests on them is an estimate:

- Their Liberty is typical only. The constraints derate them by 10% each
  way at every corner, and every path through an SRAM is an estimate.
- They have no real power. Each is charged its Liberty power plus a stated
  2.0 mW (``fakeregfile_64x64``) or 1.2 mW (``fakeram7_256x32``), so the
  power and IR-drop figures and the currents under Supply are estimates.
- Their layouts are empty cells in the block's GDS
  (``flow/carnac_rtr/config.mk``).

Hand-off views
--------------

``make handoff`` builds the views below from each level's finished flow
folder into ``build/handoff/<revision>/<level>/``; nothing of it is
committed. The kit's extraction rules hold one process corner, so the three
SPEF files carry one extraction. The top's LEF obstructs the die less its
notch on the layers up to M7, and leaves the notch, V7 and M8 and above to
the tile.

===========  ====================  ==========================================================
view         corners or modes      contents
===========  ====================  ==========================================================
GDS          \-                    the block with the four ``mesh_port`` layouts merged, the
                                   SRAMs as empty cells
LEF          \-                    the abstract: outline with the notch, signal and supply
                                   pins, obstructions
Liberty      slow, typical, fast   the block's timing model
netlist      \-                    gate-level Verilog of the top and of ``mesh_port``
SPEF         slow, typical, fast   the routed block's parasitics, one file per corner
SDC          func, shift           the block's constraints for each sign-off mode
===========  ====================  ==========================================================
