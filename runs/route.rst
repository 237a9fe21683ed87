First full pass to GDS
======================

The four-lane netlist went from detailed placement through the clock
tree, global and detailed route, a routed ECO stage, fill and the GDS merge
(``make route``, four threads, eight in the router), and the whole
sign-off ran on it. The slow corner uses the SS Liberty, the fast corner the FF
Liberty, with the macros' typical views in both. Slacks in the table are the
router's own, on estimated wires up to global route and on its extraction
after detailed route. Sign-off's own figures follow below.

Clock tree
----------

The first tree, built from RVT buffers, had 385 to 411 ps of insertion
against the 380 ps limit. Built from LVT buffers with clock wires estimated
on M5, the tree over 14,743 sinks has 645 buffers and the tree builder
reports 307 to 326 ps. On the routed database the project's clock check
(``make check_clock``) measures:

.. code-block:: text

   corner slow: register insertion min 312.3 max 339.7 mean 324.3 ps
                register skew 27.4 ps, macro insertion 320.6 to 333.9 ps
                macro lead min -9.5 mean -1.0 max 3.8 ps
   corner fast: register insertion min 189.8 max 212.1 ps, skew 22.2 ps

The macros are clocked with their registers, not 50 ps ahead as planned.
One attempt moved each macro clock gate's clock pin up the tree, a buffer level
at a time, until its macros came 50 ps early. Placement-based estimates
then gave setup +3.8 ps after repair (against +36 ps without the move) and
4,699 hold buffers (against 3,687), because the higher tree nets are long and
some gates overshot to 150 ps early, so the move was not kept. Hold at the
macro inputs is met with buffers instead.

Stages
------

Run on the layout of commit ec9ae74, the last of the pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Added
     - Design area (um2)
   * - Detailed placement, ideal clock
     - -12.78
     - n/r
     - 170 port buffers, 835 repair buffers
     - 32,965 (65%)
   * - Clock tree, before repair
     - -52.91
     - -55.31
     - 645 clock buffers
     -
   * - Clock tree, after repair
     - +17.38
     - +9.86
     - 3,708 hold buffers
     - 33,446 (66%)
   * - Global route, before repair
     - -23.47
     - +0.80
     -
     -
   * - Global route, after repair
     - +18.64
     - +10.16
     - 2,047 hold buffers
     - 33,630 (67%)
   * - Detailed route and ECO, extracted
     - +31.00
     - +9.46
     - none
     - 33,630 (67%)

Global route ends with no edge over its real track count. 19 gcell edges
exceed the capacity left after the reduction of 0.3 on M2 to M7, each with
free tracks, and detailed route converges to no violation in six passes and
about 40 s. The routed ECO stage
found no setup or hold miss to repair. Fillers of each Vt fill every free
site, and the GDS is the final DEF streamed by KLayout with the kit's cell
layouts merged in. The macros have no layout in the kit and stay empty
cells.

Sign-off, first pass
--------------------

The first whole sign-off ran on the layout of commit 76ff9a4 (RVT port
drivers unbuffered, stacked vias from M6 to M9). Timing passed in all three
modes at both corners, and so did LVS, routing, grid, power, IR drop,
coverage and the bench. These failed, each with its fix in the next pass:

.. code-block:: text

   FAIL crossings  rst_n to lane[0].u_lane.capture_pack: stage 1 of 2 must feed
                   one flip-flop of its own clock and nothing else
   FAIL electrical port_buffers: 24 ports meet logic with no buffer or pad between
   FAIL rtl        1552 of 14727 registers' next states differ from the RTL:
                   lane[0].u_lane.u_product.s2_carry[0][10] ...
   FAIL drc        rule/M7.W.2: 213 of 'Max. horizontal width of M7 : 640nm'
                   rule/V6.S.1-2-3: 2151 of 'Min. spacing between V6 : 45nm'
   FAIL gatesim    test=reset on the final netlist (a testbench step that was
                   still being written when the run started)

Synthesis had built the reset synchronizer's scan bypass as an OA222 whose
consensus term passes rst_n whatever scan_mode is, so the two arms are now
kept as separate nets in the RTL. Every port now gets a buffer at placement.
The multipliers' carry-save registers, which synthesis splits differently,
are listed as retimed, since the equivalence check proves the whole netlist.
The power grid now has 0.544 um M7 straps in place of the stacked vias, whose
M7 pads were as wide as the M9 straps.
