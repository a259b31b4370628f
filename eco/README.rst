The 1,250 ps revision: timing ECO rounds
========================================

The second stepping runs the core clock at 1,250 ps (800 MHz) where the base
runs it at 1,300 ps (769 MHz). The base revision's RTL, floorplan, pins,
macros and clock tree are frozen, so that ``make`` still rebuilds the base
database exactly; the revision is a series of rounds on the base's routed
database, each a script in this folder.

How a revision is built
-----------------------

``make mesh_port-eco-revision`` and then ``make carnac_rtr-eco-revision``
(``flow/eco_revision.mk``), or ``make signoff``, which builds and signs off
both revisions at both levels:

1. The base's flow folder (``build/flow/LEVEL``) is copied to
   ``build/flow-eco/LEVEL``, without the databases after routing; the base
   folder is only read.
2. The rounds ``eco/LEVEL/round*.tcl`` run in order on the base's routed
   database (``5_2_route.odb``, after the base's own hold ECO), each on the
   last one's result, with ``CLK_PERIOD_PS = 1250``, so that the committed
   constraints (``constraints/budgets.tcl``) give the 1,250 ps cycle and its
   port budgets.
3. The last round's database goes through the stock fill, finish and GDS
   steps; the partition's timing views are written one corner a session.
4. ``scripts/eco_touched.py`` counts the instances that all rounds together
   added, removed, resized or moved against the base's final database, fill
   cells left out, and fails above 5% of the level's instances
   (``make test-eco-touched`` shows it failing on 11 of 200 and on an
   unparsed line).
5. ``signoff/mesh_port-eco.toml`` and ``signoff/carnac_rtr-eco.toml`` sign
   each level off with the same locked limits, a 1,250 ps target on ``clk``
   in the functional mode, the port budgets at that period, and a
   ``[frozen]`` table that holds the ports, the logic, the clock tree, the
   pins, their order and the outline to the base's final database. Flat
   timing runs on both revisions' sign-off folders at 1,250 ps
   (``make flat-timing-eco``).

The partition comes first: the top's rounds run on the partition's ECO
views, so that both levels of the revision agree.

What a round may do
-------------------

Only size cells, swap threshold voltages, add or remove buffers and move
cells. Each round is a short Tcl file that sets the repair's settings and
sources ``flow/common/eco.tcl``, which

- reads the round's start database and the committed SDC at 1,250 ps, and
  extracts the routed parasitics afresh (OpenRCX, the kit's rules, one SPEF
  into every corner),
- marks the clock tree's nets and drivers ``dont_touch``,
- runs the listed repairs (``ECO_REPAIR``) with gate cloning and pin swaps
  turned off (``SKIP_GATE_CLONING``, ``SKIP_PIN_SWAP``); the top's round
  repairs design (slew, on the partition views' pin limits too) before
  setup and hold, since routing every wire again can lengthen a net,
- locks every cell that kept its master around detailed placement, so that
  only new and resized cells move,
- gives the changed nets new guides by incremental global routing and routes
  the design again (see below),
- writes the list of every cell it added, removed, resized or moved; make
  copies it here as ``LEVEL/roundN.touched``, a generated file that says so.

The base's own ECO stage (``make LEVEL-eco``, ``flow/eco.mk``) runs the
same script with the level's settings in ``flow/LEVEL/config.mk``: hold
alone on the partition; on the top, design repair with a 20% slew margin
(``ECO_SLEW_MARGIN``), setup and hold, after moving each register clock pin
whose slew on a leaf net is over ``ECO_CLOCK_SINK_SLEW_PS`` to the nearest
leaf of its tree (``flow/common/clock_sinks.tcl``). That move is the only
change an ECO makes to the clock tree, and the top's round leaves it out.

Each round logs its slack before and after on its own extraction (``ECO
before`` and ``ECO after`` lines in ``build/flow-eco/LEVEL/logs``). A round
is judged by sign-off, not by these figures.

Routing after a round
---------------------

The step of a round that reroutes only the nets whose pins changed failed on
this design: with the wires of the six changed nets of mesh_port's first
round destroyed and every other wire kept, the detailed router's first pass
read 525,100 violations and still held them at half of the pass, when it
was stopped. Every wire is therefore destroyed and routed again; the base's
hold ECO does the same (``ECO_REROUTE_ALL = 1``). A later trial on another
build machine (route 14 at ``9840913``, the same three cells swapped,
incremental global routing, four threads) no longer showed it: the first
pass ended at 227 violations and the third at 6, but the three passes took
49 minutes, against 43 minutes for routing every wire to 0 violations
(``runs/eco_rounds.rst``). Keeping the wires saves no time, so the setting
stands. Three modes remain:

- ``ECO_GLOBAL_ROUTE = incremental`` (mesh_port's round 1, the top's
  round 1 and the base's ECO stage): incremental global routing gives the
  changed nets new guides and keeps the others'. On mesh_port's first
  trial the resizer, building a buffered tree from a routed net's route,
  stopped on one whose route missed a pin (RSZ-0074), so mesh_port's round
  only sizes cells and swaps threshold voltages (``SETUP_MOVE_SEQUENCE =
  vt_swap,sizeup``). On the top, the base's ECO stage (1,213 buffers on run
  15) and round 1 (690 cells) buffered this way without it. In round 1's
  second run one new net got no guides, and the detailed router left it
  without wires and reported no violation; marking it for the global
  router again gave it none either. A net left without guides now gets
  them by hand (a stack at each pin's global-route cell, M5 in the column
  of the pin on the higher layer, M4 in the other pin's row), a net that
  cannot be guided stops the round, and so does any net without wires
  after detailed routing.
- ``ECO_GLOBAL_ROUTE = full`` (the top's round 1 in its first run): every
  wire and guide goes before the repairs, which then build buffered trees
  as Steiner trees, while the nets they leave alone keep their extracted
  parasitics (a trial on route 13 read the same -20.9 ps at the repair's
  first iteration as before). With the routes kept, a buffer removal
  crashed in the global router's ``getPinGridPositions``, with the guides
  cleared as well. Global routing then runs afresh over the whole design.
  On top run 15 that moved setup from +12.1 ps at the repair to -30.6 ps,
  fast-corner hold from +1.9 to -11.1 ps (the clock tree's own wires
  moved) and sent 27 nets over their slew limit, so the top no longer uses
  it.
- ``ECO_VT_ONLY = 1`` (the top's closing round ``carnac_rtr/close.tcl``
  in the base's ECO stage, and its revision's round 2): the repairs may
  only swap a cell for another threshold voltage of the same layout, which
  is checked cell by cell (size and every pin's shapes). ``slew_vt`` gives
  the driver of each net over its slew limit the SLVT cell, ``setup`` is
  the resizer's VT swap, and ``hold_vt`` gives the cells of each path under
  the hold margin, the launch register first, a slower threshold voltage,
  taking a swap back where the setup slack through the cell falls under
  ``ECO_HOLD_VT_SETUP_FLOOR_PS``. The swaps are applied to the start
  database by odb alone in a session of their own
  (``flow/common/vt_swap_apply.tcl``), which keeps every wire and checks
  that no net lost its wires: in the repair's own session the swaps cost
  the wires of the nets on the swapped cells, and routing only those six
  nets on run 15 read 1.6 million violations a fifth into the first pass.

Why the ECO stage made setup worse
----------------------------------

Route 9's ECO stage (``runs/mesh_port_route.rst``, ECO stage on route 9)
repaired slew, setup and hold in that order, with the flow's margins. On its
own extraction setup went from -25.6 ps to -34.3 ps, so the repair itself,
not only sign-off, read it worse; sign-off went from -34.8 ps to -42.3 ps on
the same databases, 9 ps below the stage's figure before and 8 ps after.
Two things differ from a round here. The hold repair ran last and added most
of the 345 cells, with nothing to stop it from delaying paths that setup
needs, and its margin was the flow's, meant for routing still to come. And
the stage's timer read 9 ps better than sign-off's before any change, so its
setup repair stopped short. A round here repairs hold only to a 5 ps margin
on extracted parasitics, keeps a 10 ps setup margin over its own figure, and
is judged by sign-off; ``runs/eco_rounds.rst`` sets each round's own figures
beside sign-off's on the same database.
