mesh_port clock tree, first attempts
====================================

Fast corner for hold, slow for setup, 5% OCV, 8 ps hold and 39 ps setup
uncertainty, placement parasitics with the clock wires at M5's resistance,
four threads. The clock tree step runs TritonCTS, reads the SDC again so
that the port budgets follow the tree (``flow/common/cts_post.tcl``), and
repairs setup and then hold.

SRAM clock pins on the register tree
------------------------------------

The first run took the nine SRAMs' clock pins off the clock net before the
tree and hung each on the nearest leaf that reaches the clock port through
buffers alone. Hold repair stopped at the resizer's buffer limit::

  [INFO RSZ-0032] Inserted 5844 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  final | ... | -151.535 | -32414.480 | u_input.g_buffer[6].u_buffer.u_macro/raddr_in[2]

The read address comes from the ``sa_grant`` pins, whose minimum delay is 0
from the mean arrival at the port registers, and the chosen leaves clocked
the SRAMs up to 100 ps after that mean. In the partition the SRAM read data
leaves by ports and no flop captures it, so the SRAMs now stay on the tree
builder's own macro tree (``CTS_SRAMS_ON_REGISTER_TREE`` is set only at the
top, whose local port captures SRAM data in flops).

Stock macro tree
----------------

With the SRAMs on the macro tree, 2,004 endpoints missed hold before repair,
worst -86.3 ps and -48.1 ns in all, and repair again stopped at the limit
(5,889 buffers, -34.6 ps left on an SRAM read enable). The paths show the
cause in the tree, not in the logic. One level-3 buffer of the register tree
drives twelve leaf buffers on 61.7 fF::

  24.3  195.7 ^ clkbuf_3_6_0_clk_regs/Y (BUFx24_ASAP7_75t_L)   fanout 12, 61.7 fF
  55.8  251.5 ^ clkbuf_leaf_75_clk_regs/Y (BUFx24_ASAP7_75t_L)
   1.1  252.6 ^ u_output.g_credit[1].count[3]$_SDFF_PN0_/CLK

while a near leaf takes 19 ps and the flops behind the four clock gates are
clocked at about 185 ps. Registers a scan link or a port apart are so up to
90 ps apart, and every direct path between them (scan inputs, the
``scan_in`` ports, the SRAM write data from the decode register) needs
buffers. Seven settings of the tree builder were read at the same point
(cluster size and diameter 12 and 20 um, 8 and 15 um with level balancing,
10 and 25 um in two clustering levels, buffer distance 25 um,
obstruction-aware, level balancing alone, no insertion delay) on the
partition before the review changes: the worst hold ranged from -77 to
-169 ps, and four of them gave the stock tree's -86.6 ps exactly.

Repair with a higher buffer limit
---------------------------------

On the partition after the review changes (RTL with the permits and the
queued-head rule, share 280 ps), the limit was raised to 40% of the
instances to get the first full pass through routing. Hold went from
-103.7 ps and -64.5 ns to -57.7 ps and -2.46 ns, for 9.2% more area, and the
last endpoints are the SRAM read enables and addresses, where the grant's
setup share leaves no room for delay.

That database could not be routed. Repair had taken the partition from
27,530 to 35,545 cells, and global routing stopped with congestion::

  post-tree setup  worst slack max -30.71, tns max -341.89
  post-tree hold   worst slack min -56.35
  M3  305059  226643  74.29%  1 / 10 / 2251
  Total  1200590  639539  53.27%  21 / 20 / 6342
  [ERROR GRT-0116] Global routing finished with congestion.

against 39.7% use and no overflow at placement.

Clock trunk (this session)
--------------------------

Runs on the placed partition of the review RTL (27,480 cells after the
tree), read after legalisation and before repair, with M5's wire values
for the clock. Arrivals are the latest rising arrival at each register's
clock pin, fast corner; the figures below come from the debug copies of
``flow/common/clock_trunk.tcl`` and ``clock_balance.tcl`` that were
committed.

The registers are 1,572 ungated flops and four clock gates with 519 to 546
flops each. ``clock_trunk.tcl`` splits the ungated flops by halving along
the longer side into three groups of 524, about a gate's size, and gives
the tree builder the three tap nets and the four gated nets
(``-clk_nets``), so that each branch is built alone over a compact area.

=====================================  ================  ============  ======================================
trunk                                  register spread   hold before   what it showed
                                       (fast, ps)        repair (ps)
=====================================  ================  ============  ======================================
taps on one trunk net from the port    137 to 331        -191.5        the trunk got wire buffers (53 and
                                                                       46 ps) and 86 fF; branch means 143
                                                                       to 320 ps
hub, one branch buffer each            185 to 255        -220.7        SRAMs on one branch buffer: 17 clock
                                                                       pins, 448 fF, 716 ps of slew
SRAM branch built by the tree builder  175 to 255        -87.4         eight SRAM pins on one BUFx24, 200 fF
one buffer an SRAM, on the hub         not read          -71.2         SRAMs 127 ps ahead of the reference
                                                                       register at the slow corner: setup
                                                                       -113.8 ps at the read enable
SRAM buffers above leaves, balanced    p5 209, p95 240   -80.7         gates x4; branch means 183.7 to 188.0
                                                                       ps after 10 delay buffers; hold misses
                                                                       left are port inputs (576 link
                                                                       inputs at -62.9) and scan links
=====================================  ================  ============  ======================================

The stock tree had spread the same registers over about 90 ps. In the flow
(``make mesh_port-cts``) repair with the HB delay cells freed inserted 1,754
hold buffers where the stock tree took 5,844 to 8,015, and left -20.2 ps of
hold on an SRAM read address and -38.0 ps of setup on the grant paths.

The SRAM read enable then showed why the grant's inputs could not close:
after global routing the same enable missed hold by 19.1 ps at the fast
corner and setup by 16.2 ps at the slow one. The SRAM needs 50 ps of setup
and 50 ps of hold, the path took 75 ps fast and 195 ps slow, and 5% OCV on
each side of a 300 ps tree eats the rest. The top's shortest path to a
``sa_grant`` pin is 103 ps at the fast corner, so the partition now counts
on a minimum input delay of 40 ps on the grants (``grant_min`` in
``constraints/budgets.tcl``; the top's own timing holds its side, since the
partition's view carries the hold checks of the grant pins).

Open
----

- The register tree needs an even fan-out below the H-tree (a trunk of our
  own, or leaves driven from more level-3 points) so that its skew falls to
  the 30 ps that the port registers also need; hold repair cannot close it.
- The SRAM read clocks must then sit at the mean register arrival, where
  both the grant's setup and the SRAMs' 50 ps of hold are met.
