Release 1.3: spare cells
========================

Release 1.3 takes release 1.2's function into the sources and lays the
block out as a whole again, with 40 clusters of spare cells for later
metal-only fixes (the specification, Spare cells). This record gives the
runs that decided the spare layout and the repair margins, and compares the
released layout with release 1.2.

The grid
--------

``scripts/spare_grid.py`` read release 1.2's routed DEF (commit 723b4c3)
and wrote ``flow/spare_clusters.tcl``::

    spare_grid: strip 2.16-25.81 um, 6 clusters at (14.20, 16.47), (14.20, 46.71), ...
    spare_grid: strip 44.60-69.07 um, 7 clusters at (55.73, 17.28), (55.73, 49.14), (46.60, 88.29), (64.91, 88.29), ...
    spare_grid: strip 268.06-286.79 um, 6 clusters at (272.59, 16.47), (272.59, 46.71), ...
    spare_grid: 40 clusters in 6 strips, 171712 sampled sites, worst reach 30.0 um of 30
    spare_grid: routing share at the clusters 0.00-0.30 on the grid, 0.00-0.26 moved; 2 in the densest twentieth (above 0.23)

A first version placed the band clusters only by the grid and left eight
clusters in the densest tenth of the map, all in the band between the
half-stacks, where the buses and the clock branches cross. Letting each
cluster move up to 10.8 um along the band, where coverage allows, brought
that to the two band clusters of lane 1, whose band carries the clock
trunk's branches as well. They stay at routing shares of 0.26 and 0.23.
``scripts/spare_map.py`` draws the clusters and each row site's distance
to its farthest spare type (``spares.png``, green near, red at 30 um).

.. image:: spares.png

The spare check on the released layout::

    PASS clusters complete: 40 clusters, each with 18 spares of 13 types, a tie-high and a tie-low cell
    PASS tie inputs: 1800 spare inputs, each on a tie net of its own cluster
    PASS outputs open: 720 spare outputs, none on a net with another pin
    PASS scan and clock: 240 CLK, SE and SI pins of spare flops, none on a scan or clock net
    PASS coverage: 1581388 sites, worst site (129.087, 147.015) 29.457 um from the nearest aoi22, reach 30 um
    PASS count: 40 clusters, 720 spares and 80 tie cells, 1.26% of 63517 placed standard cells (1.19% of 67004 with taps)

Its bad copies each fail as they must (an open input, an input on
``bist_done``, and cluster ``c00`` removed, which leaves the south-west
corner 59.3 um from the nearest spare).

Setup margin
------------

The first layout with spares passed the sign-off's slack check at
+26.7 ps, against +45.3 ps for release 1.2. The worst path ran from
``s_axis_tdata[8]`` to ``u_parser.page_header_taken``, as in release 1.2,
but through slower cells: a full adder's sum (49 ps), a ``NOR5xp2`` with a
slow input edge (47 ps) and a hold buffer (47 ps), into a flop clocked
56 ps before the reference register of the port budgets. To tell the spares
from the new netlist, the same netlist was laid out without them.

.. list-table::
   :header-rows: 1

   * - Layout of release 1.2's function
     - Setup repair margin after the tree, after routing
     - Sign-off setup WNS, func slow
     - Hold WNS, func fast
     - Design area
   * - Without spares
     - 10 ps, 5 ps
     - +58.3 ps (``s_axis_tdata[18]`` to ``u_parser.page_good``)
     - +8.4 ps
     - 33,271 um2
   * - With spares
     - 10 ps, 5 ps
     - +26.7 ps (``s_axis_tdata[8]`` to ``u_parser.page_header_taken``)
     - +10.8 ps
     - 33,382 um2
   * - With spares
     - 25 ps, 15 ps
     - +48.7 ps (``s_axis_tdata[16]`` to ``u_parser.page_header_taken``)
     - +9.4 ps
     - 33,404 um2

The spares take 102 um2 of the parser strip's and the channels' rows, and
the global placer, which works round them, ends with a different spread of
the parser's header logic into the band at mid-height. With a 10 ps margin,
repair after the tree leaves any path that the router's timer reads 10 ps
clear as it is, so the worst port path ends wherever the placement happens
to leave it: 31.6 ps apart between two layouts of one netlist. The setup
margin after the tree is now 25 ps and after routing 15 ps, so that repair
takes the port paths past the few ps by which the sign-off reads them
worse. It cost 22 um2 of cell area.

Comparison
----------

Release 1.2 figures are from its clean sign-off and records (``eco.rst``);
release 1.3 figures are from the clean-checkout run of ``make signoff`` at
commit ec46b17, with the clock figures from ``make check_clock`` and the
hold buffers from ``make hold_classes`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Setup WNS, func, slow
     - +45.3 ps
     - +48.7 ps
     - +3.4 ps
   * - Setup WNS, func, fast
     - +227.8 ps
     - +242.3 ps
     - +14.5 ps
   * - Setup WNS, bist, slow
     - +45.3 ps
     - +48.7 ps
     - +3.4 ps
   * - Setup WNS, bist, fast
     - +227.8 ps
     - +242.3 ps
     - +14.5 ps
   * - Setup WNS, shift, slow
     - +299.5 ps
     - +252.3 ps
     - -47.2 ps
   * - Setup WNS, shift, fast
     - +579.9 ps
     - +578.6 ps
     - -1.3 ps
   * - Hold WNS, func, slow
     - +36.6 ps
     - +29.0 ps
     - -7.6 ps
   * - Hold WNS, func, fast
     - +10.2 ps
     - +9.4 ps
     - -0.8 ps
   * - Hold WNS, bist, slow
     - +36.6 ps
     - +29.0 ps
     - -7.6 ps
   * - Hold WNS, bist, fast
     - +10.2 ps
     - +9.4 ps
     - -0.8 ps
   * - Hold WNS, shift, slow
     - +36.6 ps
     - +29.0 ps
     - -7.6 ps
   * - Hold WNS, shift, fast
     - +10.2 ps
     - +9.4 ps
     - -0.8 ps
   * - Hold buffers
     - 1,428
     - 1,190
     - -238
   * - Insertion delay, slow corner (limit 380 ps)
     - 237.9 to 328.9 ps
     - 238.1 to 332.2 ps
     - +3.3 ps at the latest sink
   * - Register skew, slow
     - not recorded
     - 34.6 ps
     - 
   * - Macro clock lead, slow
     - 47.8 to 71.0 ps
     - 39.0 to 79.0 ps
     - -8.8 ps at the least
   * - Macro clock lead, fast
     - 30.9 to 51.9 ps
     - 22.3 to 61.3 ps
     - -8.6 ps at the least
   * - Static IR drop, functional
     - 1.80%
     - 1.81%
     - +0.01 points
   * - Static IR drop, BIST estimate
     - 1.70%
     - 1.71%
     - +0.01 points
   * - Power, workload (typical corner)
     - 87.3 mW
     - 87.6 mW, of which 4.66 mW leakage
     - +0.3 mW
   * - Leakage of the spare cells
     - none
     - 0.08 mW (Liberty, tied states)
     - +0.08 mW
   * - Cells placed, fillers and taps aside
     - 62,638
     - 63,517: 62,717 logic and 800 spare
     - +79 logic, +800 spare
   * - Registers on chains
     - 14,710 (chains of 919 to 921)
     - 14,710 (919 to 920), 80 spare flops off them
     - none
   * - Cell area
     - 9,758 um2
     - 9,894 um2, 102 um2 of it spares
     - +136 um2
   * - Starting utilization
     - 62.00% (release 1.1's netlist)
     - 61.99%, 62.20% with spares
     - within the 62% target
   * - Wire length
     - 598,746 um
     - 612,129 um
     - +2.2%
   * - Router violations, sign-off routing faults
     - 0, 0
     - 0, 0
     - none
   * - Sign-off drc
     - pass, 59,863 stock markers
     - pass, 60,776 stock markers
     - +913 stock markers

Three figures fell by more than 5 ps against release 1.2.

- Setup in the shift mode, slow corner, fell by 47.2 ps, to +252.3 ps. The
  path is the reset pin's own bound of one functional period (909 ps),
  which in the shift mode, with the synchronizer bypassed, reaches the
  synchronous resets directly. In release 1.2 it ended at
  ``u_sequencer.sweep_timer[2]`` through the ECO's cells; in release 1.3
  at ``u_parser.write_beat[2]``, through the reset's buffer tree (slews up
  to 116 ps at a fanout of 20) and six gates of the parser's write-beat
  logic, which synthesis built anew from release 1.2's RTL rather than
  patched onto release 1.1's netlist. The bound still has a quarter of the
  period to spare, and in the functional mode the reset passes the
  synchronizer.
- Hold at the slow corner fell by 7.6 ps, to +29.0 ps, on a scan hop
  between two of the packer's output registers (``m_axis_tdata[2]`` to
  ``m_axis_tdata[9]``). The chains are walked again on the new placement,
  so the shortest hop is another pair. The fast corner binds hold
  (+9.4 ps).
- The macro clock lead's least value fell by 8.8 ps at the slow corner, to
  39.0 ps, 1 ps under the 40 ps that the lead stage aims at (its own
  estimate before routing was 33.9 ps). The stage moves a late gate up the
  tree in steps of level and tap size, and on this tree no step came
  nearer; this was not traced further. Hold at every macro input is met at
  both corners.

Setup in the functional and BIST modes gained 3.4 ps at the slow corner and
14.5 ps at the fast one, by the wider repair margin. The worst path ends
at the same register as in release 1.2, ``u_parser.page_header_taken``,
now from ``s_axis_tdata[16]``. Release 1.2's
hold buffers were not recorded by class, so the 238 fewer are not placed
by class. Against the first layout with spares (1,208), the wider setup
margin left 60 fewer at the input ports and 36 more on scan hops. The
spare leakage is the typical Liberty's figure for each cell in its tied state (about 2 uW a
cluster, the flops averaged over their stored value); the sign-off's power
gives the block's leakage only as a whole.

What was not checked
--------------------

No ECO was tried on the spares, so routing a fix to them is not shown. The
spare flops are held only by the spare check and the flow: the sign-off
names no spare and times none of their tied pins. The grid was derived from
release 1.2's routing, not from release 1.3's own, which differs in detail.
The sign-off's drc still reads 111 of the die's 551 windows, the clock
rule's wider spacing is not judged, and scan capture is neither simulated
nor timed.
