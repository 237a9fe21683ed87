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
1.6 was read from ``signoff run --only drc`` on its layout (8705fd0), and
release 1.8 from its clean sign-off run.

.. list-table:: Stock drc markers (none judged)
   :header-rows: 1

   * - Rule
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - V4.M5.AUX.2
     - 15,596
     - 15,242
     - 15,386
   * - V5.M6.AUX.2
     - 12,597
     - 15,368
     - 15,169
   * - LIG.S.4-5
     - 7,698
     - 7,598
     - 7,579
   * - M1.S.2
     - 7,671
     - 7,562
     - 7,514
   * - V2.M3.AUX.2
     - 7,024
     - 6,960
     - 7,036
   * - V6.M7.AUX.2
     - 5,300
     - 5,188
     - 5,216
   * - V7.M8.AUX.2
     - 3,374
     - 2,999
     - 2,999
   * - M4.S.5
     - 1,711
     - 2,260
     - 2,021
   * - M5.S.5
     - 458
     - 680
     - 614
   * - LIG.LISD.S.7
     - 426
     - 458
     - 450
   * - V0.S.1
     - 133
     - 178
     - 178
   * - M4.S.3
     - 64
     - 97
     - 100
   * - M4.S.4
     - 24
     - 30
     - 35
   * - All
     - 62,076
     - 64,620
     - 64,297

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

Release 1.8
-----------

Release 1.8 is the layout of commit c10620b, on the same outline,
floorplan, power grid, clock rule and spare clusters as release 1.7. Its
synthesis bars the 23 gate families, the placement stage builds the
test-control trees, the clock tree stage orders the chains and repairs
hold with the new settings, and the flow constraints lose the extra input
hold. The figures below come from that layout: the class table, the scan
hop table and the hold record from ``make hold_classes``, ``make
scan_hops`` and ``make hold_record GRADE=1g2``, and the rest from the clean
run of ``make signoff`` (``runs/signoff.rst``).

.. list-table:: Hold buffers by class, ``make hold_classes``
   :header-rows: 1

   * - Class
     - Release 1.7
     - Release 1.8
     - Estimate
   * - Scan-in hop
     - 537
     - 76
     - about 160
   * - Scan input port
     - 82
     - 48
     - about 50
   * - Input port
     - 412
     - 333
     - 412, with 17 moved off near-critical nets
   * - Functional D pin
     - 367
     - 305
     - about 220
   * - Macro input, functional side
     - 135
     - 35
     - 135
   * - All
     - 1,533
     - 797 (48% fewer)
     - about 1,000

The chains now cross clock-gate domains 278 times (release 1.7: 596,
counted as in the starting point, with ``clk`` one domain), and 69 hops
carry a buffer. The scan-in hops beat the estimate because the order also
enters each domain at an early-clocked flop, and a crossing that falls by a
few ps needed a buffer only in one case of five. The order counts domains more finely than the table, with the root's flops
split by the tree buffer six levels down, and by its count it made 312
crossings, none into a domain more than 2 ps later (the step it takes as
equal). Counted with ``clk`` as one domain, 125 crossings run into a later
domain, 51 of them by more than 2 ps and none by more than 11.2 ps. The
order compares a domain's mean over the chain's own flops of it, and the
table over all of them.

The input-port class fell less than the others. Hold repair now leaves
alone any net with less than 90 ps of setup slack at the slow corner, so
its buffers for the ports' short paths went onto each short branch in
place of the shared nets: with that setting alone the class rose to 551 on
a trial layout. The kit's hold buffer ``HB4xp67`` (34 ps at the fast corner
against 13 ps for a ``BUFx2``, for 1.4 times the area), which the
platform's bar on weak cells had taken out, brought it back to 375 on the
same trial and 333 here. Three input-port buffers sit on a net that a
setup path within 50 ps of the worst also uses (17 on release 1.7), and no
buffer sits on a shared last net before a D pin. The endpoints now keep a
median of 44 ps of hold slack, against 23 ps, since one ``HB4xp67`` is a
coarse step.

The functional D pin class did not follow the estimate. Its largest pair
moved: the packer's answer queue slots into the beat register fell from
143 buffers to 2, while the lanes' load gate into the voltage gates rose
from none to 107. On the way, gates placed at the centre of their own
registers and gates of communicating domains placed together were tried
on release 1.7's netlist; the first moved the same buffers from one pair
to another (320 in the class) and the second added 84. The pairs follow
where the tree builder splits the domains near its root, which no setting
of the flow controls, so this class stays open.

The macro input class fell from 135 to 35 without a change aimed at it.
The tree's top levels came out differently, and the macro lead at the fast
corner with them.

.. list-table:: Test-control trees, ``make check_test_controls``
   :header-rows: 1

   * - Tree
     - Cells
     - Levels
     - Inverters
     - Wire (mm)
     - Settling, slow / fast (ps)
   * - ``scan_en``
     - 380 (1,015)
     - 6 (19)
     - 0 (482)
     - 18.6 (31.6)
     - 436.1 / 274.4 (1,264.1 / 614.9)
   * - ``scan_mode``
     - 3 (3)
     - 3 (3)
     - 0 (2)
     - 0.2 (0.1)
     - 519.8 / 281.5 (435.6 / 230.5)
   * - ``bist_mode``
     - 81 (90)
     - 5 (12)
     - 8 complements, one a region (39)
     - 4.5 (3.9)
     - 668.1 / 398.0 (1,415.6 / 723.6)

Release 1.7's figures are in parentheses. The three trees hold 464 cells
against the estimate of about 450 and the target of 507. ``scan_mode``
settles later than before, since its settling time runs on through the reset
logic to 581 registers, and its own tree is as short as before. Its two
loads are the bypass gates alone: the copy of the reset logic that repair
had merged one of them into on release 1.7 is no longer made.

No cell of the final netlist has two inputs on one net (``make
check_joined_inputs``). Synthesis made 1,329 such cells before and makes
none now, for 0.1% more area. The new scan order put one flop's D and SI on
one net once and now swaps that flop with a later one.

Against release 1.7
~~~~~~~~~~~~~~~~~~~

.. list-table:: Clean sign-off runs, release 1.7 (8486ec4) and release 1.8 (c10620b)
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Setup at 1.1 GHz / 1.2 GHz
     - +79.1 / +39.5 ps
     - +97.9 / +59.5 ps
   * - Hold, every mode
     - +11.1 ps
     - +10.2 ps
   * - Scan shift setup at 1.1 GHz / 1.2 GHz
     - +213.9 / +137.9 ps
     - +278.7 / +202.7 ps
   * - Hold buffers
     - 1,533
     - 797
   * - Test-control tree cells
     - 1,108
     - 464
   * - Synthesized cells
     - 56,470
     - 57,455
   * - Placed cells
     - 64,529
     - 64,135
   * - Power in the solve window, 1.1 GHz / 1.2 GHz
     - 68.7 / 75.1 mW
     - 68.8 / 75.1 mW
   * - Static IR drop, 1.1 GHz / 1.2 GHz
     - 1.74 / 1.90%
     - 1.73 / 1.89%
   * - Wire length
     - 657,640 um
     - 667,681 um
   * - Stock drc markers
     - 64,620
     - 64,297

Setup at 1.2 GHz is back above release 1.6's +53.3 ps. Its worst path runs
from ``m_axis_tready`` through six gates into ``u_packer.reads_issued[4]``
and carries no hold buffer. Synthesis without the 23 gate families gives
985 more cells, and the layout 394 fewer, since the trees and the hold
repair take 1,380 fewer cells. The wire grew by 10,041 um, about the scan
hops' 10,300 um more (27,438 um in the order of release 1.7 against
37,756 um, by the clock tree stage's log). Power stays where it was: the
trees and hold buffers toggle little in the solve window. The drc stock
markers fell by 323, 350 of them in M4.S.5.

Found on the way
~~~~~~~~~~~~~~~~

The first layouts with the new chain order were not equivalent to the RTL,
and the capture simulation found 482 wrong bits at 75 flops of lane 1. A
chain may now end on another flop, and the order moved the load that takes
the old last flop's output towards ``scan_out`` onto the new last flop. It
found that load by walking back from the port through buffers, and where
repair had buffered the old last flop's ``QN`` for its functional loads as
well, it moved that shared buffer with all its loads. The walk now stops at
the first net that feeds another pin. Both checks pass on the final layout.
The sign-off's equivalence check and ``make equiv`` both read the final
netlist, so the fault could not have reached a release unseen.
