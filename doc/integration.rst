Carnac-RTR integration
======================

Carnac-RTR is the five-port router of one compute tile, hardened as the
block ``carnac_rtr`` with four placed copies of the partition ``mesh_port``.
The block is a square with a notch at its southwest corner, which is left
for the tile's network interface (*Carnac-RTR specification*, Floorplan).
The router routes signals on M2 to M7 and owns M7 over its whole area. The
tile owns M8 and above, and feeds the router from there.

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
top) is counted from the M8 straps, so the tile's own drop down to them is
the tile's. The 20 um pitch follows from the top's share (*Carnac-RTR
specification*, Power). A coarser pitch raises the M7 drop between feeds as
its square, and over ``u_local``'s SRAM columns M7 alone would take the
whole top budget near 36 um.

The router draws about 540 mA per rail at the slow corner, from 339.4 mW in
top sign-off run 1 with each partition at its own 63.86 mW. A strap pair
that crosses both ``u_port_w`` and ``u_port_e`` takes about 41 mA per net,
18 mA from each partition and the rest from the logic between them.

The block's supply pins are the crossings themselves, one M7 rectangle as
tall as the M8 strap on each router strap, at the pitch and phase above
(``flow/carnac_rtr/supply_pins.tcl``).
