ECO rounds of the 1,250 ps revision
===================================

The rounds of ``eco/`` on each level's routed base (``eco/README.rst``),
each judged by sign-off with the level's ``-eco`` configuration. Figures
marked "own" are the round's own, from ``flow/common/eco.tcl`` on its own
OpenRCX extraction of the same database, at the slow corner for setup and
the fast for hold.

The stage's figure against sign-off's
-------------------------------------

Before the first round, the ECO stage's timer was compared with sign-off's
on one database: route 13 after its hold ECO (SIGNOFF PASS at 1,300 ps),
timed at 1,250 ps. Sign-off's SPEF through ``scripts/level_slack.tcl`` read
-20.5 ps, on ``scan_in[3]`` into ``u_output.g_credit[2].count[3]``'s scan
input through two HB4xp67 hold cells (155 and 209 ps); the same with the
test controls left free (the flow's view) read the same -20.5 ps. The
stage, with the SDC read before its extraction, read -14.0 ps on the same
path: every delay on it agreed to 0.1 ps, but the port budget counted from
another register clock pin, ``u_input.in_data_q[0]`` at 271.9 ps against
sign-off's ``u_input.decode_data[92]`` at 278.4 ps. The SDC's
``at_mean_arrival`` picks the register pin nearest the mean arrival as
timed when the SDC is read, so the stage picked it on the database's
unannotated timing. The stage now extracts first, reads the SDC after the
SPEF and reads the SPEF again; it then read -20.9 ps (reference
``u_input.decode_data[467]``), 0.4 ps from sign-off, and hold +1.7 ps at
the fast corner against sign-off's +1.9 ps.

Route 9's ECO stage (``runs/mesh_port_route.rst``) read -25.6 ps against
sign-off's -34.8 ps before any change, the same kind of gap, and its
repairs then made setup worse by their own measure too (-34.3 ps), with 345
cells added, most by the hold repair, which ran last with the flow's margin.

mesh_port, round 1
------------------

``eco/mesh_port/round1.tcl`` in ``make mesh_port-eco-rounds`` (commit
``29d76e6``, four threads, 43 minutes), on route 13's routed database, then
``make mesh_port-eco-final`` (fill, finish, GDS, the three timing views one
corner a session). Setup repair by sizing and threshold-voltage swaps, then
hold repair, every wire routed again from the guides.

==========================  ================  ================
figure                      before (own)      after (own)
==========================  ================  ================
setup, slow, 1,250 ps       -20.9 ps (2)      +8.4 ps
hold, fast                  +1.7 ps           +1.9 ps
cells resized               \-                3
router violations           \-                0
peak memory                 \-                13.2 GB
==========================  ================  ================

The three cells (``eco/mesh_port/round1.touched``), which the resizer
counted as threshold-voltage swaps: the hold cell ``hold6633`` on
``scan_in[3]``'s path (an HB4xp67 in RVT) became a BUFx4 in SLVT, and
``clone7867`` and ``place4839`` a BUFx2 and a BUFx5 in SLVT. The setup
repair stopped short of its 10 ps margin (RSZ-0062) with every endpoint
above zero. The hold repair found two endpoints below its 5 ps margin and
ended at +8.6 ps with no cell added.

``make mesh_port-eco-touched`` counts 3 of 33,213 instances touched (0.01%,
limit 5%) against route 13's final database, filler and decap cells left
out. The own checks on the final database (``make mesh_port-dft-layout
CHECK_STAGE=6_final FLOW_BUILD=build/flow-eco``) pass: four chains shift,
the reset check passes, the layout check has no miss.

``signoff run signoff/mesh_port-eco.toml --record`` gives **SIGNOFF PASS
mesh_port-eco** (29 checks; antenna, rebuilt, levels, faults and record not
applicable):

================  ==============================================================
check             result
================  ==============================================================
slack             setup +8.2 ps (slow), hold +2.5 ps (fast), both modes, at
                  1,250 ps with 39 ps of setup uncertainty
frozen            pass: ports, logic, clock tree, pins, pin order and outline
                  as route 13's; 3 cells resized, none added, removed or
                  moved, 600 nets' wires differ
clocks            skew 45.0 ps, port skew 30.4 ps, latency 258.2 ps, clock
                  slew 27.8 ps (route 13's tree, unchanged)
power, ir         65.5 mW on the workload at 1.25 ns (SS); 0.90% drop
routing, drc      0 router violations; DRC clean on the 36 windows drawn
lvs, equiv        pass
================  ==============================================================

A first sign-off of the same database failed two checks, both of the
configuration: ``sdc``, since ``constraints/budgets.tcl`` gave 3% of
1,250 ps (38 ps) of setup uncertainty where the locked limit holds at least
39 ps, and ``power`` and ``ir``, since the workload ran at the base's
1.3 ns. The constraints now keep 39 ps at 1,250 ps, which moves the
partition's port budgets by 1 ps, and the configuration runs the workload
with ``+period_ns=1.25``. The requirements ask for 3% of the period (37.5 ps
at 1,250 ps); the locked limit's 39 ps is the stricter, and is met.

The partition's ECO layout is route 13's with three cells resized, so no
new picture is committed (``runs/mesh_port_route13.png``).

mesh_port, round 1 on route 14
------------------------------

The same round (``eco/mesh_port/round1.tcl``, unchanged) ran on route 14,
rebuilt by ``make signoff-base`` at ``e144a55``, with ``make
mesh_port-eco-rounds mesh_port-eco-final mesh_port-eco-touched`` at four
threads, then the own layout checks on the ECO database and ``signoff run
signoff/mesh_port-eco.toml``.

==========================  ================  ================
figure                      before (own)      after (own)
==========================  ================  ================
setup at 1,250 ps (slow)    +0.6 ps           +6.1 ps
hold (fast)                 +5.4 ps           +5.4 ps
cells touched               \-                3 resized (VT swaps), 3 of
                                              33,183 (0.01%)
nets changed, rerouted      \-                7, all 31,779
router violations           \-                0
==========================  ================  ================

``eco/mesh_port/round1.touched`` now lists route 14's three cells
(``_40464_``, ``place4383``, ``place4852``). **SIGNOFF PASS mesh_port-eco**
(30 checks; antenna, rebuilt, levels and faults not applicable): setup
+6.2 ps (slow), hold +5.2 ps (fast), both modes, at 1,250 ps; IR drop
0.90%, 65.5 mW; skew 35.7 ps, port skew 23.1 ps, latency 260.2 ps (route
14's tree, frozen); utilization 51.8%. The own layout checks on the ECO
database pass. The ECO layout is route 14's with three cells swapped, so
no new picture is committed (``runs/mesh_port_route14.png``).

Round 1 again on route 14 at ``c8547a1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After route 14 was rebuilt at ``c8547a1`` (``runs/mesh_port_route.rst``),
``make mesh_port-eco-rounds`` and ``mesh_port-eco-final`` ran again at four
threads. The round touched the same three cells (``eco/mesh_port/
round1.touched`` is unchanged), every wire was routed again to 0
violations, ``make mesh_port-eco-touched`` passed (3 of 33,183, 0.01%) and
the own checks on the ECO database passed. ``signoff run
signoff/mesh_port-eco.toml --record`` gave **SIGNOFF PASS mesh_port-eco**
(29 checks), and its recorded figures equal the earlier run's.

Rerouting only the changed nets, again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial of keeping the untouched wires (525,100 violations in the
first pass) ran on an earlier build machine. On route 14 rebuilt at
``9840913`` we repeated it in a scratch folder at four threads: the three
cells of round 1 swapped on ``5_2_route_pre_eco.odb``, the other cells
locked around detailed placement, ``global_route -start_incremental`` and
``-end_incremental`` (which already left the six changed nets without
wires), then ``detailed_route -droute_end_iter 3``.

==========================  ==================  ================
figure                      changed nets        every wire
                            only (trial)        (round 1, above)
==========================  ==================  ================
pin access                  5 min 55 s          included below
violations after pass 1     227                 not read
violations after pass 3     6 (stopped)         0 at the end
time at four threads        49 min (3 passes)   43 min
==========================  ==================  ================

Each pass still visits the whole die, so the first three passes cost as
much as a full route, and the result was not clean when the trial stopped.
``ECO_REROUTE_ALL = 1`` stays. The trial's script was not committed, since
the flow does not use it.

Round 1 on route 15
-------------------

Route 15, the partition rebuilt on the mended input side, missed 1,250 ps
by 2.7 ps on one endpoint (``queue_head[1]`` into the routing table's
address, as route 14 before its round). Round 1 ran unchanged by ``make
mesh_port-eco-rounds``, ``mesh_port-eco-final`` and
``mesh_port-eco-touched`` at eight threads, at ``dbc8a1a``:

==========================  =====================================
figure                      round 1 on route 15
==========================  =====================================
setup at 1,250 ps, before   -2.7 ps (slow), by the round's extraction
cells touched               9 resized of 34,354 (0.03%), none added
setup and hold after        +0.7 ps (slow), +6.6 ps (fast)
reroute of every wire       0 violations, 22 min 54 s
sign-off                    **SIGNOFF PASS mesh_port-eco**
                            (29 checks): setup +0.6 ps, hold
                            +6.8 ps, IR 0.93%, 65.6 mW
own checks (6_final)        pass (``make mesh_port-dft-layout``
                            on ``build/flow-eco``)
==========================  =====================================

``eco/mesh_port/round1.touched`` lists the nine cells. The sign-off ran again at ``f8ef7a4`` on the
feed points regenerated for route 15's outline (``2dc7f00``): SIGNOFF PASS
``mesh_port-eco`` once more, the same but for IR, 0.86%.
