Top IR drop: bump plan study
============================

The top's worst static drop sits in ``u_local``'s SRAM strip. Sign-off run
1 read 15.0% on VDD and 27.2% on VSS there, against the locked 2.0%. The
grid of ``dadad88`` (denser M6 and M7 bands) took the flow's own analysis
from 23.5% and 43.5% to 8.1% and 17.0%, and every layer of M1 to M7 near
its densest gave 5.3%. This study moved the bump sites and the M7 straps
under them.

Method
------

``carnac_rtr_ir/loop.tcl`` removes the grid of a placed top, builds a
candidate grid and bump plan, and solves both rails with
``analyze_power_grid`` at 0.63 V (slow corner supply). Each partition is
charged 64 mW and each SRAM its Liberty power plus the stated 2.0 or 1.2
mW. The placed database was ``topL``'s ``3_place.odb`` (flow of
``54a2656``). A run takes 7 to 9 minutes and 4.6 GB at four threads.
The solver also adds each SRAM's Liberty power to the power it is given,
so these runs charged it twice; the loop gives only the difference since
the M8 supply study (``carnac_rtr_supply.rst``).

::

   PDN=runs/carnac_rtr_ir/pdn_b9.tcl BUMPS=runs/carnac_rtr_ir/bumps_b9.tcl \
   OUT=/tmp/b9 ODB=build/flow/carnac_rtr/results/3_place.odb \
   MESH_PORT_VIEWS=build/flow/mesh_port/results \
   openroad -no_init -threads 4 -exit runs/carnac_rtr_ir/loop.tcl

This analysis has read about 1.55 times sign-off's figure at the SRAM strip
(run 1's grid), so a loop figure under 3.0% is the aim. The track share is
the share of free routing tracks that the grid takes, die-wide.

Results
-------

=====  ==========================================================  ======  ======  ========  ========
run    change                                                      VDD     VSS     M7 share  M6 share
=====  ==========================================================  ======  ======  ========  ========
b0     present ``pdn.tcl`` and ``bumps.tcl``                       8.06%   16.94%  39.7%     14.9%
b1     bump lattice origin at (17.1, 16.0) um                      12.57%  11.71%  39.7%     14.9%
b2     b1, M7 as seven pairs under each bump column, one between   8.66%   9.43%   30.5%     15.0%
b3     b2, rows from y 24.2 um                                     8.13%   9.03%   30.5%     15.0%
b5     b3, M6 at 5.4 um pitch, M7 fill pairs every 10 um,          7.51%   5.37%   38.7%     20.2%
       ``u_port_n``'s sites on its pin centre line
b6     b5, south-arm columns between the SRAM columns,             4.33%   7.23%   41.5%     29.4%
       south-arm M6 at 1.35 um
b8     b6, ``u_port_e``'s sites on its centre line, M7 over the    3.37%   6.58%   43.9%     29.5%
       whole SRAM strip
b9     b8, rows from y 11.5 um                                     3.46%   4.87%   43.9%     29.5%
=====  ==========================================================  ======  ======  ========  ========

From b5 on, a run changed more than one thing, and the effects were told
apart by where the drop moved on the map, not by separate runs. b9's
scripts are ``pdn_b9.tcl`` and ``bumps_b9.tcl`` here: 77 sites at 40 um
with 16 um pads, each pad on seven M7 strap pairs of its net.

What limits it
--------------

Both rails peak at the bottom of the SRAM strip in b9::

   VSS  30.7 mV  4.87%  (177.1, 16.1)  u_local.u_input.g_buffer[0]
   VSS  29.2 mV  4.63%  (202.3, 16.1)  u_local.u_input.g_buffer[4]
   VDD  21.8 mV  3.46%  (177.1, 46.3)  u_local.u_input.g_buffer[1]

- The strip is 41 um wide between the notch and ``u_port_s``, so one bump
  column fits over it, and each rail gets a site every 80 um along it.
- The next column east lands over ``u_port_s``, whose obstruction cuts the
  core's M6 away, so it can't feed the strip (b2).
- The partitions are no longer the limit (4 to 16 mV, from 50 mV on
  ``u_port_w`` and ``u_port_e`` in b0).

More sites over the strip are needed: a finer pitch there, or a floorplan
with room for two columns over it.

Not checked
-----------

- b9 has not been through sign-off, and the 1.55 ratio was measured on an
  older grid.
- Routability and DRC of b9 were not checked. It takes 44% of M7 and 30%
  of M6 die-wide, and 65% of M7 over the strip. At ``topM``'s global route
  the top's signals took 7.7% of M7's and 13.2% of M6's global-route capacity.
- b9 is not in the flow, and ``make signoff`` of this pass ran on the grid
  of ``dadad88``.
