carnac_rtr: clock balance at the slow corner
============================================

Flat timing 2 found the partitions' registers arriving at slow-corner means
from 476.0 to 555.5 ps, although the top had matched their clock pins within
8 ps at the fast corner, and run 2 had 534 clock pins over the 60 ps slew
limit at the typical corner, all behind the crossbar's clock gates. These
trials rebuilt the top's tree on one placed top (the 112.86 um partition,
33 um corridors, D = 441.45 um) and then on the 36 um outline. Each ran the
tree step alone (``do-cts``) in a scratch folder at six to fourteen threads.
The partitions' views came from the partition at global route
(``ABSTRACT_STAGE=5_1_grt``), so every figure here is a placement estimate.

What the top balances against
-----------------------------

A partition's branch used to count the mid point of its view's clock tree
paths. Their minimum is the SRAMs' clock (225 ps at the slow corner, one
buffer ahead of the registers), so the mid point read 287.6 ps where the
registers' mean was 295.7 ps. ``write_abstract.tcl`` now writes the mean
arrival at the partition's registers beside each view, and
``clock_balance.tcl`` reads it (``CLOCK_BLOCK_MEAN_SLOW``, ``_FAST``). With
the partition balanced at the slow corner too, it reads 286.18 ps (slow) and
202.88 ps (fast).

Trials
------

The register branches below are the top's own groups and gates, before the
top's balance. The last two columns are after it, the top's register mean
against the four partitions'.

=====  ==================================================  ==================  =====================  =====================
trial  tree                                                register branches   slow (ps)              fast (ps)
                                                           before, slow (ps)
=====  ==================================================  ==================  =====================  =====================
A      five alike branches, RVT gates, balance at slow     476.8 to 659.9      657.1 / 667.2-668.3    413.1 / 434.7-435.9
C      A, each gate split into copies of 32 registers      464.7 to 650.4      644.6 / 649.8-650.9    410.1 / 424.8-426.0
D      A, LVT gates at their registers' median             472.4 to 634.9      630.2 / 632.3-633.5    399.1 / 414.9-416.0
E      D, each gate drives one buffer, tree below it       476.8 to 645.0      not read               not read
F      E, no obstruction awareness                         476.8 to 575.5      565.7 / 562.6-563.7    361.0 / 375.3-376.5
36     F on the 36 um outline, partitions trimmed at both  477.2 to 566.3      553.3 / 536.8-538.1    353.8 / 361.6-362.8
       corners
G      36 with a half step, new supply grid                not read            549.7 / 536.6-537.6    350.9 / 361.5-362.5
=====  ==================================================  ==================  =====================  =====================

Trials A to F used the fast-balanced partition's views (295.69 and
207.56 ps); 36 and G the slow-balanced partition's.

What the trials found:

- The top's gated registers came about 180 ps after its ungated ones. Each
  gate's tree was rooted about 100 um away from the gate and from the
  registers: a gate that drives 100 um of wire took 110 to 134 ps at the
  slow corner (44 ps beside its tree's root, in the partition), and the
  crossbar's output trees had every buffer on the line of the east and
  west partitions' bottom edges, 100 um from their registers, with 158 ps
  of slew at the leaves. Moving the gate (D) and buffering it (E) fixed the
  gate's own delay (48.8 ps in E) but not the tree. Building the trees
  without obstruction awareness (F) put the buffers among the registers,
  and the gated branches came within 100 ps of the ungated ones.
- Splitting the gates (C) left each copy driving 32 registers directly,
  which took 151 ps at the slow corner. It was dropped.
- Balancing the partitions at the slow corner alone (A to F) left the top's
  registers 15.5 to 22.8 ps ahead of the partitions' at the fast corner.
  The register branch carries the delay buffers that even out its groups,
  and the partitions' branches the buffers that bring them up to it, so the
  branches differ in how much of their delay is cell delay. Trimming each
  partition branch one buffer at a time for as long as the larger of its
  slow and fast gaps falls (36) gave 16.5 and 8.0 ps. A half-size buffer for
  the last step (G) gave 13.1 and 11.6 ps, both within the 15 ps target.

Global route
------------

On the 33 um outline (trial A's tree and placement) global
routing ended after 30 extra iterations with 56 overflows, 18 on M2 and
34 on M4, at the east end of the corridor under ``u_port_w`` (x 100 to 120
um, y 180 to 220 um) and beside ``u_local``'s east SRAM column. On the
36 um outline the overflows fell from 36 after five iterations to none
after fifteen. The corridors therefore stay at 36 um.

Not checked here: the routed trees, the typical-corner clock slew, and
flat timing's five means, which need a routed top.

Trial H: approach points, outlying taps, partitions' final views
-----------------------------------------------------------------

Top run 3 was balanced against the partition's global-route views (286.18 ps
slow, 202.88 ps fast at its registers), while route 11's final views give
262.58 and 177.20 ps, so the routed partitions came about 25 ps early at both
corners. In run 3 the east and west branches also ran level with the clock
hub, 4 um above those partitions' bottom edges, so their last legs crossed
the partitions' corners, and ``u_port_e``'s pin was clocked 30 ps after the
others once routed. And ``u_reg_core``'s counter_stage registers, placed
beside ``u_port_n``, stood 130 um from the median of their tap group.

Trial H (scratch build, run 3's placement, route 11's final views, six
threads, ``clock_trunk.tcl`` of ``636e5cf``) changes three things:

- each partition branch ends at an approach point 8 um outside the edge of
  its clock pin and reaches it along that edge's normal last, so that no
  leg runs inside a partition (``CLOCK_APPROACH_UM``); the branch paths grow
  from 129.7 to 145.7 um, the east branch the longest;
- registers beyond 80 um of their tap group's median get taps of their own
  (``CLOCK_TAP_RADIUS_UM``): 54 registers in seven taps of 1 to 27;
- the register hub stands at the register-weighted mean of the branch
  centres (unweighted, the seven small taps pulled it 30 um north and the
  branch means 35 ps later).

At the tree stage (placement parasitics), the register branch means span
575.5 to 591.4 ps after 114 delay buffers; the partition branches' gaps
fell from 100.6 to 102.3 ps (slow) and 52.3 to 53.7 ps (fast) to -5.3 to
-7.1 ps and -7.4 to -8.9 ps, the partitions last:

=========  ==================  ====================================
corner     top's registers     partitions (mean arrival at registers)
=========  ==================  ====================================
slow       581.9 ps            587.3 to 589.0 ps
fast       372.2 ps            379.6 to 381.1 ps
=========  ==================  ====================================

The latency is 32 ps above run 3's, from the longer branch paths. The tree
stage inserted 3,586 hold buffers (run 3: 3,435).

Run 4: the top on route 12's final views
-----------------------------------------

Run 4 rebuilt the top in the checkout's build folder at 14 threads on route
12's final views (``do-yosys`` to ``do-grt``, flow of ``50722cc``). The tree
matched trial H: 44 registers beyond 80 um in five taps of their own, the
partition branches' gaps -7.0 to -8.3 ps (slow) and -5.9 to -7.0 ps (fast),
register means 550.2 ps against 557.2 to 558.5 ps (slow) and 352.4 against
358.4 to 359.5 ps (fast), 3,290 hold buffers at the tree, setup +53.2 ps and
hold +9.3 ps after the tree's repair.

Global routing had no overflow, and repair with the 40% slew margin took
21 minutes (1,925 nets, 2,109 buffers). Hold repair then started from 1,101
endpoints at -48.9 ps, the worst the local port's input flops
(``u_local.u_input.corrected_data``, fed from ``local_in_data``), stalled at
-26.4 ps after about 670 rounds and 4,000 more buffers, and the incremental
global route stopped with GRT-0232 (congestion). The run stopped there.

The cause is in the register branches, not the partitions' (a probe on the
tree stage's database, placement parasitics):

- The tree builder roots each branch beside its registers, so the register
  hub's net ran unrepeated to every branch buffer: 140 um to the local
  port's tap (``clk_tap_buf_0`` at 192.9, 60.2 um; the hub at 222.2,
  169.0 um), through 83 ps of wire at the fast corner.
- Balanced at the slow corner with delay buffers (cells), the near branches
  speed up at the fast corner while that wire does not: the local port's
  flops came 66 ps after the die ports' reference register (a crossbar
  output flop) at the fast corner, and the local inputs' hold, counted from
  a minimum of 0 at that reference, needed 66 ps of delay on each of 576
  bits.

Run 5: branch feeds
-------------------

``CLOCK_BRANCH_STEP_UM`` = 45 puts each register branch's buffer at its
branch's centre and feeds it from the hub by repeaters at most 45 um apart
(``clock_trunk.tcl`` of ``1a050ca``), so that every branch is repeated
wire, as the partitions' are. Run 5 is run 4's placement with this tree
(``do-cts``, ``do-grt``): the partition branches' gaps are +7.4 to +8.6 ps
(slow) and +5.4 to +6.5 ps (fast), the registers' latest branch mean is
612.3 ps, and the tree's repair put 3,791 hold buffers, with setup
+54.3 ps and hold +6.5 ps after it.

At global route (run 5, 47 min at 14 threads): no overflow (1,611,081 um),
the 40% slew margin's repair again 21 minutes, then hold repair from 396
endpoints at -19.3 ps (run 4: 1,101 at -48.9 ps) to met with 233 buffers.
The global-route report reads setup +53.6 ps, the worst hold path
+8.6 ps (``local_in_data[195]`` into the local port's input flop), no slew
or capacitance violator (slew slack 48.6 ps). Its detailed routing reached
no violation in 8 passes (58 min at 14 threads, 1,478,685 um: 35,202, 10,084, 8,534, 800,
then 1 and 0). The flow's final report (its own extraction, both corners)
reads setup +9.9 ps with no negative total, hold -4.2 ps on
``local_in_data[9]`` into the local port's input flop, and no slew
violator (slew slack 18.9 ps). The sign-off of run 5 had not run when these
records were written; it is in ``runs/carnac_rtr_signoff.rst``.

.. image:: carnac_rtr_run5.png
   :width: 320

Run 5's final layout (ORFS's final image).


===========================  ====================  ====================
global route                 run 4                 run 5
===========================  ====================  ====================
overflow                     0                     0
hold before repair           1,101, -48.9 ps       396, -19.3 ps
hold after repair            -26.4 ps, GRT-0232    met (233 buffers)
setup                        not read              +53.6 ps
===========================  ====================  ====================

Rebalance on global routes: trial L and run 6
---------------------------------------------

Flat timing 4 (``runs/carnac_rtr_signoff.rst``) found the branches of
``u_port_e`` and ``u_port_w`` 30 to 40 ps late once routed, although all
four had matched at the tree: global routing detours their legs in the
corridors under the partitions' crossbar pins, which the tree's placement
estimates cannot see. Confining clock nets to M5 to M7 at global route did
not remove the detours (``u_port_e`` still 31.6 ps after ``u_port_n`` at the
slow corner on run 5's tree). From run 6 a step of its own between the tree
and global routing (``flow/common/clock_rebalance.tcl``) routes the design
once, reads each partition branch's slow and fast gap to the top's register
branch on those routes, and gives or takes delay buffers (BUFx4f, about 20
and 11 ps at the slow and fast corners, or a BUFx2) in front of each branch
buffer, chosen together so that the five means spread least at the worse
corner. Delay buffers can only close a wire-like gap to about a third, since
they slow down twice as much from the fast corner to the slow as a wire.

Trial L is run 5's synthesis on route 13's placed LEF with ``u_port_n`` moved
over ``u_port_s`` (scratch build, six threads, to global routing), and run 6
the same on route 13's final views (14 threads). Gaps are the top's register
mean less the partition's (pin arrival plus its own tree), on global routes:

=============  ========================  ========================
branch         trial L, before / after   run 6, before / after
=============  ========================  ========================
``u_port_e``   -6.5 / -8.2 ps (slow)     -3.7 / -4.0 ps (slow)
               -1.7 / -2.5 ps (fast)     +1.0 / +0.7 ps (fast)
``u_port_n``   +31.1 / -13.3 ps          +8.5 / +8.4 ps
               +26.9 / +2.4 ps           +11.8 / +11.7 ps
``u_port_s``   +27.9 / -11.1 ps          +20.2 / +1.7 ps
               +25.6 / +3.5 ps           +19.3 / +8.6 ps
``u_port_w``   -22.6 / -4.5 ps           +0.5 / -1.6 ps
               -21.6 / -11.4 ps          -0.1 / -1.5 ps
buffers        +4, -1                    +1
spread         53.7 / 13.3 ps (slow)     23.9 / 12.4 ps (slow)
               48.5 / 14.9 ps (fast)     19.4 / 13.2 ps (fast)
=============  ========================  ========================

The trial's first rebalance, branch by branch against the register mean,
left 16.5 ps at the fast corner; choosing the four together gave 14.9 ps.
In run 6 the rebalance first ran as a hook of the global route step, where
its edits left the estimator in a state that stopped ``repair_design``
(EST-0104), so it now stands as a step of its own (``4_1_cts.odb`` to
``4_cts.odb``). At run 6's global route there is no overflow (1,633,808 um),
and the tree and global routing put 3,760 and 369 hold buffers. The
global-route report's worst setup path, -33.7 ps, starts at ``scan_en``,
which the flow leaves free so that shift paths get hold repair, and which
sign-off holds at 0 in the functional mode.

Why the routed means part: the partitions' clock pin slew
---------------------------------------------------------

Flat timing 5 (run 6) read the five register means 48.0 ps apart at the
slow corner, where the rebalance had read 12.4 ps on global routes. To
split the gap between the top's routing and the partitions' insertion, run
6's final database was timed again as the rebalance times it
(``clock_procs.tcl``: the top's register mean against each partition's
clock pin arrival plus the view's insertion delay), on its own OpenRCX
extraction, and set beside flat timing 5's partition means. The top's own
register mean is the same in both (671.8 ps slow, 435.1 ps fast), so the
top's tree is timed alike. The partition side is not:

============  =========  ===============  ==============  ===========  ==========
partition     pin slew   pin arrival      pin + view      flat mean    flat less
              (slow)     (slow)           (244.0 ps)                   pin + view
============  =========  ===============  ==============  ===========  ==========
``u_port_n``  23 ps      401.7 ps         645.7 ps        670.9 ps     +25.2 ps
``u_port_s``  38 ps      423.7 ps         667.7 ps        697.3 ps     +29.6 ps
``u_port_e``  84 ps      433.7 ps         677.7 ps        717.2 ps     +39.5 ps
``u_port_w``  93 ps      434.1 ps         678.1 ps        718.9 ps     +40.8 ps
============  =========  ===============  ==============  ===========  ==========

At the fast corner the excess is 16.5, 18.9, 24.5 and 25.1 ps. The view's
insertion (``mesh_port_slow_clock.txt``, 244.0 ps) is the partition's mean
register arrival timed with no driver on its clock port, that is with no
slew at the pin (``flow/common/write_abstract.tcl``). In the top the
partitions see 23 to 93 ps, and the excess follows it closely: about 22 ps
plus a fifth of the pin slew at the slow corner. The two corridor
partitions, whose last legs run under their crossbar pins, have the slowest
edges, and so the latest registers. Balanced on routed pin arrivals with the
views' one figure, the partition means would still lie 15 ps apart from the
slew alone, and 22 ps after the top's registers.

This is the cause behind ``flat-register-means``, and it points at a fourth
attempt, not yet run: views that give the insertion as a function of the
pin slew (the partition's mean arrival at a few input transitions, one
corner a session), a balance that reads the slew at each partition pin,
and last repeaters that drive the corridor partitions' pins as sharply as
``u_port_n``'s.

Fourth attempt: the partitions' insertion read at their pin slew
-----------------------------------------------------------------

From commit e144a55 the partition's final views carry, beside each
Liberty view, a table of the partition's mean register arrival against the
slew at its clock pin (``flow/common/write_abstract.tcl``, one corner a
session, the mean over the same registers as flat timing's: the ``CLK`` pins
of every ``DF*`` cell, 3,708 of them). The top's tree step
(``clock_balance.tcl``) and the rebalance on global routes
(``clock_rebalance.tcl``) read each partition's branch as its pin arrival
plus the table at the slew that the top's tree gives that pin, and when the
partitions come out later than the top's registers, the register branch
takes delay buffers in front of ``clk_registers_buf`` (the rebalance chooses
zero to four of them together with the four partition branches).

Two findings on the way. The committed ``write_abstract.tcl`` called a
procedure ``mean_clock_arrival`` that neither the repository nor the flow
installed on this machine defines; the flow's ``run`` target pipes the log
through ``tee``, which hides a script's error, so make now removes the old
views first and fails when a view or table is missing. And the table's
level was checked on route 14's final database (slow corner, no slew at
``clk``): timed from ``6_final.odb`` or from sign-off's netlist, with the
flow's SPEF or with sign-off's, the mean is 251.56 ps in all four cases;
with the partition's SDC read, whose late derate is 1.05, it is 264.14 ps,
the table's figure. Flat timing reads the top's SDC, with the same derate.

Route 14's tables (ps, mean register arrival at the slow, typical and fast
corners, from ``make signoff-base`` at e144a55):

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
pin slew    0       20      40      60      80      100     130     160     200
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
slow        264.14  270.33  276.27  280.64  284.98  287.88  292.24  296.60  300.28
typical     208.15  213.89  218.57  221.60  224.63  226.58  229.52  232.46  234.70
fast        176.21  180.94  184.41  186.64  188.86  190.22  192.26  194.30  195.71
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The slope, about 0.3 ps per ps of slew up to 40 ps and 0.15 to 0.2 beyond
at the slow corner, accounts for 7 to 25 ps of the 23 to 93 ps slews that
run 6's pins saw; the sharper last legs into the corridor partitions named
above were not built.
