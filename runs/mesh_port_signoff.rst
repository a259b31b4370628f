Partition sign-off, run 1
=========================

.. image:: mesh_port_final.png
   :width: 320

The routed partition of route 6 (SRAMs blue, flops red, buffers and
inverters green, other cells and fill grey; ``place_picture.tcl`` with
``PICTURE_STAGE=6_final``).

We ran ``signoff run signoff/mesh_port.toml --record`` on the GDS of
route 6 (flow of commit ``e22c984``) with the bench of ``7cb15f2``. The
verdict is FAIL: 24 checks pass, three fail (``ir``, ``slack``,
``electrical``), and six do not apply (no frozen table, no antenna rules in
the kit, no rebuilt view, no hardened block inside, no goal with a bound,
no fault list). The row is in ``runs/signoff.csv``.

Figures
-------

===========================  =====================================================
die, core                    105.84 um square, 103.68 um square core
cells                        29,080 placed (24,765 synthesized), 3,933.4 um2
utilization                  58.1% with the SRAMs (2,223.8 um2); target 52%
wire                         285,963 um, 343,687 vias, 0 router violations
setup, slow (func)           -40.8 ps, 108 of 8,086 endpoints, -2.151 ns in all
setup, typical / fast        +23.9 ps / +55.4 ps
hold, worst                  +0.8 ps (shift, fast), +2.7 ps (func, fast)
clock                        latency 268.6 ps (slow), skew 34.3 ps, port skew 20.0 ps
power (workload, SS)         63.9 mW, of which the SRAMs 53.8 mW
IR drop                      1.57% VDD, 1.60% VSS (limit 1%), at the SRAMs
DRC, LVS                     0 violations (36 of 121 windows), 0 shorts, 0 opens
mutants                      90% (27 of 30), control 95% (19 of 20)
coverage                     100% of lines, 99.3% of branches
SLVT share                   14.8% of cells, 12.5% of cell area (own check)
===========================  =====================================================

An earlier run on the same GDS with the bench of ``8bba0d3`` also failed
``gatesim`` (24 of 24 runs, all at cycle 1), ``mutants`` (80%) and
``structure`` (``va_req_eligible[2]`` constant); ``7cb15f2`` and ``8bba0d3``
fixed the bench and listed the escape VC's constant bit.

Misses
------

- ``slack``: every failing path starts at a grant input (``sa_grant``,
  ``sa_out_grant_vc``) and ends at an SRAM read address or enable, a fill
  counter or the front-tail flop. The input delay counts from the mean
  clock arrival at the port registers (about 290 ps, late), while these
  registers and SRAMs are clocked at 239 to 218 ps (early). OCV on both
  ends of the tree and 24 ps of skew take the 50 ps that the ideal-clock
  budget did not hold back. At the top, the same grant paths have +52.2 ps
  at global route (``probe`` of the top's ``5_1_grt``), so the loop itself
  has about 11 ps at 1,300 ps; the budget split, not the loop, misses.
- ``ir``: each buffer SRAM draws about 6.3 mW (10 mA) through its M4 bars,
  and only one M5 strap of each net crosses an 8.36 um wide SRAM (5.4 um
  pitch). A trial with M5 straps at 2.16 um over the SRAMs (four per net)
  is in ``mesh_port_route.rst``.
- ``electrical``: the chains' last flops drive ``scan_out[0..3]`` with no
  buffer. ``scan_stitch.tcl`` puts one there since ``8bba0d3``; route 6 is
  older.

The own checks on ``6_final`` (``make mesh_port-dft-layout
CHECK_STAGE=6_final``) pass: four chains of 927 flops shift 991 bits each,
no control output is unknown after reset in the four-state simulation, and
the SLVT share is 14.8%.
