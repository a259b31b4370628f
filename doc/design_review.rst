Carnac-RTR design review
========================

The findings R1 to R11 come from the review of the architecture that
preceded design work, R12 to R17 from a second reading of the plan
against the requirements, and R18 to R21 from a reading of the closure
changes after the first routed pass (the top's clock balance at the slow
corner, the outlines at RTL freeze and the supply from the tile's M8 grid),
worked by arithmetic on the routed figures. Each finding is a concrete case
worked through the plan. Every finding below is dealt with in *Carnac-RTR specification* and *Carnac-RTR
interface*, and each is covered by a bench run (named by its plusarg) or by
a run of the flow, sign-off or a model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four routers in a ring each send 16-flit packets that turn at the next
       router. When a tail leaves, its output VC becomes free with no credit,
       and the head waiting for it (wait 10, below ``WT_TH`` = 24) is given
       that adaptive VC. The head then waits for space that never comes.
       Its wait had stopped at allocation, so it never becomes
       escape-eligible, and the ring deadlocks.
     - high
     - An adaptive output VC is offered only while it is free and holds a
       credit. The wait counts until the head is sent.
     - ``test=escape``, Murphi pipeline model
   * - R2
     - Single-flit packets stream on one input VC. Each head reaches the
       front only when the one before it is granted, and then needs a cycle
       of VC allocation, so grants come every second cycle (0.5 flit a
       cycle, L/(L+1) for packets of L flits).
     - high
     - VC allocation also serves the head queued behind the current packet
       of the same input VC, with two table slots per input VC. Back-to-back
       packets through one escape VC still lose a cycle each, and the
       specification says so.
     - ``test=single_flit``
   * - R3
     - All-to-all traffic with one pass of request-grant-accept. Without
       U-turns, grant and accept pointers that turn the same way settle into
       a five-cycle pattern in which two outputs grant one input and the idle
       output is the port of the input left without a grant. Only four grants
       are made per cycle (0.8 per port), and a second pass cannot help.
     - high
     - Accept pointers step the opposite way to grant pointers and move on
       accept only, which gives five grants per cycle in the all-to-all
       pattern from reset. A refused grant pointer also steps on an LFSR
       bit after repeated refusals, which removes the locked states that
       this rule leaves (4.7% of them in the model).
     - ``test=all_to_all``, ``test=all_to_all_histories``,
       ``test=uniform``, ``make -C model pointers``
   * - R4
     - A link dies or a neighbour is reset while a packet is in flight. The
       allocated head waits forever for credits, the downstream VC keeps a
       packet that has no tail, and the sender's counter stays short for good,
       or the receiver overflows after the sender has been reset.
     - high
     - An ``alive`` signal each way. A down output sinks and counts the rest
       of its allocated packets and holds its counters at zero. The input
       closes open packets with a poisoned tail. Counters start at zero, and
       the receiver credits every free entry once both ends are alive.
     - Murphi link model, ``test=resets``, ``test=link_down``
   * - R5
     - A core reset alone returns the node coordinates to their reset value
       while the neighbours still have traffic waiting. A head for tile
       (0, 0) then matches and is ejected at the wrong tile during the
       roughly 150 cycles that firmware needs to write the registers again.
     - high
     - ``PORT_ENABLE`` resets to 0, and every port stays closed (``alive``
       low, no credits) until firmware enables it.
     - ``test=resets``
   * - R6
     - Per-VC state with synchronous reset sits behind clock gates enabled
       only by function, ``scan_en`` and ``test_mode``. No enable rises in
       reset, so these flops keep their power-up values and the port requests
       allocation for flits that do not exist.
     - high
     - The synchronized reset forces every clock gate open.
     - four-state simulation after reset
   * - R7
     - A head flit has a double error in word 5, and a flit carries one
       poison bit. Marking all eight words makes the next router drop the
       packet as an unroutable head. Marking one word lets one more bit error
       turn the fixed syndrome into a correctable one, and the bad data is
       then silently corrected.
     - medium
     - Words 1 to 7 of a poisoned flit carry the fixed syndrome, and word 0
       is encoded cleanly.
     - ``test=ecc``
   * - R8
     - A route fault on the escape VC while VCs 0 and 1 stream. The drain
       uses only cycles with an idle read port and credit path, none come,
       the escape VC fills, and escape on that link stops exactly when
       recovery needs it.
     - medium
     - The drop needs no buffer read, because head and tail bits are in
       flops. A pending drop takes one cycle in four from switch requests to
       discard a flit and return its credit.
     - ``test=route_faults``
   * - R9
     - At D = 330 um, ``u_port_s`` (after a local unit at least 31 um wide)
       lies under the crossbar pins of ``u_port_e``, a facing channel of at
       most 12 um. Such a channel has about 700 horizontal tracks on M2, M4
       and M6 against about 1,240 wires, and ``u_port_w`` has the same 12 um
       strip above the notch.
     - high
     - D is derived from the pin exits. The corridors below ``u_port_e`` and
       ``u_port_w`` are at least 30 um, ``u_port_s`` ends at or west of
       ``u_port_e``, and the bottoms of E and W lie between 0.4D + 30 and
       D - 160, which gives D = 380 um. The switch allocation loop is
       budgeted again for the longer wires.
     - placement of ``carnac_rtr`` (global route overflow in the corridors)
   * - R10
     - Link output budget. With about 460 ps of clock insertion delay,
       clock-to-output and 75 ps of wire, data reaches the pin at about
       672 ps against 611 ps at 1,300 ps.
     - medium
     - No change to the budget. Port budgets count from the mean clock
       arrival at the port registers, so insertion delay is not part of
       them. The port registers sit on short ungated branches to keep their
       spread small.
     - sign-off timing, port skew
   * - R11
     - Pin groups at two tracks on M3 and M5 need 48.2 um (link, 1,172 pins)
       and 51 um (crossbar, about 1,240 pins) against half edges of 48 um,
       before the M5 straps take their share. M5 alone has 1,000 slots there.
     - medium
     - Each group is spread over about 60 um of its edge on M3 and M5, and
       the wider groups are counted into the outline.
     - partition pin placement script
   * - R12
     - With root (0,0) and the tree made of row 0 and every column, a
       packet from (5,10) to (8,20) takes the productive north link to
       (5,11) on an adaptive VC. Its escape hop there is back south, a
       U-turn, which is a route fault, so the packet is dropped although
       it could go on. With the east and north links of (5,0) dead, a
       packet from (4,0) to (7,0) reaches (5,0) and has no way on but back.
     - high
     - The escape table entry carries ``x_ok`` and ``y_ok``, which permit
       adaptive hops per dimension, and firmware sets them only where the
       escape route from the next router needs no U-turn. A head with no
       permitted productive output goes to the escape VC at once. The down
       flag moves from the entry into the per-router register
       ``DOWN_LINKS``, which frees the bits.
     - ``test=escape_permits``
   * - R13
     - In a two-level tree all packets are on escape VCs. Each of two
       inputs holds a packet blocked towards the root and, behind it, a
       queued head that already owns an output VC down the other subtree.
       The packets in the root's buffers wait for those output VCs, and the
       four packets wait on each other in a cycle, although every route is
       legal up*/down*.
     - high
     - A queued head is given an escape VC only while the packet ahead has
       its tail at the front, holds its output VC and has a credit there.
       Adaptive VCs are still given ahead: with the rule on every VC, the
       four-router ring of R1 found no head at a front to fall to escape.
     - ``test=queued_alloc``, ``test=escape``
   * - R14
     - The local port has no alive signals. After a core reset alone the
       router's local output counters restart at zero, but the network
       interface is not told, so it never announces its free space again
       and no packet can leave through ``u_local``. A packet that the
       interface was sending continues without its head.
     - high
     - ``local_in_alive`` and ``local_out_alive`` are added, and the local
       link follows the mesh link rules for discarding, closing open
       packets and restarting credits.
     - ``test=local_reset``
   * - R15
     - Firmware clears and sets a ``LINK_LIVE`` bit on one side. If the
       link's ``alive`` only showed reset and enable, the far end would not
       see the link go down, keep its credits and send flits that are
       ignored, and after the bit is set again neither end would have
       credits to send.
     - medium
     - None needed. ``link_d_out_alive`` already includes the ``LINK_LIVE``
       bit, so both ends take the link down and restart together.
     - ``test=link_live_toggle``
   * - R16
     - One-flit packets stream on the escape VC from west to east. The
       output's escape VC is free only in the cycle after each tail, and
       the next head needs a cycle of allocation, so the stream moves at
       0.5 flit a cycle against one flit a cycle per port.
     - high
     - The escape VC is handed to a chosen next owner while the owner's
       tail is at the front with a credit, and passes at that tail's
       switch grant.
     - ``test=escape_stream``
   * - R17
     - The reset synchronizer asserts its output asynchronously. If
       ``rst_n`` falls close to a ``clk`` edge, some flops of a link output
       register are reset at that edge and others load new values, which
       can send the neighbour a clean tail on the wrong VC. A clock-gate
       enable can also change within the cycle.
     - high
     - Two more plain ``clk`` flops follow the synchronizer, and only their
       output feeds synchronous resets and gate enables.
     - ``test=reset_edge``, unit test of ``reset_sync``
   * - R18
     - The partitions' branches track across corners when built alike, but
       the top's own registers do not if they are brought to the
       partitions' slow-corner mean (about 556 ps) by about 100 ps of extra
       cell delay. At the fast corner that delay halves, the top's registers
       clock 40 to 50 ps before the partitions', and the crossbar register
       into each partition's output register (512 bits, no logic, about
       30 ps of path) misses hold by about 20 ps on 2,048 paths, or needs
       about 2,000 hold buffers.
     - high
     - The top's registers hang on a branch built like the partition
       branches (the same repeaters over the same length) down to a point
       near the crossbar, with a root and a hub buffer of the partition
       tree's kind above their taps. The branches are balanced at the slow
       corner, a partition counting the mean arrival at its own registers.
       The five register means must agree within 15 ps at both corners.
     - flat timing (register means at SS and FF), crossbar write hold at FF
       in flat timing and in the top's sign-off
   * - R19
     - The top's sign-off counts die-port budgets from the top's own
       registers. If those run about 40 ps ahead of the partitions' link
       registers at FF, the north link input (one buffer, about 15 ps, to
       ``u_port_n``'s register) misses hold by about 36 ps on each of
       about 580 inputs, south alike, although the link between two
       identical routers has margin.
     - medium
     - The tracking of R18. Flat timing counts die-port budgets from the
       mean arrival of every register of the router and reports the gap at
       FF between the top's registers and the partitions' link registers.
       Where tracking cannot be had, link input hold is met inside the
       partition (its link inputs keep a 40 ps hold margin).
     - top sign-off hold on ``link_*`` inputs at FF, flat timing's
       reference gap
   * - R20
     - Area goals alone do not hold the outline. A 110.9 um partition meets
       a 12,300 um2 floor at 53.7%, a 114.0 um partition meets the ceiling
       but makes the die side 449.8 um, a 118.0 x 107.6 um partition makes
       it 463 um, and a top without its notch meets a bounding-box area.
     - medium
     - Width and height are bounded too: the partition 111.5 to 114.0 um a
       side, the top at most 450 um a side. The floorplan check holds the
       notch at 0.4 D and the partition at 52% utilization within 1.5
       points.
     - ``signoff`` outline goals on both levels, ``check_layout.tcl``
       (outline, turn-region bounds, utilization), seen failing on a
       rectangular die and on a nearly empty partition
   * - R21
     - The larger outline (D from 422.55 um to about 445 um) lengthens the
       switch loop's top wires by about 16 um each way (13 to 22 ps) on a
       loop that already misses by 23 ps in flat timing. The turn-region
       bound D - 160 um leaves 47 um of edge for a region that needs about
       64 um with the larger partition.
     - medium
     - The column sum sets D (the south arm needs only 437.3 um), so only
       the corridors can shrink it. At 33 um (D = 441.45 um) the top's
       global route ended with 56 overflows, so they stay at 36 um and D is
       445.5 um. The bound on the bottoms of ``u_port_e`` and ``u_port_w``
       becomes D - 177 um.
     - top placement and global route at the new outline (loop slack,
       corridor overflow), ``check_layout.tcl`` turn-region bounds

The review also checked and found sound the seven-cycle head path, a credit
round trip of at least 8 cycles against 10 entries per VC at
``VC_COUNT`` = 6, the absence of read and write collisions on one buffer
address, deadlock freedom of up*/down* with the phase bit and per-input
tables, partition and SRAM area, scan shift time, the SLVT limit, and the 5%
ECO limit given a 4% margin in the base. It did not confirm the split of the
IR-drop limit, which depends on strap pitches that are fixed with the power
grid. The third reading found the supply model sound: at a 20 um M8 pitch the
top's M7 between feeds drops about 3.2 mV of its 12.6 mV budget, and the
budget is reached only near a 40 um pitch. The partition's own M6 between
the top's M7 straps (about 0.9 mV) is counted in the partition's own
analysis, which is fed where the top's M7 straps cross its M6 pins. Because the kit's Verilog model of the 64x64 register file has one
port and ORs its writes, the project has its own behavioural model.
