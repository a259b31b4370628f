Top supply from the tile's M8
=============================

The router now takes its supply from the tile's M8 grid instead of a bump
array. VDD and VSS straps run east to west every 20 um, and every crossing
of an M8 strap with a top M7 strap of its net is one small M7 supply pin
(``flow/carnac_rtr/supply_pins.tcl``, which replaces ``bumps.tcl``). The
derivation of the pitch is in *Carnac-RTR specification*, Power, and the
tile's side in *Carnac-RTR integration*, Supply.

Method
------

The top's figures come from ``carnac_rtr_ir/loop.tcl`` on the placed top of
the 112.86 um partition (die 441.5 um), with the grid of ``pdn.tcl`` and the
crossing pins as its ``BUMPS`` script::

   PDN=flow/carnac_rtr/pdn.tcl BUMPS=flow/carnac_rtr/supply_pins.tcl \
   OUT=build/loop/s4 ODB=build/top/3_place.odb \
   MESH_PORT_VIEWS=<partition results> \
   openroad -no_init -threads 4 -exit runs/carnac_rtr_ir/loop.tcl

The solver adds every instance's Liberty power to the power it is given, so
the loop used for the bump study charged each SRAM its Liberty power twice
(6.3 mW became 10.6 mW for a ``fakeregfile_64x64``). The loop now gives a
macro only the difference. A run takes about 9 minutes and 4.7 GB.

The partition's figure comes from its placed database with 64 mW spread as
placed. ``carnac_rtr_supply/partition_power.tcl`` gives the SRAMs their
Liberty power plus the stated 2.0 or 1.2 mW (53.6 mW in all, against
53.8 mW in the partition's first sign-off, ``mesh_port_signoff.rst``) and
shares the rest among the cells by area.
``carnac_rtr_supply/partition_ir.tcl`` then solves without Liberty, fed at
the points of ``signoff/mesh_port.sources.toml`` through a voltage source
file (``analyze_power_grid -vsrc``), or over the whole M6 pins with
``FEED=pins``::

   ODB=build/mesh_port/3_place.odb OUT=build/mp openroad -no_init -exit \
     runs/carnac_rtr_supply/partition_power.tcl
   FEED=points ODB=build/mesh_port/3_place.odb OUT=build/mp \
     SOURCES=signoff/mesh_port.sources.toml openroad -no_init -threads 4 -exit \
     runs/carnac_rtr_supply/partition_ir.tcl

The track share is the share of the free M6 and M7 tracks that the grid
takes (``carnac_rtr_supply/tracks.tcl``). M6 over the partitions is not
free.

Top
---

=====  ================================================  =====  =====  ===================  ========  ========
run    grid and feed                                     VDD    VSS    worst (mV)           M7 share  M6 share
=====  ================================================  =====  =====  ===================  ========  ========
s1     M8 at 20 um; M6 and M7 at 10.8 um, partition      3.44%  2.90%  21.7 g_buffer[0]     15.0%     7.1%
       pairs at 5.4 um
s2     s1, M7 pairs at 5.4 um over the SRAM strip        2.89%  2.27%  18.2 u_port_e        16.0%     7.1%
s3     s2, VDD on each partition's centre line           1.83%  1.76%  11.5 g_buffer[4]     16.1%     7.1%
s4     s3, M7 pairs at 2.7 um over the SRAM strip        1.57%  1.63%  10.2 u_port_n        18.2%     7.1%
s5     s4, M8 at 30 um                                   1.89%  2.44%  15.4 u_port_n        18.2%     7.1%
s6     s4, M8 at 40 um                                   3.03%  2.65%  19.1 u_port_w        18.2%     7.1%
s4o    s4, SRAMs charged their Liberty power twice       1.96%  2.01%  12.7 g_buffer[4]     18.2%     7.1%
=====  ================================================  =====  =====  ===================  ========  ========

s4 is the grid in the flow. Its worst spots are the partitions (9.9 mV VDD
at ``u_port_e``, 10.2 mV VSS at ``u_port_n``), then the SRAMs (7.3 and
7.5 mV at ``g_buffer[4]``). The bump study's b0 grid took 39.7% of M7 and
14.9% of M6 by its own count. s4o is s4 with the loop's old charging, under
which the bump study measured its ratio of about 1.6 to sign-off; there the
SRAMs lead with 12.4 and 12.7 mV.

- The analysis feeds a partition's current in at the middle of each of its
  M6 pins, on its vertical centre line, and the first symmetric straps stood
  3.2 um (VDD) and 2.2 um (VSS) from it. That length of the partition's M6
  read as top drop: 18.2 mV on VDD in s2, 9.9 mV once a VDD strap ran on the
  centre line with VSS 1.088 um beside it (s3).
- ``u_local``'s SRAMs draw 10 mA each from an 8.36 um column. With the
  core's 10.8 um M7 the bottom SRAM read 21.7 mV (s1), with 5.4 um 11.5 mV
  and with 2.7 um 7.3 mV. The derivation expects the last step to save
  3.8 mV on M7, and it saved 4.2 mV.
- At 30 um the partitions' VSS rises to 15.4 mV and at 40 um VDD to 19.1 mV,
  so the tile's pitch stays at 20 um.

The M7 straps over a partition belong to its macro grid, which cuts the
core's M7 over it. pdngen trims them to the partition's pins, so at first
each partition hung on the M8 alone, and ``check_power_grid`` failed both
nets (PSM-0069) with all four partitions' pins unconnected.
``port_links.tcl`` carries each strap past the partition's upper and lower
edges to the nearest core M6 strap, 286 links in s4, and both nets then
pass. On s4's grid ``scripts/check_port_feed.tcl`` finds every copy's 441
VDD and 420 VSS crossings where the sources file has them.

Partition
---------

==================================  ==================  =====  =====
feed                                cells' power        VDD    VSS
==================================  ==================  =====  =====
whole M6 pins                       by area             0.68%  0.67%
crossings, pairs at 10.8 um         by area             1.29%  1.21%
crossings, pairs at 5.4 um          by area             0.82%  0.83%
crossings of s4                     by area             0.84%  0.85%
crossings of s4                     by own estimate     1.04%  1.37%
whole M6 pins                       by own estimate     1.00%  1.36%
==================================  ==================  =====  =====

Fed at the crossings of s4, with the cells' power spread by area, the
partition reads 0.84% and 0.85% against its 1.0%, at the buffer SRAMs. With
10.8 um pairs the top's straps left the SRAM columns 5 um from a feed, which
read 1.29%. With the cells' own power estimate at the default activity, a
cluster of XOR cells near (56.4, 89.6) um reads 8.6 mV on VSS whatever the
feed. Sign-off route 10 read 0.84% over the whole pins on its workload.

Not checked
-----------

- Sign-off's ``ir`` and ``grid`` checks have not run on the new grid, on
  either level. The partition's run reads the new sources file only at its
  next sign-off.
- Routability and DRC of the grid were not checked. It takes 18.2% of the
  top's M7, and the links and the strip pairs add M7 where the top's own
  signals route. The links were placed only where they keep 0.1 um from
  every M7 shape of the other net.
- The loop's figure has not been compared with sign-off's on this grid; the
  earlier ratio of about 1.6 was measured with the SRAMs charged twice.
- The tile's M8 straps and V7 arrays are not in the analysis: the crossings
  are held at the supply.
