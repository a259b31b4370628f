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
