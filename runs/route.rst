Clock tree and global route, first pass
=======================================

We built the clock tree, repaired setup and hold at both corners and ran
global route on the detailed placement of the four-lane netlist
(``flow/clock_tree.tcl`` and ``flow/route_global.tcl``, four threads). The
slow corner uses the SS Liberty and the fast corner the FF Liberty, with the
macros' typical views in both. Wires are estimated, from placement for the
tree and from global routing afterwards, so all slacks below are estimates.
Detailed route, fill and the final stage were not run.

Clock tree
----------

The tree was built over all 14,610 clock sinks in one pass, with the macros'
clock pins left on their clock gates and clock wires estimated on M5. It
took 876 buffers.

.. code-block:: text

   Clock net "clk" has 14610 sinks.
   Latency 385.1 - 410.9 ps, skew 25.8 ps, largest slew at a register 65.7 ps
   clk reaches a clock gate or divider 233.1 ps before its last register.

The insertion delay misses the 380 ps limit by up to 31 ps. The timer also
sees 252 ps between the earliest and latest register clock pins, because the
clock gates sit near the root and the registers behind them are not balanced
against the free registers. The root buffer was not placed under the clock
pin, and the macro clock pins were not moved onto the register tree, so the
planned 50 ps macro lead was not built.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After tree
     - After repair
     - After global route
   * - Setup WNS (ps)
     - -194.96
     - -65.42
     - -36.15
   * - Setup TNS (ps)
     - 
     - -16,657.81
     - -53.94
   * - Hold WNS (ps)
     - -95.90
     - 4.96
     - 15.86
   * - Hold TNS (ps)
     - 
     - 0.00
     - 0.00
   * - Design area (um2)
     - 
     - 33,751 (67%)
     - 33,751 (67%)

Per corner after repair, the worst setup path at the slow corner is
``lane[1].u_lane.u_datapath_gate.g_x1.u_icg/SE`` at -65.42 ps, and the worst
hold at the fast corner is ``u_parser.beat_data[17]`` at +4.96 ps. Repair
inserted 2,830 setup buffers and 5,880 hold buffers and removed 4,887
buffers. The worst setup path ends at the lane's clock gate, which is clocked
about 160 ps ahead of the registers, so the remaining miss comes from the
tree's imbalance more than from the logic.

Global route ended with 21 tracks of overflow on 21 gcell edges (0.3 layer
adjustment, M2 to M7), so it does not meet the no-overflow target and detailed
route was not started. Each stage ran in about 30 s (tree and repair) and
3 s (global route).

Not done
--------

Detailed route, fill, final DEF, netlist and GDS, the clock check script and
the make rules for these stages were not written or run. The signoff timing
run was not made.
