Carnac-RTR interface
====================

Carnac-RTR is a five-port wormhole router with credit flow control. This
note gives what is seen at the top ports of ``carnac_rtr``, at the ports of
the partition ``mesh_port`` and in the registers, with the outcome wherever
two requests meet on one address or resource. Sizes follow ``VC_COUNT``
(written V below, 3 in this revision). VC V-1 is the escape VC, VCs 0 to V-2
are adaptive. Every buffer holds 64 entries, split statically into V queues
of ``DEPTH`` = 64 / V entries (21 at V = 3, integer division, so entry 63 is unused).

Port indices are used in the table, the route and the registers:

======  =========  =========================
index   port       compass
======  =========  =========================
0       N          north, towards y + 1
1       E          east, towards x + 1
2       S          south, towards y - 1
3       W          west, towards x - 1
4       L          local network interface
======  =========  =========================

Clocks and resets
-----------------

===============  ===================================================================
signal           use
===============  ===================================================================
``clk``          core clock, 1,300 ps (base) and 1,250 ps (eco); all ports but the
                 register port are sampled and driven on its rising edge
``reg_clk``      register port clock, 10 ns, asynchronous to ``clk``. It may stop and
                 start again while no access is in flight (``reg_req`` and
                 ``reg_ack`` low)
``rst_n``        core reset, active low, taken through a two-flop synchronizer and
                 two more flops in ``clk``, so it asserts and releases at clock edges
``reg_rst_n``    register port reset, active low, same scheme in ``reg_clk``
``test_mode``    held at 1 in test; bypasses the reset synchronizers and opens
                 every clock gate
``scan_en``      mux-D scan shift enable
``scan_in``,     scan chains, ``scan_in[23:0]`` and ``scan_out[23:0]``; chains 0 to
``scan_out``     15 run through the partitions (four each, N, E, S, W), 16 to 23
                 through the top
===============  ===================================================================

Core logic resets synchronously from the delayed ``rst_n``, which reaches the
partitions on their ``rst_n`` pin, so inside a partition ``rst_n`` is a
synchronous input.

Flits and the link code
-----------------------

A flit on a mesh link is 576 bits: eight (72,64) SEC-DED codewords. Codeword
``i`` is ``data[72*i+71 : 72*i]``, with its data in the low 64 bits and its
check bits ``c[7:0]`` in the top 8 bits. Inside the router a flit is the 512
decoded data bits, word ``i`` at ``[64*i+63 : 64*i]``.

The code is an extended Hamming code. Data bit ``j`` (0 to 63) takes the
``j``-th integer, counted from 3 upwards, that is not a power of two (3, 5, 6,
7, 9, ...); call it ``pos(j)``. Check bit ``c[k]`` for ``k`` in 0 to 6 is the
XOR of the data bits whose ``pos`` has bit ``k`` set, and ``c[7]`` is the XOR of
all 64 data bits and ``c[6:0]``, so every clean codeword has even parity.

The decoder forms the syndrome ``s`` (``c[6:0]`` recomputed, XOR received) and
the parity ``p`` of all 72 bits:

===========================  ============================================
syndrome and parity          outcome
===========================  ============================================
``s`` = 0, ``p`` = 0         clean
``p`` = 1, ``s`` = 0         error in ``c[7]``; data used as received,
                             counted as corrected
``p`` = 1, ``s`` a power     error in that check bit; counted as corrected
of two
``p`` = 1, ``s`` = pos(j)    data bit ``j`` flipped back; counted as
                             corrected
``p`` = 1, any other ``s``   uncorrectable
``p`` = 0, ``s`` not 0       uncorrectable (double error)
===========================  ============================================

Word 0 of a head flit is the header:

=========  ==========  =====================================================
bits       field       meaning
=========  ==========  =====================================================
[4:0]      dest_x      destination column
[9:5]      dest_y      destination row
[10]       phase       escape phase, 0 up, 1 down
[63:11]    payload     not read by the router
=========  ==========  =====================================================

A flit whose decode finds any uncorrectable word is poisoned. The output
encoder codes word 0 cleanly and codes words 1 to 7 of a poisoned flit with
their check bits XORed with ``8'h03``, a fixed syndrome of 3 with even
parity that every decoder classes as uncorrectable. One further bit error
can make one marked word look correctable, but six stay marked, so the
poison survives. A poisoned flit keeps its data otherwise, and leaves at the
local port with ``local_out_poison`` set.

Top ports
---------

Every port below but the register port belongs to ``clk``. ``d`` is one of
``n``, ``e``, ``s``, ``w``.

====================================  =====  ===========  ==================================
port                                  dir    width        use
====================================  =====  ===========  ==================================
``link_d_in_valid``                   in     1            a flit is on the link this cycle
``link_d_in_head``                    in     1            the flit opens a packet
``link_d_in_tail``                    in     1            the flit closes a packet (both for
                                                          a single-flit packet)
``link_d_in_vc``                      in     3            VC of the flit, below V
``link_d_in_data``                    in     576          eight codewords
``link_d_in_credit_valid``            out    1            one buffer entry of one VC is
                                                          returned to the sender
``link_d_in_credit_vc``               out    3            that VC
``link_d_in_alive``                   in     1            the neighbour's port is out of reset
                                                          and enabled
``link_d_out_valid`` ...              out    as in        flit towards the neighbour
``link_d_out_data``                   out    576          encoded flit
``link_d_out_credit_valid``           in     1            the neighbour returns one entry
``link_d_out_credit_vc``              in     3            that VC
``link_d_out_alive``                  out    1            this port is out of reset, enabled
                                                          in ``PORT_ENABLE`` and live in
                                                          ``LINK_LIVE``
``local_in_valid``, ``_head``,        in     1, 1, 1, 3,  flit from the network interface,
``_tail``, ``_vc``, ``_data``                512          no code
``local_in_credit_valid``, ``_vc``    out    1, 3         entry returned to the interface
``local_out_valid``, ``_head``,       out    1, 1, 1, 3,  flit to the network interface
``_tail``, ``_vc``, ``_data``,               512, 1
``_poison``
``local_out_credit_valid``, ``_vc``   in     1, 3         entry returned by the interface
``local_in_alive``                    in     1            the network interface is out of reset
                                                          and ready
``local_out_alive``                   out    1            the core is out of reset and ``L`` is
                                                          enabled in ``PORT_ENABLE``
``reg_req``                           in     1            register request, ``reg_clk``
``reg_we``                            in     1            1 write, 0 read
``reg_addr``                          in     12           byte address, bits [1:0] ignored
``reg_wdata``                         in     32           write data
``reg_ack``                           out    1            request done
``reg_rdata``                         out    32           read data, valid while ``reg_ack``
====================================  =====  ===========  ==================================

Link and local transfers
------------------------

A sender may send a flit on VC ``v`` only while it holds a credit for ``v``,
and spends it. Packets are wormhole: on one VC the flits of a packet follow
each other from head to tail, and packets on different VCs may interleave
flit by flit. A flit with ``vc`` at or above V is dropped and counted as an
overflow.

Credits. Sender counters start at zero. While a link is up, the receiver
returns one credit for every entry of every VC that is free and not yet
credited, at most one credit a cycle, VCs served round-robin. So at start-up,
and again whenever a link comes back, the receiver announces its whole free
space. A receiver must return no credit in the first cycle in which both
``alive`` pins of its link are high, because the router as a sender may
ignore a credit returned then. The router as a receiver returns its first
credit no earlier than the third such cycle. A credit is returned for an
entry when its flit leaves the buffer (sent on or discarded). A credit that
would take a sender counter above ``DEPTH`` is ignored and counted. A flit
that arrives at a full VC is dropped and counted. The local port follows the
same rules with the network interface, which also starts at zero and gets
the local buffer's free space once the local link is up.

Link state. A mesh link is up while both ends are alive:
``link_d_out_alive`` and ``link_d_in_alive`` are both 1. ``link_d_out_alive`` is
a register, 1 when the core is out of reset, the port's bit of
``PORT_ENABLE`` is 1 and its bit of ``LINK_LIVE`` is 1. Clearing a
``LINK_LIVE`` bit therefore takes the link down at both ends, and setting it
again restarts the credits at both ends. The local link works the same way
over ``local_out_alive`` (core out of reset and ``PORT_ENABLE`` bit 4) and
``local_in_alive``, so a core reset that the network interface does not share
is seen there as the link going down. The input side samples ``in_alive``
into a register and takes the link down one edge later, so flits sent in
the first two cycles with the neighbour's ``alive`` low may still be taken,
and from the third cycle on they are ignored. No credit leaves in the three
cycles that follow a cycle in which the neighbour's ``alive``
(``link_d_in_alive``, ``local_in_alive``) is low, nor in the two cycles that
follow a cycle in which this port's own ``alive`` (``link_d_out_alive``,
``local_out_alive``) is low. A credit decided earlier may still leave in the
first cycle in which either ``alive`` is low. Either ``alive`` may fall for
any number of cycles, one included, and a sender that keeps these rules
loses no flit. When a link goes down:

- its input side ignores ``valid`` and returns no credits, and closes every
  packet that is open on any of its VCs (head received, tail not) by
  writing a poisoned tail flit with zero data into that VC as soon as the VC
  has a free entry;
- its output side takes no new packet in VC allocation, keeps reporting
  credit on every VC to the switch allocator so that packets already given to
  it keep moving, discards their flits and counts them as sunk, and holds its
  credit counters at zero, ignoring credits;
- a packet that is open on an output VC when the link goes down is discarded
  up to and including its tail, even if the link comes up again first, and
  that VC keeps reporting credit until its tail has passed;
- a flit is sent only if the link was up from its switch grant until it
  reaches the output port register; otherwise it is discarded and counted as
  sunk, and a credit it spent while the link was up is given back to the
  counter;
- while a poisoned tail is still to be written on any VC, the input returns
  no credit on any VC, also once the link is up again, so the closing flit
  takes its entry and a write cycle before a new flit can arrive;
- when the link is up again, credits start afresh as above.

Routing. Routes are computed when a head is written, and again when its
escape hop goes down before it is allocated (Route faults). Adaptive VCs may
take a productive output, that is one that moves the packet closer in x or
y, or L at the destination, whose dimension the packet's table entry permits
(``x_ok`` for E and W, ``y_ok`` for N and S; L needs no permit) and which is
up in the VC allocation cycle. A head routed while such an output was down
may therefore take it once it is up. Outputs are never the input's own port
(no U-turn). The escape VC follows the per-input escape table. A head that
falls to the escape VC stays on escape VCs to its destination. A head on an
adaptive VC whose entry permits none of its productive outputs, up or down,
requests the escape VC from the start, as if it were escape-eligible.

Firmware sets ``x_ok`` or ``y_ok`` only where the escape route from the next
router, entered through that hop, needs no U-turn. An adaptive hop therefore
never leads a packet to a router where its only way on is back, and every
head on an adaptive VC can fall to the escape VC where it stands.

Escape table. Each input (four mesh ports and the local port) has a
1,024-entry table of 8-bit entries, four to a 32-bit word. The entry for
destination ``(x, y)`` is at index ``{y, x}``, so in word ``index[9:2]``,
byte ``index[1:0]``:

=======  ============  =======================================================
bits     field         meaning
=======  ============  =======================================================
[2:0]    up_port       next hop while the packet's phase is up, 7 for none
[3]      x_ok          adaptive hops in x are permitted
[6:4]    down_port     next hop while the phase is down, 7 for none
[7]      y_ok          adaptive hops in y are permitted
=======  ============  =======================================================

Whether a hop goes down the tree is a property of the output link, so it is
kept once per router in ``DOWN_LINKS``. A packet on the escape VC with
phase 0 takes ``up_port`` and leaves with phase 1 if ``DOWN_LINKS`` marks
that output, else 0. With phase 1 it takes ``down_port`` and keeps phase 1.
A packet that takes the escape VC here from an adaptive VC counts as phase
0. The output sets bit 10 of word 0 of the head to the new phase, and a head
that leaves on an adaptive VC leaves with phase 0. Phase matters only on the
escape VC.

Route faults. The packet is dropped at the input when its head has an
uncorrectable word 0, when a local packet is addressed to this tile, or when
the escape hop for its phase (phase 0 for a head on an adaptive VC) is
larger than 4 (an unused entry), is the input's own port, or names an output
that is down. The first two are judged with the buffer write (edge 2 in the
head latency table below), the escape hop when the route is computed (edge
3). The escape hop is then judged again in every cycle until the head is
allocated, on every VC. A head allocated no later than the cycle in which
its escape hop goes down (the output's link state as the VC allocator sees
it) keeps its output VC, and if that output is down its output side sinks
the packet. Any other head whose escape hop is down is not allocated, and
once it is the oldest head not yet allocated in its VC it loses its route at
the next edge and is looked up again, as a head that lost its lookup to a
firmware access. It then leaves by the entry as rewritten, or is dropped if
that entry still names an output that is down.

The drop starts when the head reaches the front of its VC. While a drop is
pending on any VC of an input, that input requests no switch in one cycle of
every four, and at the edge that ends that cycle discards the front flit of
the dropping VC, as a switch grant does, up to and including the tail. A
drop cycle that starts at edge k discards at edge k + 1, and the credit for
that entry is in the credit output register at edge k + 2. Each dropped
packet counts once. The drop cycles come every fourth cycle whatever the
traffic. A fault takes effect at the edge after the one that stores it, so
with no other drop pending the first drop cycle of a faulted head at the
front of its VC starts one to four edges after its fault is stored.

Escape eligibility. A head at the front of an adaptive VC waits from the
edge at which it becomes the front entry (its buffer write, or the edge at
which the flit ahead of it leaves) until it is sent. The wait counts the
edges since then, so it is 1 at edge 3 of the head latency table below. It
holds at 0x10000, so every threshold, 0xFFFF included, can be passed. The
head becomes escape-eligible, one cycle after the condition holds, when the
VC holds more than ``QL_TH`` flits and the wait is above ``WT_TH``, or when
the wait is above ``T_OUT``. From then on it requests the escape VC of its
escape hop as well as the adaptive VCs. At an otherwise idle router a head
that passes ``T_OUT``, or ``WT_TH`` with the occupancy, is therefore in the
output port register at edge threshold + 8 of that table. An adaptive output
VC is offered only while it is free and holds at least one credit, so a head
is never given an adaptive VC that has no space while the escape VC could
take it.

Allocation and throughput. An output VC is given to one packet at a time
and is free again in the cycle after that packet's tail is sent. The VC
allocator also allocates the next head queued behind a packet in the same
input VC, so back-to-back packets on one input VC move at one flit a cycle.
An escape VC goes to such a queued head only while the packet ahead has its
tail at the front of the VC, holds its output VC and that output VC has a
credit available. A queued head therefore never holds an escape VC while the
packet ahead of it waits, which would let escape packets wait on each other
in a cycle although every up*/down* route is legal. Adaptive VCs are still
given to a queued head as soon as one is free with a credit. In a ring of
adaptive packets stuck in mid-packet, those heads can then reach the front
and fall to the escape VC; with the rule on every VC they stay behind the
stuck packets and only a neighbour's recovery clears the ring.

The escape VC is one per output, so it is handed on. While its owner has
its tail at the front with a credit available, the allocator may choose the
next owner. The VC passes to that packet in the cycle the owner's tail is
switched, and the new owner may request the switch in the next cycle, so
back-to-back packets on the escape VC also move at one flit a cycle. An
escape VC has at most one next owner. Each port moves at most one flit a
cycle in and one out.

Head latency. Without contention a head written into the input port
register at edge 0 is in the output port register at edge 7:

=====  ========================================================================
edge   register
=====  ========================================================================
0      input port register (``link_d_in_*`` sampled)
1      decode register: corrected data, poison, header
2      buffer write, side flops, table address
3      route stored with the entry, allocation candidate registered
4      VC allocation table
5      switch grant: buffer read address, read pointer
6      crossbar register (top)
7      encoder output, output port register (``link_d_out_*`` driven)
=====  ========================================================================

At most 8 edges are allowed. A flit arriving at edge ``t`` is readable from
edge ``t`` + 3.

Where requests meet
-------------------

================================================  =============================================
case                                              outcome
================================================  =============================================
two inputs request one free output VC in one      one is granted, round-robin over input VCs;
cycle                                             the other retries
two input VCs of one input request the switch     one is chosen round-robin; at most one flit a
                                                  cycle leaves an input
two inputs request one output in one cycle        the output grants round-robin (pointers step
                                                  up from the last accepted input); each input
                                                  accepts round-robin (pointers step down from
                                                  the last accepted output); pointers move on
                                                  accept only
firmware table write against a route lookup on    the write wins; the head is marked route-
the same table in one cycle                       pending and looked up again in a later free
                                                  cycle, a pending head at the front of its VC
                                                  before new arrivals; it is not allocated until
                                                  its route is valid
firmware table read against a lookup              as for a write
credit returned and credit spent on one output    both count; the counter moves by return minus
VC in one cycle                                   spend
credit returned at a full counter                 ignored and counted (credit errors)
flit arriving at a full VC                        dropped, credit not returned, counted
                                                  (overflow)
drop pending against switch requests              one cycle in four belongs to the drop; in the
                                                  other three the input requests as usual
link goes down in mid-packet, input side          open packets are closed with a poisoned tail
link goes down in mid-packet, output side         rest of the allocated packets discarded and
                                                  counted as sunk, up to the tail
link up again while a close is pending            no credit on any VC of the port until every
                                                  pending poisoned tail is written
body or tail flit with no open packet on its VC   dropped and counted as an overflow; its
                                                  entry stays free, so its credit is returned
flit dropped inside a stored packet (full VC)     the stored part is closed with a poisoned tail,
                                                  as for a link going down
credit returned at a full counter in the cycle    judged against the counter before the spend:
a credit is spent                                 ignored and counted
register write and read of one register           register accesses are serial; each is done
                                                  before the next request is taken
counter clear (a write) and an event of that      the counter restarts from that cycle's events,
counter in one cycle                              so no event is lost to a clear
core reset acts before the core has done the      ``reg_ack`` stays low; the access is done once
access                                            the core is out of reset, no earlier than 64
                                                  ``clk`` cycles after it leaves reset
core reset acts after the core has done the       ``reg_ack`` may still rise at one of the first
access, before ``reg_ack`` rises                  three ``reg_clk`` edges after the reset acts,
                                                  with ``reg_rdata`` as read before the reset;
                                                  the access then counts as done before the
                                                  reset (which undoes a write to any register
                                                  but ``TABLE_DATA``), and ``reg_ack`` falls as
                                                  in the next row. Without that rise the access
                                                  is done again once the core is out of reset
core reset while ``reg_ack`` is high, or          ``reg_ack`` is low again by the fourth
``reg_ack`` risen after the reset as above        ``reg_clk`` edge after the reset acts, also
                                                  while ``reg_req`` is high. If ``reg_req`` is
                                                  still high when the core starts again, the
                                                  access is done again (a read returns the
                                                  values after the reset) and ``reg_ack`` rises
                                                  again
register access during ``reg_rst_n``              ``reg_ack`` low; a request seen before the
                                                  reset may or may not have been done
================================================  =============================================

Resets
------

Power-up. Both resets are asserted together and held for at least four
``reg_clk`` cycles, so that the register front end is idle before the core
leaves reset. A core released earlier could take an undefined request from
the front end as a register write.

``rst_n`` alone (core reset). The reset synchronizer's output passes through two more ``clk`` flops, so
reset asserts at a ``clk`` edge like any other signal, and at the third
``clk`` edge after ``rst_n`` falls every core register has returned to reset: all buffers are empty, every flit held is
lost, every credit counter is zero, every link's ``alive`` and every credit
output is low, and configuration returns to reset (``PORT_ENABLE`` = 0). Input
ports ignore ``valid`` and return no credits. The escape tables keep their
contents, which are undefined after power-up, and the core keeps the data of
its last register read. A register access in flight ends as given in Where
requests meet. The neighbours see their links go down and recover as above.
After ``rst_n`` rises, four ``clk`` edges pass before the core leaves reset;
every port stays closed until firmware has written ``NODE_COORD``,
``LINK_LIVE``, the thresholds and the tables, and set ``PORT_ENABLE``. A
register request made in the first cycle after the reset ends is served.

``reg_rst_n`` alone (register port reset). The register front end returns
to idle with ``reg_ack`` low. The core, its registers and traffic are not
disturbed. A request in flight may have been done, and must be repeated.
A request made in the first ``reg_clk`` cycle after the reset ends is
served.

Register port
-------------

Four-phase handshake in ``reg_clk``: the requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` steady, the router raises ``reg_ack``
when the access is done (with ``reg_rdata`` valid for a read), the requester
lowers ``reg_req``, and the router lowers ``reg_ack``. Inputs are sampled in
``reg_clk``, the access is made in ``clk`` through two-flop synchronizers both
ways. The front end learns of a core reset only through its synchronizer of
the core's done flag, so it can still finish an access that the core did
just before the reset (Where requests meet). Unmapped addresses read 0 and
ignore writes, and are acknowledged.

=========  =================  ====  ========  ===============================================
address    name               type  reset     fields
=========  =================  ====  ========  ===============================================
0x000      ``PORT_ENABLE``    RW    0         [4:0] enable N, E, S, W, L
0x004      ``LINK_LIVE``      RW    0         [3:0] link N, E, S, W may carry traffic
0x008      ``NODE_COORD``     RW    0         [4:0] x, [12:8] y of this tile
0x00C      ``QL_TH``          RW    DEPTH/2   [5:0] occupancy threshold
0x010      ``WT_TH``          RW    24        [15:0] wait threshold, cycles
0x014      ``T_OUT``          RW    128       [15:0] timeout, cycles
0x018      ``LINK_STATUS``    RO    0         [3:0] link up N, E, S, W; [7:4] ``link_d_in_alive``
0x01C      ``DOWN_LINKS``     RW    0         [3:0] an escape hop through N, E, S, W goes down
                                              the tree
0x020      ``TABLE_INDEX``    RW    0         [7:0] table word, [10:8] input port 0 to 4
0x024      ``TABLE_DATA``     RW    \-        write: writes the word at ``TABLE_INDEX``;
                                              read: reads that word; with an input port
                                              of 5 to 7, reads 0 and ignores writes
0x100 +    counters           WC    0         [15:0], saturating; any write clears, a
0x20 port                                     read does not clear; port 0 to 4, counter
+ 4 cnt                                       0 to 5 below
=========  =================  ====  ========  ===============================================

======  ==================  ===================================================
cnt     name                counts
======  ==================  ===================================================
0       corrected           words corrected by the decoder (0 at L)
1       uncorrectable       words found uncorrectable (0 at L)
2       route drops         packets dropped for a route fault
3       overflow            flits dropped at a full VC or with a bad VC
4       credit errors       credits ignored at a full counter (output side)
5       sunk                flits discarded by the output side of a down link
======  ==================  ===================================================

Counters 0 and 1 count the words of every flit that the input takes while
its link is up, also of a flit that it then drops (bad VC or full VC).

The thresholds satisfy the QDAR relations (Section 3.1 of the QDAR paper):
``QL_TH`` at most the VC depth, ``WT_TH`` at most (``QL_TH`` + depth) flits of
link time, ``T_OUT`` above ``WT_TH``. Firmware that writes other values gets
what it wrote.

``LINK_STATUS`` bits [7:4] are the neighbours' ``link_d_in_alive`` pins as
sampled in ``clk`` one core cycle before the read (``reg_core.sv``,
``in_alive_q``): the pins come from the die's four edges, and read straight
into the read data they missed the cycle (top run 11's global route, -9.2
ps). The access starts several core cycles after ``reg_req`` rises (the
synchronizer and the settle cycle), so a read still returns the pins' state
from after its request.

Partition ports
---------------

``mesh_port`` serves one compass port. It has ``clk``, ``rst_n``
(synchronous, from the top's synchronizer), ``scan_en``, ``test_mode``,
``scan_in[3:0]`` and ``scan_out[3:0]``, the link ports of the top with the
prefixes ``link_in_`` and ``link_out_``, and the groups below. Vectors marked
V hold one field per VC, VC 0 in the low bits. Every output is a register
unless marked comb.

=============================  ====  ==========  ==================================================
port                           dir   width       use
=============================  ====  ==========  ==================================================
``cfg_port_id``                in    3           0 to 3, this port's index (a tie at the top)
``cfg_node_x``, ``_y``         in    5, 5        ``NODE_COORD``
``cfg_enable``                 in    1           this port's ``PORT_ENABLE`` bit
``cfg_link_live``              in    1           this port's ``LINK_LIVE`` bit
``cfg_out_up``                 in    5           each output is up (top's view), for the escape
                                                 hop fault and the candidates
``cfg_down_links``             in    4           ``DOWN_LINKS``
``cfg_ql_th``                  in    6           ``QL_TH``
``cfg_wt_th``, ``cfg_t_out``   in    16, 16      ``WT_TH``, ``T_OUT``
``cfg_tbl_req``                in    1           one-cycle table access request
``cfg_tbl_we``                 in    1           write
``cfg_tbl_addr``               in    8           word
``cfg_tbl_wdata``              in    32          data
``cfg_tbl_ack``                out   1           access done, two edges after the request
``cfg_tbl_rdata``              out   32          read word, with ``cfg_tbl_ack``
``cfg_cnt_clear``              in    6           one-cycle clear per counter
``cfg_cnt``                    out   6 x 16      counters 0 to 5, counter 0 low
``cfg_link_up``                out   1           link up (both ends alive)
``va_req_valid``               out   V           candidate 0 of each input VC: the oldest head
                                                 not yet allocated, route valid, no fault,
                                                 escape hop up
``va_req_mask``                out   V x 5       its productive outputs, on an adaptive VC only
                                                 those that the entry permits
``va_req_esc_port``            out   V x 3       its escape hop
``va_req_eligible``            out   V           it is at the front and escape-eligible
``va_next_valid``              out   V           candidate 1: the head after candidate 0
``va_next_mask``               out   V x 5       its productive outputs, on an adaptive VC only
                                                 those that the entry permits
``va_next_esc_port``           out   V x 3       its escape hop
``va_grant``                   in    V           one candidate of the VC was allocated in the
                                                 previous cycle (top register)
``sa_front_valid``             out   V           the front entry holds a flit that may be sent
``sa_front_tail``              out   V           that flit is a tail
``sa_grant``                   in    V           comb from the top: the front flit of this VC is
                                                 sent; at most one bit set
``sa_credit_avail``            out   V           output side: after this edge's spend and return
                                                 the output VC holds a credit, or its flits are
                                                 discarded (link down, or a packet sunk to its
                                                 tail)
``sa_out_grant_valid``         in    1           comb from the top: a flit was switched to this
                                                 output this cycle
``sa_out_grant_vc``            in    3           its output VC
``xbar_rd_data``               out   512         buffer read data, from the SRAMs, in the cycle
                                                 after ``sa_grant``
``xbar_rd_head``, ``_tail``,   out   1 each      side bits of that flit, registered at the grant
``_poison``, ``_esc_down``                       edge; ``esc_down``: the escape hop goes down
``xbar_tx_valid``              in    1           crossbar register towards this output
``xbar_tx_head``, ``_tail``,   in    1 each
``_poison``, ``_phase``
``xbar_tx_vc``                 in    3           output VC
``xbar_tx_data``               in    512         data; the encoder writes ``phase`` into bit 10
                                                 of word 0 of a head
=============================  ====  ==========  ==================================================

VC allocation handshake. The top takes candidate 0 of input VC ``v``, or
candidate 1 in a cycle when ``va_grant[v]`` is high, because the partition
moves its candidates on one edge after the top's register shows the grant.
The partition advances its candidates by exactly one for each cycle that
``va_grant[v]`` is high. The top allocates at most two packets per input VC
ahead of its tail (the packet at the front and the next), and frees an output
VC when its tail is switched. The next packet is given an escape VC only
under the rule of Allocation and throughput above, which the top judges from ``sa_front_valid``,
``sa_front_tail``, its table and ``sa_credit_avail``. An input VC that is
given an escape VC still owned by another packet does not request the
switch for it until that owner's tail has been switched.

Switch loop. In one cycle the top ANDs ``sa_front_valid`` with its
allocation table and the output's ``sa_credit_avail``, grants and accepts,
and drives ``sa_grant`` back to the input and ``sa_out_grant_*`` to the
output. At that edge the input captures the buffer read address and moves
its read pointer, and the output side decrements the counter. This cycle
crosses the partition boundary twice and is the design's critical loop.
