Placement with timing repair
============================

Netlist of the RTL at commit 04db1a1 (52,551 cells), functional setup at
the slow corner, ideal clocks, wires estimated from placement, 5% OCV and
30 ps uncertainty. Figures rest on the macros' typical-only views and are
estimates.

Cause and fixes
---------------

Before, the worst paths were chains of weak buffers over long wires. Lane
registers sat far outside their own strips (lane 2 had 701 of its flops in
its strip, 783 in lane 3's and 559 in the packer strip), so a multiplier's
stages stood up to 135 um from their operands. Each lane needs about 58% of
its channel's free rows against a core mean of 50%, and at a density target
of 0.60 the channels overflowed outwards. The target is now 0.72.

Setup repair now runs after repair_design (margin 15 ps, utilization cap
72%). Its buffers joined the port registers' regions, and legalization moved
one 155 um to the north strip (-387 ps), so cells other than registers are
taken out of those regions before legalization. Repair may use SLVT.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Utilization
   * - Before (no repair, density 0.60)
     - -334.11
     - -59,837
     - 0
     - 66%
   * - Repair, density 0.72, buffers left in regions
     - -386.83
     - -8,778
     - 0
     - 66%
   * - Repair buffers freed from regions
     - -57.38
     - -141
     - 0
     - 66%
   * - SLVT allowed
     - -9.43
     - -9.43
     - 12.6%
     - 65.8%

A global route of the run before SLVT (outside the flow) had 218 gcell
edges over capacity and -77.4 ps.

Worst remaining paths
---------------------

The worst path before SLVT was ``s_axis_tdata[16]`` to
``u_parser.page_header_taken`` (-57 ps), 391 ps of logic after the 410 ps
port delay, so that input does not go straight to a register. Lane 1's
``current`` to ``u_product.s1_part`` (-23 ps, 155 um) and ``reciprocal`` to
``u_scale.s1_part`` (-19 ps) followed.

Unchecked
---------

``make check_floorplan`` and ``make early`` were not run on this placement.
No clock tree, hold or detailed route.
