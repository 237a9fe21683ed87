Placement of the four-lane netlist
==================================

The layout stages from the floorplan to detailed placement ran
(``make check_floorplan``, then the functional timing report of
``flow/place_report.tcl``) on the netlist of the RTL at commit 04db1a1:
52,551 cells, 11,718 of them flops, 6,931 um2 of standard cells. Timing is
at the slow corner with ideal clocks and wires estimated from placement,
under ``constraints/func.sdc``. It rests on the macros' typical-only views
and on a design before clock tree and timing repair, so it is an estimate.

Floorplan
---------

The core came out at 279.67 x 174.96 um (1.598:1, 62.00% starting
utilization) in a die of 283.99 x 179.28 um. The strips are 24.19 um
(parser), four of 59.03 um (lanes) and 19.35 um (packer), which leaves each
lane a channel of 25.48 um between its stacks. The core is only 6.77 um
taller than two half-stacks, under the 10 um that a crossing channel needs,
so the buses and clock branches cross the stacks on M6 as the plan allows.
Taps reach every well within 30 um, so no row piece had to be removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops swapped in
     - 11,718
   * - Chains
     - 16, of 732 and 733 flops
   * - Global placement
     - timing-driven, converged at an overflow of 0.098, +11.5% area in buffers and sizing
   * - Slew and load repair before legalization
     - 284 buffers, 196 cells resized
   * - Placed utilization, taps, scan and buffers included
     - 65.78%
   * - Worst functional setup slack
     - -334.11 ps
   * - Total negative slack
     - -59,837 ps
   * - Rule check of the power grid alone
     - 0 violations

The worst paths are logic: the first carry-save stage of a lane's
coefficient multiplier (``u_product.s1_part``), from ``coefficient[7]``
through two full adders and a carry chain, and the packer's select
(``spare_valid``) to the output stream registers at about -320 ps.

Decisions
---------

Macros that abut stood too close for the technology rules. Each macro's M4
obstruction covers its outline and its supply stripes end 48 nm inside the
top and bottom edges, while wide M4 needs 72 nm. With the half-stacks
abutting, the rule check of the power grid found 16 M4 spacing violations
between VDD and VSS stripes, one at each joint. The macros of a half-stack
now stand two M4 tracks apart and back-to-back stacks two sites apart.

The output stream registers followed their lane data instead of their pins.
On the previous netlist (RTL commit 0b4b92f) ``u_packer.m_axis_tdata[4]`` sat
in lane 0's channel, 226 um from its east-edge pin, behind a chain of
inverters. Regions now hold each port register in the strip or channel next
to its pin (130 in each stream strip, 5 under the step and status pins, 3
under the BIST pins and the reset synchronizer's first stage under
``rst_n``).

Holding all of the parser's and packer's registers in their strips looked
better at placement but crowded the strips' routing, so it was dropped. It
was judged by a global route of the placed design under
``constraints/flow.sdc``.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack at placement (ps)
     - Total (ns)
     - Gcell edges over capacity in global route
     - Worst slack after global route (ps)
   * - No regions, RTL 0b4b92f
     - -360.83
     - -52.9
     - not routed
     - not routed
   * - Port registers held, RTL 0b4b92f
     - -226.82
     - -29.9
     - not routed
     - not routed
   * - Port registers held, RTL 04db1a1
     - -334.11
     - -59.8
     - 24
     - -297.62
   * - Whole parser and packer held, RTL 04db1a1
     - -289.62
     - -62.6
     - 4,242
     - -561.97

Checks
------

``scripts/check_floorplan.py`` passed all 13 checks on the placed DEF::

    PASS starting utilization: 62.00 % (target 62 % within a point)
    PASS macro orientation: west stacks FN, east stacks N
    PASS keep-outs: 36 halos, 16 placement blockages
    PASS pins: 309 pins on their planned edges, none over a macro
    PASS scan chains: 16 chains of 732 to 733 flops, 11718 flops
    13 passed, 0 failed

On a copy of the DEF with lane 0's first coefficient macro turned from
``FN`` to ``N`` it failed, as ``make check_floorplan`` requires::

    FAIL macro orientation: lane\[0\].u_lane.coef\[0\].u_coef_ram.u_macro is N, planned FN
    12 passed, 1 failed

The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions.

Unchecked
---------

No clock tree, timing repair, hold analysis or detailed route was run, and
the power grid has not been through the sign-off DRC deck or IR analysis.
The global routes above were a trial outside the flow.
