Carnac-RTR specification
========================

Carnac-RTR is the five-port wormhole router of one compute tile. Four mesh
ports carry 576-bit flits of eight SEC-DED codewords to the neighbouring
tiles and dies, and the local port connects the tile's network interface.
Every input buffers 64 flits, split statically over ``VC_COUNT`` (V) virtual
channels: V - 1 minimal-adaptive VCs and one escape VC that follows an
up*/down* tree held in a per-input table. A head falls to the escape VC when
the occupancy of its VC and its wait pass programmable thresholds, or when a
timeout expires (the QDAR paper, Section 3.1). What is seen at the ports and
in the registers, and the outcome wherever two requests meet, is fixed in
*Carnac-RTR interface* and is not repeated here.

We build the router in ASAP7 for a 1,300 ps clock (``base``) and reach
1,250 ps by timing ECO on the routed database (``eco``). Both revisions share
RTL, floorplan, pins, macros and clock tree.

Levels and units
----------------

The design is hardened at two levels. The partition ``mesh_port`` serves one
compass port and is placed four times (``u_port_n``, ``u_port_e``,
``u_port_s``, ``u_port_w``). The top ``carnac_rtr`` holds what the ports
share, the local port and the register block.

=====================  ===============  =================================================
unit                   level            contents
=====================  ===============  =================================================
``port_input``         partition, top   input port register, SEC-DED decode (mesh only),
                                        buffer write, route compute with the escape
                                        table, per-VC state and allocation candidates,
                                        escape eligibility, drop of faulty packets
``port_output``        partition, top   credit counters, sink of a down link, encoder
                                        (mesh only), output port register
``link_state``         partition        ``alive`` registers both ways, link up
``port_counters``      partition, top   the six saturating event counters of the port
VC allocator           top              output VC busy flags, two-slot allocation table
                                        per input VC, separable input-first allocation
switch allocator       top              one pass of request-grant-accept, crossbar
                                        select registers
``crossbar``           top              five 4:1 multiplexers of 512 bits and side bits,
                                        crossbar register per output
register block         top              ``reg_clk`` front end, handshake synchronizers,
                                        configuration registers, table and counter access
``u_local``            top              ``port_input`` without ECC and ``port_output``
                                        towards the network interface, own nine SRAMs
=====================  ===============  =================================================

The crossbar has no U-turn, so each output selects one of four inputs. The
input side keeps the head, tail and poison bits and the route of every
buffer entry in flops, so a packet with a route fault is drained without
reading the buffer.

Pipeline and critical loops
---------------------------

A head without contention reaches the output port register seven edges after
the input port register (*Carnac-RTR interface*, Head latency), one below the
limit of eight. We keep the spare edge for a wire stage, should a level need
one after placement.

=======  =========  =============================================================
cycle    level      work
=======  =========  =============================================================
0 to 1   partition  SEC-DED decode of the eight words
1 to 2   partition  write data and address to the eight ``buffer_ram`` slices,
                    table address to ``table_ram``, header faults judged
                    (uncorrectable word 0, at L a packet to this tile)
2 to 3   partition  table data out, escape hop and ``esc_down`` chosen by phase,
                    escape hop faults judged, productive mask from
                    ``NODE_COORD``, route stored with the entry and loaded
                    into the candidate registers (bypassed into ``va_req_*``
                    when the new head is the candidate)
3 to 4   top        VC allocation
4 to 5   both       switch allocation, read address captured at the edge
5 to 6   both       SRAM read (218 ps clock-to-out in the kit's typical Liberty,
                    240 ps with the 10% derate) through the 4:1 crossbar
                    multiplexer into the crossbar register
6 to 7   partition  encoder into the output port register
=======  =========  =============================================================

Each cycle holds about 25 to 30 levels of simple gates at the slow corner,
and fewer on paths that cross the partition boundary. Routes are computed
when a head is written and kept with its entry, so a head queued behind
another packet is ready when it reaches the front.

Two loops set the clock.

- **Switch allocation.** The partition registers ``sa_front_valid`` and
  ``sa_credit_avail``. In one cycle the top ANDs them with its allocation
  table, grants one input per output and accepts one output per input, and
  drives ``sa_grant`` back to the input side and ``sa_out_grant_*`` to the
  output side. At the edge the input captures the read address and moves its
  read pointer, and the output decrements its counter. The loop crosses the
  boundary twice and runs about 300 um each way for ``u_port_e`` and
  ``u_port_w``. Its budget is derived below.
- **Escape eligibility with VC allocation.** Eligibility is registered in the
  partition one cycle after its condition holds, so the VC allocation cycle
  sees a flag and not the wait compare. Within the top the allocator reads
  the busy flags and ``sa_credit_avail`` and writes the busy flags and the
  table in the same cycle. The two-candidate handshake keeps the partition
  off this loop, because the top selects candidate 1 with its own
  registered ``va_grant`` and the partition moves its candidates one edge
  later.

Switch allocation and throughput
--------------------------------

Switch allocation makes one pass of request-grant-accept per cycle. Each
output grants one requesting input round-robin and each input accepts one
granting output round-robin. A grant pointer moves to one past the granted
input when its grant is accepted, and an accept pointer moves to one past the
accepted output. Grant pointers step up and accept pointers step down, and
an input never requests its own port's output. An output whose grant is
refused also moves its grant pointer to one past the refused input when its
bit of an 8-bit LFSR (x^8 + x^6 + x^5 + x^4 + 1, reset to 1, bit o for
output o) is set and either the same output's grant was refused in the cycle
before or some grant was refused in each of the last seven cycles. This
refused step is described below.

All-to-all traffic
~~~~~~~~~~~~~~~~~~

With every input requesting all four other outputs, five grants a cycle need
the grants to form a permutation in every cycle. From reset the grant
pointers rotate together, each output granting the input a fixed number of
ports on, and all five grants are accepted. Without the refused step the rule
can also settle into a five-cycle pattern in which two outputs grant one
input and another input gets no grant, so four grants are made per cycle.
The refused output keeps its pointer and the pattern repeats.

``model/switch_pointers.py`` (``make -C model pointers``) enumerates the
pointer states reachable from reset under any requests and follows each under
all-to-all requests until it repeats. Only the pointers of matched pairs move,
so single requests reach every reachable state.

=======================================  ==========  =================  ===========
pointer rule, without the refused step   reachable   settle at 4.0      from reset
=======================================  ==========  =================  ===========
grant up, accept down (frozen RTL)       732,344     34,625 (4.73%)     5.0
grant up, accept up                      732,344     726,520 (99.20%)   4.0
=======================================  ==========  =================  ===========

No deterministic change to the pointer update that was tried gives five
grants from every state: the four directions, a refused grant pointer that
steps by one, two or three, an idle accept pointer that steps, an accept
pointer that steps by one or moves only when two outputs grant it, and 527
variants in which single outputs or inputs step differently. A refused
grant pointer that always steps breaks the rotation from reset (2.0 grants a
cycle), as round-robin matching without iSLIP's accept rule does.

The refused step is random instead. The five-grant rotation refuses no
grant, so the step never disturbs it, while in every locked pattern some
output is refused cycle after cycle and a random step breaks the pattern.
The model checks the rule with its state widened by the five refused flags
and the 3-bit run of cycles with a refusal: with the LFSR's bits free, every
pointer state with every flag set and every run can reach
the rotation, so random bits reach it with probability one; and with the
LFSR itself, every pointer state at each of the 255 LFSR phases, with the
flags clear and run 0 (as after idle cycles) and with all set and run 7,
reaches it within 400 cycles
(``runs/switch_pointers.rst`` gives the figures). The step and the LFSR are
registers and a multiplexer ahead of the pointer's ``advance`` select, so
nothing is added to the request-to-grant path or to the allocation loop;
the refused flags and the run counter add one load on ``output_valid``.
The proof covers full all-to-all requests only. Under one fixed three-VC
pattern the pointers stay locked at about 3.76 grants a cycle
(``test=pointer_lock_second``, a listed miss), so the rule does not yet
meet one flit per cycle per port for every request pattern.

A step on every refusal met the model but failed the bench: after most
random histories the bench's all-to-all traffic moved 3.8 to 4.0 flits per
cycle. The likely reason, not traced in the bench, is that a packet's turn
to a new output refuses a single grant now and then in the pattern that the
bench settles into, and a step there breaks it. A step only after the same
output's refusal in the cycle before passed every bench run but left
locked states in the model, whose locked patterns refuse a different output
in each cycle; the run of seven cycles covers those.

The bench's all-to-all traffic differs from the model's: each input sends
4-flit packets on its two adaptive VCs, so it requests at most two outputs at
once. ``test=all_to_all`` measures 5.000 grants per cycle from reset and
after two random histories, and ``test=all_to_all_histories`` 5.000 after
each of 32 histories of 100 cycles. Before the refused step, history 101
settled at 4.21 grants per cycle, one of 540 histories of 20 to 1,000
cycles in a bench sweep.

Uniform random load
~~~~~~~~~~~~~~~~~~~

Under uniform random load ``test=uniform`` gives 0.662 flits per cycle per
port (0.670 before the refused step). Each input offers 99% load in 4-flit packets to the four other outputs
at random, alternating between its two adaptive VCs, and the receivers return
every credit at once. This figure is expected for the design, and the 0.985
of the plan review's model is not.

Each input VC is a FIFO, so a packet waits behind the packet ahead of it on
its VC whatever the state of its own output (head-of-line blocking). An input
with two busy VCs offers at most two outputs, and the single pass of the
allocator does not always find a maximal match. A FIFO input-queued switch
under uniform traffic saturates near 0.65 for four or five outputs (0.586 for
many outputs), and a second VC raises this by about a tenth. The credit
round trip of 10 cycles is covered by the 21 entries of each VC, so credits
do not limit the rate. A figure near the offered load needs a queue per output
at each input, as in the review's model.

``model/uniform_load.py`` measures saturated inputs with random destinations
(20,000 cycles, three seeds). VC allocation is a random pick among waiting
heads and has no cycle of its own.

======================================================  ========================
case                                                    flits per cycle per port
======================================================  ========================
one FIFO, 1-flit packets, maximal match                 0.659
one FIFO, 4-flit packets, maximal match                 0.608
two FIFOs, 4-flit packets, two output VCs, maximal      0.742
two FIFOs, 4-flit packets, two output VCs, one pass     0.717
two FIFOs, 4-flit packets, no VC limit, one pass        0.666
a queue per output, 4-flit packets, one pass            1.000
======================================================  ========================

The bench's 0.662 lies just below the model's cases with two FIFOs. The model
leaves out the VC allocation cycle of each head and the sender's fixed VC
for each packet, both of which lower the bench's figure. No limit applies to
the uniform throughput.

Memories
--------

Every port has nine SRAMs, so the router has 45: 36 in the four partitions
and 9 in ``u_local``. They are reached only through the wrappers
``buffer_ram`` and ``table_ram``.

=====================  =============  =========  =========================================
macro                  use            per port   organization
=====================  =============  =========  =========================================
``fakeregfile_64x64``  flit buffer    8          1R1W, flit word ``i`` in slice ``i``, 64
                                                 entries, entry ``v * DEPTH + slot``
``fakeram7_256x32``    escape table   1          single port, 1,024 entries of 8 bits, four
                                                 to a word
=====================  =============  =========  =========================================

A buffer entry is read at the earliest in the cycle after its write, so a
read and a write never meet on one address. The kit's Verilog model of
``fakeregfile_64x64`` has one port and ORs written data into the array, so
simulation uses our own two-port model in ``rtl/models``. Both macros have a
typical Liberty only, so they get a 10% derate and every figure that rests on
them is an estimate.

Floorplan
---------

The outline is a square of side D = 380 um with a 0.4D = 152 um square notch
at the southwest corner, which is left for the tile's network interface. The
partition is 96 x 96 um. Instances are mirrored but never rotated, so one
master serves all four edges.

=============  ===========  ==============  ==============================  =================================
instance       orientation  lower left      link leaves by                  crossbar and allocation pins face
=============  ===========  ==============  ==============================  =================================
``u_port_n``   R0           (150, 284) um   straight up to the north edge   south, into the crossbar region
``u_port_e``   R0           (284, 190) um   turn region over its top-right  down into a corridor, then west
                                            corner to the east edge
``u_port_w``   MY           (0, 190) um     turn region over its top-left   down into the corridor above the
                                            corner to the west edge         notch, then east
``u_port_s``   MX           (188, 0) um     straight down to the south      north, into the crossbar region
                                            edge
=============  ===========  ==============  ==============================  =================================

The partition master has three pin groups:

- link pins on its top edge, in pairs: each outgoing pin on M3 over its
  incoming twin on M5 at the same x, over 104 um of the edge (Link pin order,
  below)
- crossbar and allocation pins on its bottom edge, left part, over about
  60 um
- configuration, clock, reset and scan pins on its bottom edge, right part

Pins are on M3 and M5. The SRAMs stand in columns between the link and
crossbar groups, with their M4 pins facing the logic.

Link pin order
~~~~~~~~~~~~~~

Routers tile the plane, and each edge of the die faces a copy of the router
mirrored across it. Bit i of a link's outgoing bus stands opposite bit i of
the facing edge's incoming bus: ``link_e_out_data[i]`` opposite the east
neighbour's ``link_w_in_data[i]``, ``link_e_in_data[i]`` opposite its
``link_w_out_data[i]``, north and south alike, with ``valid``, ``head``,
``tail``, ``vc``, the credit return and ``alive`` in the same places. With
one partition master that is only mirrored, this fixes three things:

- the partition stands each outgoing link pin over its incoming twin, on M3
  and M5 at the same x. 587 pairs at the common M3 and M5 tracks (every
  0.144 um, off the M5 straps) need 91 um of edge, so the link group spreads
  over 104 um of the top edge (88% of its pair slots) instead of 60 um;
- ``u_port_n`` stands at the same x as ``u_port_s``, whose place is set by
  ``u_port_e``'s column. Its crossbar group then lies about 31 um east of the
  die's centre line, as ``u_port_s``'s does. Translated copies of one pin
  pattern face each other bit for bit only if each pair shares its x, so no
  other pin pattern serves both links with these placements;
- on the east and west edges the top places the die pins: pair k takes the
  k-th share of every second M4 track and of every second M6 track, counted
  from the partition's end nearest the die edge, so that the turns nest. The
  east edge puts outgoing pins on M4 and incoming ones on M6, the west edge the
  other way round.

On the north and south edges a pin faces its twin on the other of M3 and M5;
on the east and west edges it faces its twin on its own layer. The project's
layout check holds every link pin to its facing pin's place, and the order is
tabled in *Carnac-RTR integration*, Link pin order.

The crossbar and both allocators sit in the center region bounded by the
four partitions (x and y from 96 to 284 um). The local unit stands in the
south arm against the notch's vertical inner edge (x from 152 to 188 um),
which carries the local port pins. The register block sits against the
notch's horizontal inner edge, which carries the register pins. If the first
placement shows that the corridor under ``u_port_e`` is better spent
otherwise, the alternative is ``u_port_e`` mirrored (MX) in the southeast
corner beside ``u_port_s``, with its link turning east below it.

Clocks and resets
-----------------

``clk`` enters at a top pin and is distributed to the partitions' ``clk``
pins and the top's registers. Each level builds its own tree, and the trees
are balanced at the top. The link and local port registers sit on short
ungated branches, so their spread of arrival stays small. ``reg_clk`` (10 ns,
asynchronous) serves only the register front end. A register access crosses
into ``clk`` through a four-phase request and acknowledge with ``sync_2ff``
both ways.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released by
``reset_sync`` in their own clock. Two more plain flops follow each
synchronizer, so that assertion also reaches the logic at a clock edge. An
asynchronous assertion straight into synchronous-reset logic would be seen
on different sides of one edge by different flops, and could send a
neighbour a valid flit with half of its fields cleared. Core logic resets
synchronously from that delayed ``rst_n``, which the partitions receive on
their ``rst_n`` pin, and so do the clock-gate enables.
This lets every functional flop be a scan flop, because ASAP7 has no scan
flop with an asynchronous reset. ``test_mode`` bypasses the synchronizers.

Clock gates are ``clock_gate`` cells on the wide data registers and the
per-VC state. Their enable is the function enable ORed with the active
reset, because a synchronous-reset flop behind a closed gate never sees its
reset. ``scan_en`` and ``test_mode`` open every gate.

A reset of one domain alone has the outcome given in *Carnac-RTR interface*,
Resets. In short:

- ``rst_n`` alone empties every buffer and loses the flits held, zeroes the
  credit counters, drops every ``alive`` and credit output and returns the
  configuration to reset with ``PORT_ENABLE`` = 0. The escape tables keep
  their contents. The neighbours see their links go down and recover as for a
  dead link. Every port stays closed until firmware has written the
  coordinates, ``LINK_LIVE``, the thresholds and the tables and has enabled
  it. A register access in flight counts as done before the reset, is done
  after it, or both.
- ``reg_rst_n`` alone returns the register front end to idle with
  ``reg_ack`` low. The core and its traffic are not disturbed, and a request
  in flight may or may not have been done.

Clock trees
~~~~~~~~~~~

Each level builds its tree on a trunk of its own (``clock_trunk.tcl``). In
the partition the ``clk`` pin drives a root buffer, a hub buffer at the
centre of its register groups, and one branch buffer for each group of
about 520 ungated registers and for each clock gate. The tree builder builds
each branch alone, and the branches are balanced at the slow corner by
delay buffers ahead of the early ones (``clock_balance.tcl``). Their SRAMs
hang one buffer above the leaves of the nearest group.

The top balances its own registers against the four partitions' registers
at the slow corner, with each partition's own tree counted as the mean
arrival at its registers, which its flow writes beside its timing views.
Cell delay roughly halves from the slow corner to the fast while wire delay
does not, so branches that are balanced by cell delay alone at one corner
drift apart at the other. The five branches are therefore built alike:

- a clock hub sits at the centre of the four partitions' clock pins;
- each partition's branch is a branch buffer and two repeaters over three
  equal legs, all of the length of the farthest pin's path, the nearer pins
  being reached by a detour past the pin;
- the top's registers hang on a fifth branch of the same buffers and length,
  a loop back to the clock hub, followed by a root and a hub buffer of the
  partition's kind above their own group and gate branches;
- each top clock gate stands at its registers' median and drives one buffer
  beside it, below which its tree is built, because a gate that drives a
  long wire is slow, and the tree builder with obstruction awareness put the
  crossbar's output trees 100 um from their registers.

The register branch and each partition branch are then trimmed with delay
buffers at both corners, each partition branch taking buffers as long as
the larger of its two gaps falls. Global routing then detours the legs that
end in the corridors, which placement estimates cannot see, so the design
is routed once before its global route step and the partition branches give
or take delay buffers again, chosen together so that the five means spread
least at the worse corner. The five means must agree within 15 ps at
the slow and at the fast corner in flat timing. Die-port budgets at the top
count from the mean arrival at the top's registers in the top's sign-off,
and from the mean of every register of the router in flat timing, which
also reports the gap between the two at the fast corner.

Power
-----

The router sits inside a compute tile and takes its supply from the tile's
grid above it. The tile runs VDD and VSS straps on M8 across the router, and
each M8 strap drops a via array onto every top M7 strap of its net that it
crosses. The top's supply pins are those crossings, one small M7 pin each,
and the drop analysis feeds the top there. The tile's side is stated in
*Carnac-RTR integration*, Supply.

The partition grid runs from M1 to M6 with its supply pins on M6. The top's
M7 straps over a partition are placed symmetric about its vertical centre
line, so that all four copies, mirrored or not, meet their M6 pins at the
same points in their own frame. Each of those straps is carried past the
partition's upper and lower edges to the nearest core M6 strap, so that each
net is in one piece within the router. A core or SRAM-strip M7 strap that
would come within 0.2 um of such a link is cut back short of it. The partition's analysis is fed only at
those points (``signoff/mesh_port.sources.toml``), so its own M6 between the
top's straps counts in its budget. The partition's power enters the top grid
at the same points.

The static IR-drop limit of 3% per rail is split as 1.0% in the partition
and 2.0% in the top, because the drops of the two levels add. At the slow
corner (0.63 V) this is 6.3 mV and 12.6 mV, counted from the M8 straps. The
top's figure includes the partitions' power. In the analysis each SRAM draws
its Liberty power plus 2.0 mW per ``fakeregfile_64x64`` and 1.2 mW per
``fakeram7_256x32``, which adds 17.2 mW per level.

M8 pitch
~~~~~~~~

An M7 strap is fed wherever an M8 strap of its net crosses it, so once every
M8 pitch P along its length. Between two feeds a strap that draws a uniform
current j per unit length drops j r P\ :sup:`2` / 8 at the midpoint, where r
is its resistance per unit length. The kit's M7 is 0.401 ohm per square
(0.0125 ohm/um at the 0.032 um minimum width in the platform's RC table), so
a 0.544 um strap has r = 0.737 ohm/um.

The top's M7 straps of each net are 5.4 um apart over the partitions, 2.7 um
over ``u_local``'s SRAM strip and 10.8 um elsewhere. Two loads set j:

- A partition: 64 mW at 0.63 V is 101.6 mA over 112.86 um square, or
  7.98 uA/um2, so j = 7.98 x 5.4 = 43 uA/um.
- An SRAM column of ``u_local``: each ``fakeregfile_64x64`` draws about
  6.3 mW (its Liberty power at the analysis' default activity and the stated
  2.0 mW, ``runs/carnac_rtr_supply.rst``), or 10 mA every 30.2 um of column.
  The column is 8.36 um wide, so about 3.1 straps of each net take it, and
  j = 0.11 mA/um.

==========  ==========================  ==========================
P (um)      M7 drop, partition (mV)     M7 drop, SRAM column (mV)
==========  ==========================  ==========================
20          1.6                         3.9
30          3.6                         8.9
40          6.3                         15.8
==========  ==========================  ==========================

At 20 um the M7 between feeds takes at most 3.9 mV of the top's 12.6 mV. The
rest goes to the M6 and M5 that carry an SRAM's current up to M7, to the V6
arrays at the partitions' pins and to the V7 arrays under the M8 straps
(0.09 ohm for 91 cuts, or 0.2 mV at the 2.1 mA that one feed over an SRAM
column carries). At 30 um the SRAM column's M7 alone would take 71% of the
budget. The tile's M8 pitch is therefore 20 um, the finest the tile allows.
The IR loop reads 1.57% (VDD) and 1.63% (VSS) at 20 um, 2.44% (VSS) at
30 um and 3.03% (VDD) at 40 um (``runs/carnac_rtr_supply.rst``).

The partition's own M6 between two top straps counts in its own budget:
43 uA/um x 1.32 ohm/um x (5.4 um)\ :sup:`2` / 8 = 0.2 mV at the same spread
load.

Scan
----

We use full scan with mux-D scan flops. A chain holds at most about 1,000
flops. Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``)
and the top has eight, so the router has 24, numbered as in *Carnac-RTR
interface*, Clocks and resets. The top's own 7,000 or so flops (6,785 at
the first synthesis of ``VC_COUNT`` = 3) make eight chains of under 900;
six would hold about 1,150 each. The flow stitches the chains and brings the
partition chains to top pins, so the RTL ties ``scan_out`` to 0. In the
``shift`` mode both clocks run at 10 ns with ``scan_en`` = 1, so a load of
1,000 flops takes 10 us.

Sizes and margins
-----------------

Partition area
~~~~~~~~~~~~~~

The partition holds about 20,000 cells of about 0.13 um2 and nine SRAMs. The
SRAM footprints come from the kit's LEF.

==============================  =================================  ==========
item                            arithmetic                         um2
==============================  =================================  ==========
``fakeregfile_64x64``           8 x (8.36 x 28.0 um)               1,872.6
``fakeram7_256x32``             1 x (8.36 x 42.0 um)               351.1
standard cells                  20,000 x 0.13 um2                  2,600
total                                                              4,823.8
core at 52% utilization         4,823.8 / 0.52                     9,276
==============================  =================================  ==========

The square root of 9,276 um2 is 96.3 um, so the partition was planned at
96 x 96 um. At RTL freeze the flow sizes it from its synthesized content
(``flow/mesh_port/outline.tcl``): 3,197 um2 of cells, grown by 1.29 to the
routed cell and tap area (the ratio that route 10 showed, 4,129 um2 routed
from the same synthesis), plus 2,224 um2 of SRAM, at 52%. That gives a
core of 110.70 um and a die of 112.86 um square, within the locked 111.5
to 114.0 um, and the routed partition must hold 52% within 1.5 points
(``scripts/check_layout.tcl``). The mended RTL of route 15 synthesizes to
more cells, and the same rule gives 113.94 um square.

Pin groups
~~~~~~~~~~

The pin counts follow from *Carnac-RTR interface*, Partition ports.

==========================  ===============================================  =========================
group                       pins                                             count
==========================  ===============================================  =========================
link                        2 x 582 flit pins, 2 x 4 credit pins,            1,174
                            2 ``alive``
crossbar and allocation     20V ``va_*``, 4V + 4 ``sa_*``, 516               24V + 1,040 (1,136 at
                            ``xbar_rd_*``, 520 ``xbar_tx_*``                 V = 4, 1,184 at V = 6)
configuration               ``cfg_*``                                        236
clock, reset, test          ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  12
                            8 scan
==========================  ===============================================  =========================

The tech LEF gives a pitch of 0.036 um on M3 and 0.048 um on M5. At two
tracks a pin takes 0.072 um of edge on M3 and 0.096 um on M5, so both layers
together hold 13.9 + 10.4 = 24.3 pins per um. We assume M5 straps as dense as
the kit's block grid (a pair of 0.12 um straps every 2.16 um), which blocks
7.5 of every 45 M5 tracks at the edge and leaves 13.9 + 8.7 = 22.6 pins per
um.

==========================  ======================  =======================
group                       edge without straps     edge with M5 straps
==========================  ======================  =======================
link                        48.3 um                 52.0 um
crossbar and allocation     46.7 um (V = 4)         50.3 um (V = 4),
                                                    52.5 um (V = 6)
configuration               9.7 um                  10.5 um
==========================  ======================  =======================

The link and crossbar groups do not fit half an edge (48 um) once the straps
take their share, so each is spread over about 60 um and uses at most 88% of
its slots at V = 6. The bottom edge then holds 60 um of crossbar pins and
about 12 um of configuration and test pins within its 96 um. The link pin
order (Floorplan, Link pin order) later stacked each link pair at one x,
which takes the link group to 104 um of the 112.86 um top edge.

Outline
~~~~~~~

D is set by the pin exits, not by area. Three conditions bound it.

- The links of ``u_port_e`` and ``u_port_w`` turn over the partition's top
  corner onto the die edge. A turn region carries 1,174 wires, and at two
  tracks on M4 (0.048 um) and M6 (0.064 um) the edge holds 10.4 + 7.8 =
  18.2 pins per um, so the die pins need 64.4 um of edge above the
  partition. The bottom of E and W is therefore at most D - 96 - 64 =
  D - 160.
- The corridor below E and W must be at least 30 um (derived below), so
  their bottom is at least 0.4D + 30.
- ``u_port_s`` must end at or west of the left edge of ``u_port_e``, so that
  no partition edge faces the corridor under ``u_port_e``, and the local unit
  needs at least 31 um of the south arm. This gives 0.4D + 31 + 96 <= D - 96,
  or D >= 372 um.

The first two give D >= 317 um, so the third decides. We take D = 380 um,
which leaves a local unit column of 36 um, puts the notch at 152 um and
allows the bottoms of E and W between 182 and 220 um. We place them at
190 um, which gives the corridor above the notch a height of 38 um. The die
is 380 x 380 - 152 x 152 = 121,296 um2, of which the partitions take
36,864 um2. The top is therefore sparse, and its own area does not limit D.

At RTL freeze the partition is 112.86 um square (Partition area), and the
top's outline follows from it (``flow/carnac_rtr/geometry.tcl``). Two sums
set D, each divided by 0.6 because the notch takes 0.4D:

- across the south arm, ``u_local`` (two SRAM columns of 8.36 um, a 12 um
  logic channel and two 3.6 um gaps, 35.9 um), ``u_port_s``, ``u_port_e``
  and 0.8 um of track snap and margin, 262.4 um, so D >= 437.3 um;
- up the east or west column, a corridor, two partitions and 5.4 um of
  port buffer rows above ``u_port_n``, 267.1 um with 36 um corridors, so
  D >= 445.2 um.

D is rounded up to five rows, 445.5 um, and the notch is 178.2 um. With
route 15's partition of 113.94 um the sums are 440.9 and 448.8 um, so D
is 449.6 um and the notch 179.8 um (top run 13), inside the 450 um limit
by 0.4 um. The
bound on the bottoms of E and W becomes D - 112.9 - 64.4 = D - 177 um
(268.5 um), and they sit at 0.4D + 36 = 214.2 um. ``check_layout.tcl``
holds the notch at 0.4D and these bounds on the routed top. The up-column
sum decides, so only a lower corridor would shrink D: 33 um corridors give
D = 441.45 um, but the top's global route then ended with 56 overflows at
the east end of the corridor under ``u_port_w`` (``runs/carnac_rtr_route.rst``),
so the corridors stay at 36 um. ``u_local`` is not the limit, since the
south arm already has 8 um to spare.

Corridors
~~~~~~~~~

Horizontal wires in a corridor run on M2, M4 and M6. The kit's track
definitions give 7 M2 tracks per 0.270 um row, and pitches of 0.048 um on M4
and 0.064 um on M6, so a corridor has 25.9 + 20.8 + 15.6 = 62.4 tracks per um
of height. The kit's global-route setting holds back 25% of every layer,
which leaves 46.8.

================  ==========  =================
corridor height   tracks      after the 25%
================  ==========  =================
12 um             749         562
30 um             1,872       1,404
36 um             2,246       1,685
38 um             2,371       1,778
================  ==========  =================

A partition sends its crossbar and allocation group, its configuration group
and its eight scan pins through its corridor, 1,380 wires at V = 4 and 1,428
at V = 6. A 12 um channel cannot carry them, 30 um is the least that carries
them at V = 4, and the 38 um of the first cut carries them at V = 6 with 20%
to spare. The top's placement at V = 3 with 30 um corridors left 438
global-route overflows in the corridor under ``u_port_w``, mostly on M2,
where the cell rails take tracks that the count above includes; at 36 um
two were left, and the top's global route at 36 um had none (sign-off run 2).
At 33 um on the outline of RTL freeze, 56 were left. The corridors are
therefore 36 um high. The crossbar region's perimeter takes about 5,200
wires.

Credit round trip
~~~~~~~~~~~~~~~~~

A VC streams at one flit a cycle only if its depth covers the credit round
trip. Counted from the sender's switch grant at edge g, with the receiver
sending the flit on at once:

======  ============================================================
edge    event
======  ============================================================
g       sender's switch grant, counter decremented
g + 1   crossbar register
g + 2   output port register, flit on the link
g + 3   receiver's input port register
g + 4   decode register
g + 5   buffer written
g + 6   receiver's switch grant, entry freed
g + 7   credit output register of the receiver
g + 8   sender's credit input register
g + 9   counter incremented, ``sa_credit_avail`` loaded
g + 10  earliest grant that uses the returned credit
======  ============================================================

The round trip is therefore 10 cycles, against DEPTH = 64 / V:

=========  =====  =========================================
V          DEPTH  margin over the round trip
=========  =====  =========================================
3          21     11
4          16     6
5          12     2
6          10     0
=========  =====  =========================================

At V = 6 any added stage on the credit path lowers the rate of a single VC
stream (to 10/11 for one stage). The port rate is still one flit a cycle
while more than one VC is busy. The round trip is measured in
``test=workload``.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so
what they must absorb is the spread of those arrivals and not the insertion
delay. The setup uncertainty is 3% of the period and the hold uncertainty
8 ps.

=====================  ====================  ==========================  ==========================
port                   budget each way       at 1,300 ps (less 39 ps)    at 1,250 ps (less 37.5 ps)
=====================  ====================  ==========================  ==========================
mesh links             50% of the period     650 ps (611 ps)             625 ps (587.5 ps)
local port             35% of the period     455 ps (416 ps)             437.5 ps (400 ps)
register port          4 ns of ``reg_clk``   4 ns                        4 ns
=====================  ====================  ==========================  ==========================

Switch allocation loop
~~~~~~~~~~~~~~~~~~~~~~

We build the loop for 1,250 ps from the start, so that the base keeps the
margin that the ECO clock needs. The partition's two ends of the loop have
fixed budgets, which become the partition's port constraints on the
``sa_*`` pins. An RVT flop has about 70 to 90 ps of clock-to-Q at light
load in the kit's slow Liberty, and the SRAM address setup is 50 ps, or
55 ps with the 10% derate.

===========================================  ==========  ==========
segment                                      1,300 ps    1,250 ps
===========================================  ==========  ==========
period less setup uncertainty                1,261 ps    1,212.5 ps
partition launch, flop to pin (front valid   110 ps      110 ps
and tail; the credit outputs 100 ps)
partition capture, ``sa_grant`` to read      360 ps      360 ps
address and pointers, SRAM setup included
partition capture, ``sa_out_grant_*`` to     310 ps      310 ps
the credit counters
top, two wires of up to 300 um and the       791 ps      742.5 ps
allocator (grant side)
===========================================  ==========  ==========

The partition's shares count the 5% clock derate each way on its tree,
since the port budgets count from the mean arrival with no common path to
offset it (about 28 ps). They were set from routes 11 and 12 and the top's
run 3, timed through the partition's view (``runs/carnac_rtr_budgets.rst``).
Flat timing judges the whole loop.

The top's share is split between wire and logic when the first placement
gives the wire lengths. The loop gets LVT and SLVT cells within the SLVT
limit, and its slack and wire lengths are recorded with the first placement.

Timing margins
~~~~~~~~~~~~~~

- Setup uncertainty is 3% of the period (39 ps at 1,300 ps, 37.5 ps at
  1,250 ps) and hold uncertainty is 8 ps.
- OCV is 5% early and late on cells and nets, and 10% on both SRAMs, whose
  views are typical only. Every figure that rests on an SRAM is an estimate.
- The base is closed with the margin that a 4% faster clock needs on its
  worst paths, so that ECO rounds touching at most 5% of any level's
  instances can reach 1,250 ps.
- SLVT cells stay at or below 32% of the cells at each level.

VC count
~~~~~~~~

``VC_COUNT`` may be 3 to 6, and every module is written for that range. We
choose the value within it whose synthesis counts come nearest the
estimates of about 20,000 cells per partition and 18,000 cells in the top.
Any value keeps one flit a cycle per port, and at V = 6 the depth has no
margin over the credit round trip.

The counts below come from one Yosys script for every value (flat
synthesis, ABC mapping to the RVT slow-corner cells, SRAMs and clock gates as
black boxes). The top's own count is the flat total less four partitions,
and the total is one router with its four partitions.

=====  =====  ===============  ===================  ============
V      DEPTH  ``mesh_port``    ``carnac_rtr`` own   router total
=====  =====  ===============  ===================  ============
3      21     19,202           26,498               103,306
4      16     19,046           30,479               106,663
5      12     19,106           38,992               115,416
6      10     20,189           44,132               124,888
=====  =====  ===============  ===================  ============

The partition hardly moves with V, because the per-VC queues shrink as the
VCs multiply, while the top's VC allocator grows with the square of V. V = 3
comes nearest the estimates (20,000 per partition, 18,000 in the top, about
98,000 placed), so this revision is built at ``VC_COUNT`` = 3, with two
adaptive VCs and 21 entries per VC. The top stays about 8,500 cells above its
estimate, most of it in the local port, which carries a full input side with
its own nine SRAMs.

Even at V = 3 both levels stay above their estimates once mapped by the
flow's own synthesis (24,765 cells in the partition and 26,498 in the top,
``make <level>-synth``). The planned size is therefore corrected to about
25,000 cells per partition and 26,500 in the top, about 126,500 for the
router with its four partitions. The locked cell limits (40,000 and 36,000)
are ceilings at twice the first estimates and still hold both levels.

RTL freeze
----------

The RTL is frozen at its state in commit ``bae9c50`` (the second review's
cases R12 to R17); the commit that adds this section declares it. The
partition's clock tree, routing and the constraints' budgets may still
change, the RTL only for a reason named in its commit: a report, a review
case or a failing test. Coverage runs in CI from the freeze on.


Model checking
--------------

The link protocol and the allocation pipeline are model checked with rumur
(``make -C model model``, run outside CI). The verifiers are compiled with
``-O2 -mcx16`` and run on four threads, and each finished within two minutes
on our machine. Deadlock freedom is checked as a liveness property: from
every reachable state a quiet state can still be reached (in the link model
without any further reset or change of ``alive``). A stuck state would not
show as a deadlock otherwise, because the environment can always idle.

================  ==========  =====================================================
model             states      properties
================  ==========  =====================================================
``link.m``        2,583,536   wormhole order, ownership, no overflow, counters
                              within the depth, credit conservation, return to rest
``pipeline.m``    279,498     ownership of output VCs, route conformance, no flit
                              without a credit, table and candidate agreement,
                              every flit leaves
================  ==========  =====================================================

Link model
~~~~~~~~~~

``link.m`` is the message model of one direction of a link: the output side
of the sender with its crossbar register and its top's VC busy flags, and
the input side of the receiver. Each end can be reset or have its link
disabled and enabled at any time. Flits, credits and ``alive`` changes travel
on two ordered wires of up to three messages each. A message that a state
does not expect is an error.

Decisions we made to write it:

- Two VCs of depth 2, packets of one or two flits, and a packet number
  modulo 2 per VC to check order.
- The wires are ordered because flits, credits and ``alive`` travel through
  fixed register stages of one clock.
- An end stays down for longer than the round trip of the link. The model
  lets an end come back only when nothing sent before it went down is still
  on the wires or in the crossbar register. In the router this holds
  because an end comes back only by a register write through the
  synchronizers or after a reset, both many cycles.
- A reset leaves each end's view of the other end's ``alive`` as it was,
  because the sampling register reloads from the wire while its own
  ``alive`` is still low.
- After its checks at the write, the receiver's buffer is a count, and the
  receiver may send any flit on at any time.
- Credit errors and overflows are errors in the model, since both ends
  follow the rules.

The model leaves out the other direction of the link, the data and the code,
the drop of route faults, the local port, and the single write port of the
input buffer. The last is why the close rule below holds back every VC and
not only the closing one.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` is the VC and switch allocation of one router, cycle by
cycle, with its allocation tables, busy flags, credit counters,
``sa_credit_avail`` registers, candidates with the ``va_grant`` handshake,
wait counters and eligibility, and the grant and accept pointers. It has
three ports and two VCs (VC 0 adaptive, VC 1 escape) of depth 2. Output 0
feeds a neighbour whose buffer feeds input 1, so VC 0 of input 1 and the
neighbour form a ring. The local port injects packets that make two laps of
the ring and leave through the local output. Two inputs collide on output 0
and on the escape VC of output 0, and input 1 can be granted by two outputs
at once.

Decisions we made to write it:

- The stages between a switch grant and the next buffer write are
  collapsed. A flit switched at an edge is in the neighbour's buffer at that
  edge, and a head written at an edge is a candidate at once (the bypass).
- The neighbour is not an allocator. It has one entry per VC, sends as soon
  as input 1 has room (escape VC first), and returns its credit at that edge.
- The escape VC of input 1 always leaves through the local output, which
  stands for the rest of an up*/down* path that drains. The deadlock freedom
  of up*/down* itself is not checked here.
- Every head has one productive output, so rotation over outputs is not
  exercised. The local network interface uses VC 0 only.
- Thresholds are small: ``QL_TH`` = 1, ``WT_TH`` = 0, ``T_OUT`` = 1.

The model leaves out route faults and drops, table writes and route-pending
heads, links going down, poison, and throughput.

Findings
~~~~~~~~

Each finding changes a rule that *Carnac-RTR interface* leaves open or states
too loosely. Each fix is a constant in its model, and setting it to false
gives the trace described under Test scenarios.

1. A packet that is open on an output VC when the link goes down must be
   discarded up to and including its tail even if the link comes back
   first, and its VC keeps reporting credit until then. Otherwise the rest of the packet leaves
   headless on the new link (``SINK_TO_TAIL`` in ``link.m``).
2. The output side must decide at the switch grant, from the link state of
   that cycle, whether a flit is sent or discarded, and the flit must follow
   that decision. A flit granted while the link was down and reaching the
   output register after it came up is otherwise sent with no credit
   (``DECIDE_AT_GRANT``).
3. While any close is pending, the input side must return no credit on any
   VC. Otherwise the credit for the first freed entry goes out before the
   poisoned tail is written, and the sender can fill an entry that the close
   takes or start a new packet before the close (``CLOSE_BEFORE_CREDIT``).
   Holding back only the closing VC fixes the model, but in the router the
   close also needs a cycle of the single buffer write port, which flits on
   the other VCs could take in every cycle.
4. ``sa_credit_avail`` must be loaded from the counter value after the edge's
   spend and return. Loaded from the counter before the edge, it still shows
   a credit in the cycle after the last one was spent, and the next flit of
   the packet is switched without one (``AVAIL_FROM_NEXT_COUNT`` in
   ``pipeline.m``).
5. The credit rule for adaptive VCs is what breaks the ring. With adaptive
   VCs offered without a credit, the model deadlocks in the R1 case of
   *Carnac-RTR design review* (``ADAPTIVE_NEEDS_CREDIT``). With the rule it
   recovers through the escape VC.

As a check of the pipeline model itself, we let the top take candidate 0 in
every cycle regardless of ``va_grant``. The model then allocates one head
twice and fails the table agreement invariant within 155 states.

Test scenarios
~~~~~~~~~~~~~~

Each trace becomes a scenario of ``test=corner_cases``. The sizes are the
router's, so "full" means DEPTH flits.

- **Open packet across a short down period (finding 1).** Let the head of a
  multi-flit packet leave on a mesh output and hold its body back at the
  input that feeds it. Take that link's ``link_d_in_alive`` low and, after
  the router has seen it, high again, and only then deliver the body. Expect
  the rest of the packet, tail included, to be counted as sunk and nothing
  to leave on that VC before a new head. Repeat with the link taken down
  before the head is switched and brought back before the tail arrives.
- **Grant in the cycle the link comes up (finding 2).** Queue packet Q behind
  a streaming packet P in one input VC so that Q is allocated to a mesh
  output ahead of its turn. Take that output's ``link_d_in_alive`` low, and
  time P's tail so that Q's head is switched in the cycle in which the link
  comes up again. Expect Q to be sunk to its tail, or sent only against
  returned credits, and no flit on the link while the router holds no
  credit for its VC.
- **Close against the first free entry (finding 3).** Fill a VC of a mesh
  input with an open packet and hold back the credits of the output it goes
  to. Clear and set that port's ``LINK_LIVE`` while the VC stays full, then
  return one credit downstream so that one entry frees. Expect the poisoned
  tail to take that entry, no credit on any VC of the port before it is
  written, no overflow, and no new head ahead of the close.
- **Back-to-back flits on the last credit (finding 4).** Let the receiver
  hold back credits until an output VC has exactly one, then switch a
  multi-flit packet through it. Expect the second flit to wait for the next
  returned credit and no overflow at the receiver.
- **Ring of turning packets (finding 5).** With the bench modelling the
  neighbours as a ring, fill the adaptive VCs so that every waiting head's
  adaptive output VC is free but has no credit. Expect no head to be given
  such a VC and every head to leave on the escape VC after its wait passes
  ``T_OUT``.
