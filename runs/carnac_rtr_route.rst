carnac_rtr: clock tree and global route, first pass
===================================================

A trial of the top on commit ``5221203``'s flow, run in a scratch copy of
the checkout while the partition was still being routed, with four
threads. The partition's views were written from a partition database at
global route (``ABSTRACT_STAGE=5_1_grt``, placement parasitics) of route 1's
placement with the SRAM clock one buffer up (``runs/mesh_port_route.rst``),
so the top's figures are estimates until it is rebuilt from the routed
partition's views (``make signoff`` does that).

Partition views with their tree
-------------------------------

The first views from that database showed ``sa_front_valid[0]`` leaving
the partition 50 ps after its clock pin at the fast corner: the view
script read the SDC without propagated clocks, so the partition's own tree
(about 200 ps) was missing from every arc, and its clock tree path was
zeroed as for a placed partition. ``flow/common/write_abstract.tcl`` now
sets ``::clock_tree_built`` and propagates clocks after the tree; the same
arc then reads 258.6 ps, and the clock pin's tree path 173.8 to 247.8 ps
(fast).

Clock tree
----------

The top's trunk (``clock_trunk.tcl``) found 2,220 ungated registers, split
into four groups of 555, nine clock gates with 4,695 registers, 17 SRAM
clock pins and the four partitions. The partitions' branches count the mid
point of their view's clock tree path, and the balance delayed every
register branch to meet them: 239 delay buffers, branch means 364.7 to
372.1 ps at the fast corner. Repair after the tree inserted 5,156 hold
buffers (port inputs of the links and the local port, and the local port's
SRAM write data, about 500 each, were the largest groups in the trial
before) and left setup at +9.1 ps and hold at -4.1 ps.

Placement: 48,127 cells, 6,999 flops, SLVT 14.2% (4,695 gated).

Global route
------------

No overflow (16.1% of the resources, 1,549,583 um of wire, M7 at 7.0%).
Repair at global route left setup at -65.5 ps on a partition's scan input
in functional mode (``u_port_e/scan_in[0]``) and met hold after 880 more
hold buffers.

Detailed route
--------------

Stopped by hand after 30 minutes in the first pass (60% done, 15,715
violations), with the partition's own detailed routing still running and
too little of the session left for the top's: no DRC count, no GDS.

What it showed
--------------

- The top's tree reaches its registers at about 370 ps at the fast corner
  (about 550 slow), because the partitions' own trees are about 215 ps and
  the partition pins must be clocked that much ahead. 5% OCV on such a tree
  is about 27 ps at each end of a path between branches.
- Hold repair at the top is dominated by ports whose minimum delay is 0 at
  the die (the locked link and local budgets) and by the local port's SRAM
  write data; the latter is the partition's case, which
  ``CLOCK_SRAM_LEVELS`` 2 solved there and which the top does not yet use.

Run on the routed partition's views
-----------------------------------

The top's flow of commit ``e22c984`` (its SRAM columns on the partition's
M5 phase) with the views of the routed partition (route 6: LEF, and slow,
typical and fast Liberty written from ``6_final`` with its SPEF, one corner
a session). Eight threads.

=============================  ==========================  ==========================
stage                          trial (GR views, above)     this run (final views)
=============================  ==========================  ==========================
placed cells                   48,127                      48,461 (SLVT 14.1%)
branch means (fast)            364.7 to 372.1 ps           316.7 to 324.6 ps
delay buffers at the hub       239                         168
hold buffers, tree             5,156                       485
setup / hold after the tree    not read                    +50.1 ps / -3.1 ps
hold buffers, global route     880                         257
setup at global route          -65.5 ps                    +52.2 ps
global wire, overflow          1,549,583 um, 0             1,569,095 um, 0
=============================  ==========================  ==========================

The views of the routed partition carry its real clock-to-output and
input checks with its own tree, so the top's tree is 45 ps shorter and the
hold repair needs a tenth of the buffers. At global route the grant pins
of the partitions have +52.2 ps of setup and +102.6 ps of hold, the
crossbar write pins +61.9 and +21.2 ps, the link inputs +135.2 and +36.1
ps and the scan inputs +35.1 and +70.1 ps (``estimate_parasitics
-global_routing``, slow and fast).

.. image:: carnac_rtr_grt.png
   :width: 320

The top at global route (partitions grey, SRAMs blue, flops red, buffers
and inverters green, other cells grey; ``place_picture.tcl`` with
``PICTURE_STAGE=5_1_grt``). The top's logic sits in one block between
``u_local`` and the partitions, packed to the placement density of 0.55,
while the die as a whole is at 31%.

The first detailed route was killed by the kernel's out-of-memory handler
36 minutes in (pass 1, 30.4 GB peak at eight threads), while the
partition's sign-off run and the route 7 trial ran beside it. It was
started again alone, with a violation report after every pass. Pass 0
ended at 33,018 violations (30 minutes) and pass 1 at 9,835 (27 minutes).
After pass 1 they lie at the centre of the die, where the allocators and
the crossbar sit (x 180 to 260 um, y 160 to 220 um): 4,248 M2
end-of-line keep-outs, 977 M2 end-of-line spacings, 942 M3 spacings, 814
M2 shorts.

Pass 2 ended at 8,629 (3,948 M2 end-of-line keep-outs, 916 M2 end-of-line
spacings, 805 M3 spacings, 670 M2 shorts), again in the block's upper west
part. Its cells are no denser than the partition's, which routed clean:
the fullest 10 um bins hold 55 to 61% cell area and up to 2,519 pins,
against 65 to 73% and 2,747 in the partition. The block, however, lies
under the crossbar's buses, and we take that as the cause until a trial
shows otherwise: a lower placement density at the top (the die has the
room) is the next step.

The run went on to converge: passes 3 to 9 ended at 929, 101, 24, 7, 7, 2
and 0 violations, 1 h 44 min in all (31.5 GB peak), with 1,437,964 um of
wire and 777,290 vias. The final stage then stopped twice. The L-shaped
die carries system obstructions over the notch, which the final report's
``deleteRoutingObstructions`` cannot delete (ODB-1111); a
``PRE_FINAL_REPORT_TCL`` hook (``final_report_pre.tcl``) keeps them. The GDS
merge took ``GDS_ALLOW_EMPTY = fake.* mesh_port`` as one pattern and stopped
on the empty ``mesh_port`` cell; the partition's GDS is now merged
(``ADDITIONAL_GDS``). The flow's report after extraction read setup +15.0
ps (+52.2 ps at global route). Sign-off: ``carnac_rtr_signoff.rst``.

After sign-off run 1
--------------------

Fixes that need no new layout were checked on run 1's database with
``signoff run --only crossings,structure,slack``: the seven crossing groups
of the register port and the resets, now listed with their schemes, pass
(7 of 7); the two structure entries for ``local_out_vc[2]`` and
``reg_addr[1:0]`` are accepted; and holding both resets off in shift mode
(``carnac_rtr.shift.sdc``) clears the -93 ps removal on the reset
synchronizers. Left in that database: ``wire22430.A`` undriven, and hold
-8.2 ps on nine scan inputs at the fast corner.

``wire22430`` was a long-wire repeater that ``repair_clock_nets`` had put
on the SRAM hub's net. When the SRAM clock buffers moved to the register
tree and the hub was removed, it was left with a floating input.
``clock_balance.tcl`` now removes such idle repeaters with the hub
(``FLW-0967``, one in each later top run). ``reg_clk`` was left without a
tree because the builder only builds the nets in ``-clk_nets``;
``clock_trunk.tcl`` now names it (``CTS-0010 Clock net "reg_clk" has 84
sinks``).

The trials on the tree and global route, all at four threads with route
6's partition views unless noted:

=================================  =========  ==============  ============  ===================
trial                              delay      hold            branch means  notes
                                   buffers    buffers (tree)  (fast)
=================================  =========  ==============  ============  ===================
run 1 (flow ``e22c984``)           168        485             317-325 ps    GR +52.2 ps
top3, balance on fast+slow mean    502        not read        499-529 ps    slow 828-864 ps
top2, hold margin 25 ps            \-         5,021           \-            DPL-0036, stopped
top2, hold margin 15 ps            246        6,270           361-369 ps    latest mean climbed
top2, hold 10, no overshoot        137        4,643           300-309 ps    GR +55.3 ps, 0 ovfl
make signoff, route 8 views        272        (stopped)       372-382 ps    DPL-0036, stopped
topB, present flow, route 8 views  138        4,991           (stopped)     DPL-0036, stopped
=================================  =========  ==============  ============  ===================

Two faults of the balance showed here. A delay buffer rounded up let an
early branch overtake the latest one, so the latest mean climbed round
after round (369 ps at the tree where 325 had served). Branches now take
only as many whole 12 ps steps as their gap holds. Balancing on the mean of
both corners added 502 delay buffers and was withdrawn. With the hold margin
back at 10 ps, hold repair at the tree still took 4,643 buffers where run 1
took 485 for about as many failing endpoints (4,317 and 4,622): the
``test_mode`` port buffer, the slew margin of 30% and the ``reg_clk`` tree
changed between them, and the cause was not separated.

``make signoff`` from the clean checkout of ``f275bb0`` built the top on
route 8's views and stopped in the tree stage: detailed placement could not
place 164 cells (``DPL-0034``). A rerun of that stage with a hook that saves
the unplaced database (``topA``) put them in the 4.3 um band above
``u_port_n``, between x 260 and 290 um: chains of two and three
``HB4xp67`` hold cells in front of ``u_port_n``'s ``link_in_data`` pins,
where the ``link_n`` fence keeps the row for the link buffers alone. Route
6's views had not asked for that hold.

The top2 trial with hold margin 10 reached global route with setup +55.3
ps, hold -0.1 ps, no overflow and 1,563,906 um of wire. Nine pins were over
the slew limit, three of them on ``test_mode`` (653 to 698 ps): the port
buffer was there, but ``repair_design`` leaves a net that the SDC holds
constant. The flow now leaves ``test_mode`` free and sign-off holds it.

The present flow (``79fb32f``, ``topB``) on route 8's views stopped in the
same place: 4,991 hold cells at the tree, nine of them unplaceable in the
``link_n`` band between x 279 and 282 um, again in front of ``u_port_n``'s
``link_in_data`` pins. The views of the routed partition ask the top for
about 40 ps of hold there, and the band has no room for it.


The partition now keeps 40 ps of hold delay on its own link inputs (its
SDC's minimum input delay there is -40 ps, ``link_hold_margin`` in
``budgets.tcl``). A partition built with it to the tree (``mpL``, 2,232
hold cells against route 9's 1,745 at the tree) gave views from its tree
stage, and the top on them (``topL``) placed all of its 4,097 hold cells
and left the tree stage with setup +39.5 ps and hold +2.7 ps; no
``u_port_n`` link input is among the repaired endpoints. Views from a tree
stage carry about 40 ps more clock latency than a routed partition's, so
this is to be confirmed on routed views.

The same top (``topM``, the flow of ``d2ff1d9``, six threads) was taken on
from the tree stage to global route, with the denser M6 and M7 bands of the
present grid. Global routing needed 21 extra rounds and 13.5 minutes to
reach zero overflow, and the step took 38.5 minutes in all.

=========================  ===============  ===============
figure at global route     top2 (old grid)  topM (bands)
=========================  ===============  ===============
overflow                   0                0
most used layer            21.6% M3         22.3% M3
M7 usage                   not read         7.7%
wire length                1,563,906 um     1,586,685 um
setup (slow)               +55.3 ps         +32.3 ps
hold                       -0.1 ps          met
slew repair at this step   not read         1,571 nets, 1,179 buffers
slew misses left           9                2
=========================  ===============  ===============

The bands leave room for routing, so the grid of ``dadad88`` stays. The
views here are still from the partition's tree stage.

Run 2: make signoff
-------------------

``make signoff`` built the top on route 10's views, in the clone of
``d2ff1d9`` with ``af620cb`` and ``7068f83`` pulled in before the top
began. The second sets the top's flow to 14 threads. Detailed placement in
the tree stage placed all of its 3,987 hold buffers, so the link inputs'
hold margin in the partition served where route 8's views had stopped the
run (``DPL-0036``).

=========================  ==================  ==========================
figure                     run 1               run 2 (make signoff)
=========================  ==================  ==========================
partition views            route 6             route 10
hold buffers at the tree   485                 3,987
setup at global route      +52.2 ps            +1.8 ps
hold at global route       not read            +9.7 ps
slew misses at global rt.  not read            23 (worst 754 ps)
overflow                   0                   0 (M3 22.3%)
router passes to 0         10 (104 min, 8t)    7 (81 min, 14t)
router peak memory         31.5 GB             35.3 GB
wire, vias                 1,437,964 um,       1,451,789 um, 797,828
                           777,290
flow's final setup, hold   +15.0 ps, not read  -6.4 ps, -17.7 ps
flow's final slew misses   not read            36
=========================  ==================  ==========================

The router's passes read 35,227, 10,654, 9,092, 807, 94, 11 and 0. The own
checks on the final database pass: 25 chains shift through, the reset check
passes 36 of 36, SLVT cells are 12.8% of the count (11.8% of the area), and
the four channels between ``u_port_s`` and the SRAMs are 3.66 um wide.

.. image:: carnac_rtr_run2.png
   :width: 320

Run 2's final layout drawn from its DEF (SRAMs blue, the partitions and
filler grey, flops red, buffers green).
