Buffer recovery
===============

Release 1.7 is signed off at both grades and meets its power goals, but a
large share of its cells carry no function: 1,533 hold buffers and 1,108
buffers and inverters in the trees of ``scan_en``, ``scan_mode`` and
``bist_mode``. Some hold buffers sit on input paths that also carry the
worst setup paths, and setup at 1.2 GHz fell from +53.3 ps (release 1.6) to
+39.5 ps. The hand-off's Liberty check fails on one arc through an
``AO32x1`` with two inputs on one net. Release 1.8 takes these back at their
causes in a new layout of the same outline, with the function, the
interface, the cycle counts and the power goals unchanged.

Starting point
--------------

Every figure in this section was read from release 1.7's layout (commit
e32a5ef, built in the clean checkout of 8486ec4): the routed database
``route_eco.odb`` with the kit's extraction rules, one corner a session. The
tables come from ``make hold_classes``, ``make scan_hops``, ``make
hold_record``, ``make test_controls_record`` and ``make
joined_inputs_record``, each of which reads any build.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.7, ``make hold_classes``
   :header-rows: 1

   * - Class
     - Mode
     - Buffers
     - Detail
   * - Scan-in hop
     - shift
     - 537
     - SI pins
   * - Macro input, functional side
     - func
     - 135
     - ``addr_in`` 114, ``we_in`` 12, ``ce_in`` 8, ``waddr_in`` 1
   * - Functional D pin
     - func
     - 367
     - between clock-gate domains
   * - Input port
     - func
     - 412
     - ``s_axis_tdata`` 391, 21 on five other ports
   * - Scan input port
     - shift
     - 82
     - 16 ``scan_in`` ports
   * - All
     -
     - 1,533
     -

Every class is set at the fast corner. The reason is the same in the
three largest classes. Two registers on different clock-gate domains share
their clock path only down to one of the top buffers of the tree, so about
150 ps of each clock path (of 174 ps of insertion at the fast corner) is
their own. The derates of 0.95 on the early and 1.05 on the late clock path
then take about 15 ps off the hold slack, on top of the 8 ps of hold
uncertainty and the flow's 10 ps of margin. Registers on one leaf net share
all but a few ps of their clock path and lose almost nothing.

Scan-in hops
~~~~~~~~~~~~

The chains were stitched in placement order and then walked one leaf net
after another, nearest first, keeping each chain's first and last flop. Of
15,398 hops, 596 cross from one clock-gate domain to another (flops that
the root clocks without a gate count as one domain, ``clk``):

.. list-table:: Release 1.7, ``make scan_hops`` (fast corner)
   :header-rows: 1

   * - Hop, by the domains' mean arrival
     - Hops
     - With hold buffers
     - Hold buffers
   * - Same domain
     - 14,802
     - 20
     - 25
   * - Earlier to later domain
     - 304
     - 215
     - 331
   * - Later to earlier domain
     - 292
     - 158
     - 184

The trace finds 540 buffers where the class table counts 537; the three
more are on nets that a hop shares with a functional path, which the class
table files under D pins. The domains' mean arrivals lie within 168 to
183 ps, and 144 of the buffered hops join flops within 2 ps of each other.
The arrival difference therefore decides less than the crossing itself: a
crossing into a later domain needed a buffer in 71% of cases and one into
an earlier domain in 54%. Each chain's band of 963 or 964 flops holds 7 to
22 domains, so a chain that walks each domain once crosses 242 times in
all, against 596.

The 16 ``scan_in`` ports carry 4 to 6 buffers each. Their first flops are
clocked between 2.2 ps before and 6.4 ps after the registers' mean arrival,
from which the port's minimum input delay of 0 counts.

Input ports
~~~~~~~~~~~

``make hold_record`` follows each input-port hold buffer to its endpoint
and asks which setup paths at the slow corner (1.2 GHz constraints, worst
+42.6 ps in that session) use the buffered net.

.. list-table:: Release 1.7, input-port hold buffers
   :header-rows: 1

   * - Port group
     - Buffers
     - Nets
     - Endpoints
     - On a near-critical net
     - Endpoint hold slack, median (ps)
   * - ``s_axis_tdata``
     - 391
     - 147
     - 133
     - 10
     - 23.1
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - 8
     - 5
     - 4
     - 1
     - 36.0 to 37.0
   * - ``step_strobe``
     - 4
     - 1
     - 1
     - 4
     - 40.2
   * - ``m_axis_tready``
     - 3
     - 3
     - 3
     - 2
     - 35.6
   * - ``bist_start``, ``rst_n``
     - 6
     - 2
     - 2
     - 0
     - 30.7 to 52.5

Most of them (380) delay a port straight into its ``u_parser.beat_data``
register, whose only path is that port, so the short and the long path are
one path there. 17 sit on a net that a setup path within 50 ps of the worst
also uses (``s_axis_tdata[120]`` and ``[122]`` into the parser's type
decode, ``step_strobe``, ``m_axis_tready``). Six endpoints have short and
long paths that share only the last net before the D pin. The endpoints'
hold slack of 23 ps at the fast corner against a margin of 10 ps suggests
that the slow corner set these repairs: a port's minimum delay counts from one
register's clock pin, so the derates act on the whole insertion at the
capture register (330 ps at the slow corner).

The flow's 8 ps of extra input hold (constraints/flow-1g2.sdc, release 1.7)
was written as ``-0.008`` in a file whose unit is the ps, so the flow asked
0.008 ps. Release 1.7 met input hold at sign-off (+11.1 ps) and in the flow
check without it.

Functional D pins
~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.7, functional D pin hold buffers by clock-gate domain pair (fast corner)
   :header-rows: 1

   * - Launch domain
     - Capture domain
     - Buffers
     - Capture skew, median (ps)
     - Capture gate to flop, median (um)
   * - Packer answer queue slots
     - Packer beat register
     - 143
     - +6.4
     - 47.3
   * - Lane reuse registers
     - Lane datapath
     - 70
     - +0.2
     - 67.6
   * - Lane pack gate
     - Packer answer queue slots
     - 49
     - +9.2
     - 35.0
   * - Lane hold gate
     - Lane datapath
     - 34
     - -2.0
     - 8.2
   * - Packer beat register
     - Packer spare register
     - 28
     - -0.4
     - 35.3
   * - Packer beat register
     - Free clock
     - 23
     - +3.8
     - n/a
   * - Other pairs (6)
     -
     - 20
     -
     -

The buffered pairs share no more than the first two cells of their clock
paths (the root buffer and one of ``clkbuf_1_0_0_clk`` and the like). The
packer's gates, which release 1.7 added, stand 35 to 47 um from the flops
that they clock, the reuse registers' gates 68 um.

Test-control trees
~~~~~~~~~~~~~~~~~~

The flow left the three controls to repair, which buffered them for slew and
load with whatever cell served, inverters included.

.. list-table:: Release 1.7, ``make test_controls_record``
   :header-rows: 1

   * - Tree
     - Loads
     - Cells
     - Levels
     - Inverters
     - Wire (mm)
     - Settling, slow / fast (ps)
   * - ``scan_en``
     - 15,532
     - 1,015
     - 19
     - 482
     - 31.6
     - 1,264.1 / 614.9
   * - ``scan_mode``
     - 4
     - 3
     - 3
     - 2
     - 0.1
     - 435.6 / 230.5
   * - ``bist_mode``
     - 1,193
     - 90
     - 12
     - 39 (one a complement)
     - 3.9
     - 1,415.6 / 723.6

Two ``CKINVDCx16`` clock inverters sit in ``scan_en``'s level 8 and one in
``bist_mode``'s level 9.

Cells with two inputs on one net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.7, ``make joined_inputs_record``, by the stage that made them
   :header-rows: 1

   * - Stage
     - Cells after the stage
     - Made by the stage
   * - Synthesis
     - 1,329
     - 1,329
   * - Placement and its repair
     - 1,301
     - 0
   * - Clock tree stage (scan order, repair)
     - 1,296
     - 1
   * - Routed repair, final netlist
     - 1,294
     - 0

Synthesis covered smaller functions with three-input AND-OR and OR-AND
gates by putting one net on two of their inputs: ``AO32`` with A2 and A3
joined (419 in the synthesized netlist), ``OA332`` (189), ``AOI322`` (167),
``OAI322`` (106), ``OAI331`` (99) and 16 more families. The router's timer
joins such inputs when it writes the timing models, which is how the view
check's ``m_axis_tready`` arc came out 5.1 ps over the flat timing. Repair
made none, and removed 36. The one cell that a later stage made is a scan
flop, ``lane[3].u_lane.u_scale.s4_exponent[1][0]``, whose D and SI the scan
order put on one net.

DRC markers by rule
~~~~~~~~~~~~~~~~~~~

``make drc_rules`` splits the sign-off's stock drc markers by rule. Release
1.6 was read from ``signoff run --only drc`` on its layout (8705fd0).

.. list-table:: Stock drc markers (none judged)
   :header-rows: 1

   * - Rule
     - Release 1.6
     - Release 1.7
   * - V4.M5.AUX.2
     - 15,596
     - 15,242
   * - V5.M6.AUX.2
     - 12,597
     - 15,368
   * - LIG.S.4-5
     - 7,698
     - 7,598
   * - M1.S.2
     - 7,671
     - 7,562
   * - V2.M3.AUX.2
     - 7,024
     - 6,960
   * - V6.M7.AUX.2
     - 5,300
     - 5,188
   * - V7.M8.AUX.2
     - 3,374
     - 2,999
   * - M4.S.5
     - 1,711
     - 2,260
   * - M5.S.5
     - 458
     - 680
   * - LIG.LISD.S.7
     - 426
     - 458
   * - V0.S.1
     - 133
     - 178
   * - M4.S.3
     - 64
     - 97
   * - M4.S.4
     - 24
     - 30
   * - All
     - 62,076
     - 64,620

Release 1.7's 2,544 more markers lie in V5.M6.AUX.2 (+2,771), M4.S.5
(+549) and M5.S.5 (+222), against fewer in V4.M5.AUX.2 and V7.M8.AUX.2.

Fixes and estimates
-------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Estimate from the counts above
   * - Chains walk each clock-gate domain once, latest domain first, each
       chain started on an early flop
     - Crossings 596 to about 250. At release 1.7's 0.63 buffers per
       crossing into an earlier domain, scan-in hops 537 to about 160, and
       the ``scan_in`` ports 82 to about 50
   * - Planned test-control trees, held against repair
     - 1,108 cells to about 450 (leaves of at most 48 loads, 15,532 and
       1,193 loads, one buffer a region, a trunk), no stand-in inverter
   * - Hold repair kept off nets that carry near-critical setup paths, and
       off the shared part of input paths
     - The 17 buffers on near-critical nets move to the short branches.
       Setup at 1.2 GHz back to release 1.6's +53.3 ps
   * - Packer and reuse gates placed beside their flops
     - Half of the 243 buffers between the packer's domains and of the 70
       after the reuse registers, about 150
   * - Synthesis without the three-input AND-OR and OR-AND families
     - 1,329 joined cells to none, the view check's arc within its 5 ps
   * - Flow's extra input hold
     - Removed: it asked 0.008 ps, and sign-off met input hold without it

The estimates add up to about 1,000 hold buffers. The ports' own repairs
(380 buffers between a port and its ``beat_data`` register) cannot be taken
without moving those registers' clock ahead of the mean arrival, which
would cost the same setup budget that the ports' long paths need.

Targets
-------

The specification (section Test controls and hold buffers) sets, for release
1.8 against release 1.7's 1,533 hold buffers and 1,108 test-control cells:

- at most 1,000 hold buffers (35% fewer; the required 25% is 1,149),
- each test-control tree at most six levels deep and without inverters in
  place of buffers, the three together at most 507 cells, and ``scan_en``
  settling within 1.0 ns at the slow corner,
- setup at 1.2 GHz of at least +53.3 ps at sign-off,
- no cell with two inputs on one net in the final netlist.
