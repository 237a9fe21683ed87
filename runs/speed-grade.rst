1.2 GHz speed grade
===================

Release 1.5 is one layout signed off at the specification's 1.1 GHz and at
1.2 GHz (833 ps). At 1.2 GHz the functional and BIST period drops by 76 ps
and each port budget keeps its share of the period, so a register path
loses 76 ps and a port path between 30 and 45 ps. Scan shift stays at
100 MHz.

Starting gap
------------

The first layout is release 1.4's function (its RTL fix merged into
``rtl/``) built by the unchanged flow at 909 ps, at commit fb864a1. It was
timed by ``signoff run --only timing`` with both configurations and by
``make worst_paths`` with ``GRADE=1g1`` and ``GRADE=1g2`` on those runs'
parasitics. No endpoint fails at 833 ps, but the worst setup path keeps
only 2.1 ps.

.. list-table:: Setup at the slow corner, functional mode (BIST mode the same where it has the group)
   :header-rows: 1

   * - Group
     - WNS at 909 ps
     - WNS at 833 ps
     - TNS, failing endpoints at 833 ps
   * - Row update
     - +78.1
     - +2.1
     - 0, 0
   * - Coefficient read
     - +205.1
     - +129.1
     - 0, 0
   * - Exchange bus
     - +188.3
     - +112.3
     - 0, 0
   * - BIST collars (BIST mode)
     - +241.8
     - +165.8
     - 0, 0
   * - Input stream
     - +58.8
     - +16.2
     - 0, 0
   * - Input stream ready out
     - +229.1
     - +186.6
     - 0, 0
   * - Output stream out
     - +226.4
     - +188.1
     - 0, 0
   * - Output ready in
     - +85.4
     - +47.1
     - 0, 0
   * - Step strobe
     - +156.2
     - +121.2
     - 0, 0
   * - Status
     - +406.2
     - +356.2
     - 0, 0
   * - BIST start, result
     - +186.6, +206.8
     - +147.4, +167.7
     - 0, 0
   * - Scan in, out (at speed)
     - +148.0, +162.8
     - +108.8, +123.7
     - 0, 0
   * - Clock-gate enables
     - +158.5
     - +82.5
     - 0, 0

Slacks in ps. Hold at the fast corner does not depend on the period and
reads +8.9 ps at both (scan hop from ``u_bist.start_previous``), with
macro inputs at +17.5 ps. The SLVT share is 1.0%.

The row-update path runs from ``lane[1].u_lane.u_scale.s3_carry[6]`` to
``s4_significand[47]`` through a carry chain of six RVT ``FAx1`` cells and
three RVT gates ahead of them, with the launch clock 58 ps later than the
capture clock (44 ps of it given back as reconvergence pessimism). The
input-stream path runs from ``s_axis_tdata[20]`` into the parser's
``page_header_taken``. Both were built for 909 ps, so the repair had no
reason to speed them up.

Plan
----

The levers are taken in this order, each only for the paths that need it:

1. Synthesis and the layout's repair work at the grade, under
   ``constraints/flow-1g2.sdc``. The repair's margins (25 ps after the
   tree, 15 ps after routing) then apply at 833 ps, and its moves are Vt
   swaps and sizing on the paths under them. This is expected to carry the
   row update and the input stream past the margin.
2. Row update, if still under 15 ps: LVT for the RVT cells of the carry
   chain (``FAx1`` and the gates ahead of it), then sizing, and SLVT only
   on what still fails.
3. Input stream, if still under 15 ps: the parser's header registers placed
   in the west port region beside their ports.
4. Clock tree: the macro lead and insertion delay are judged at both
   periods. Useful skew is not planned, because no path fails.
5. Output ready, clock gating and every other group keep more than 45 ps at
   833 ps and get no change of their own.
6. Hold stays with the flow's 10 ps margin, since its paths do not depend on
   the period.

RTL retiming is not planned, since no group fails on logic depth.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result at 833 ps
   * - First (fb864a1)
     - Release 1.4's function, flow at 909 ps
     - Setup +2.1 ps (row update), hold +8.9 ps, sign-off timing only
   * - Second, stopped (the flow of 81ced27 without 4ef91e0)
     - Synthesis and the flow's repair at 833 ps (``flow-1g2.sdc``)
     - Stopped in the clock tree stage: the macro-lead search walked a
       gate's clock up to the net of the ``clk`` port, which has no driving
       cell to place a tap beside
   * - Release 1.5 (256bca0)
     - The walk stops below the port's net (4ef91e0)
     - SIGNOFF PASS at both grades: setup +60.9 ps, hold +9.1 ps

Synthesis at 833 ps gave 55,071 cells by its own count (54,731 at 909 ps)
for 16 um2 more area, and the flow's repair, with the same margins, took every group past
60 ps at the slow corner. Levers 2 and 3 of the plan and useful skew were not
needed, and no RTL was changed. The router's timer read +51.2 ps at 833 ps after routing,
and the sign-off +60.9 ps.

Result by group
---------------

From ``make worst_paths`` at each grade in the clean-checkout ``make
signoff`` of 256bca0 (excerpts in paths-excerpts.rst and
paths-1g2-excerpts.rst). No group has a failing endpoint at either grade.

.. list-table:: Setup at the slow corner, ps (functional mode; BIST collars from the BIST mode)
   :header-rows: 1

   * - Group
     - First layout at 833 ps
     - Release 1.5 at 833 ps
     - Release 1.5 at 909 ps
   * - Row update
     - +2.1
     - +64.5
     - +140.5
   * - Coefficient read
     - +129.1
     - +200.1
     - +276.1
   * - Exchange bus
     - +112.3
     - +153.3
     - +229.3
   * - BIST collars
     - +165.8
     - +241.7
     - +317.7
   * - Input stream
     - +16.2
     - +73.1
     - +115.7
   * - Output ready in
     - +47.1
     - +60.9
     - +99.3
   * - Step strobe
     - +121.2
     - +138.4
     - +173.4
   * - Status
     - +356.2
     - +352.8
     - +402.9
   * - BIST start, result
     - +147.4, +167.7
     - +178.6, +215.2
     - +217.7, +254.4
   * - Clock-gate enables
     - +82.5
     - +158.3
     - +234.3

The worst path at both grades is now ``m_axis_tready`` into the output
register's load enable (``u_packer.m_axis_tdata[68]``), which fans out to
all 128 data bits behind the port's 417 ps (455 ps) budget. Hold at the fast
corner is +9.1 ps in every mode at both grades (a scan hop in lane 0's
multiplier), with macro inputs at +12.0 ps.

Vt mix and power
----------------

From ``make vt_mix`` (cells other than taps and fill; leakage at the
typical corner, the sign-off's power corner) and the sign-off's power
check:

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells, first layout
     - Cells, release 1.5
     - Area, release 1.5 (um2)
     - Leakage, release 1.5 (uW)
   * - RVT
     - 59,397 (93.9%)
     - 57,610 (91.4%)
     - 9,205.1 (93.8%)
     - 6.8
   * - LVT
     - 3,198 (5.1%)
     - 4,382 (7.0%)
     - 520.3 (5.3%)
     - 5.3
   * - SLVT
     - 627 (1.0%)
     - 1,034 (1.6%)
     - 90.4 (0.9%)
     - 13.6
   * - All
     - 63,222
     - 63,026
     - 9,815.8
     - 25.7

The layout built at 833 ps has 1,184 more LVT and 407 more SLVT cells than
the first. Synthesis maps to RVT and LVT only, and SLVT comes only from the
repair's moves on paths under its margin, so no cells were swapped
wholesale. The standard cells' leakage is
25.7 uW at the typical corner, so the block's 4.67 mW of leakage is the
macros' (36 x 0.129 mW) at both clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Power, functional workload
     - 86.9 mW
     - 94.9 mW
   * - of it macros
     - 49.2 mW
     - 53.7 mW
   * - Leakage
     - 4.67 mW
     - 4.67 mW
   * - Static IR drop, functional
     - 1.78%
     - 1.94%
   * - Static IR drop, BIST (estimate)
     - 1.68%
     - 1.84%
   * - Hold buffers (``make hold_classes``)
     - 1,315
     - 1,315

Against release 1.4
-------------------

Release 1.4 was signed off at 1.1 GHz only, on the layout of 4ab366c.
Slacks in ps, from each sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 at 909 ps
     - Release 1.5 at 909 ps
     - Release 1.5 at 833 ps
   * - Setup, func and bist, slow
     - +48.8
     - +99.3
     - +60.9
   * - Setup, func and bist, fast
     - +242.5
     - +247.4
     - +209.1
   * - Setup, shift, slow and fast
     - +252.3, +578.6
     - +280.0, +590.0
     - +204.0, +514.0
   * - Hold, every mode, slow
     - +29.0
     - +25.5
     - +25.5
   * - Hold, every mode, fast
     - +9.4
     - +9.1
     - +9.1
   * - Insertion delay, slow
     - 238.1 to 332.3 ps
     - 224.7 to 311.3 ps
     - the same
   * - Macro lead, slow and fast
     - 39.0 to 79.0, 22.3 to 61.3 ps
     - 40.1 to 59.4, 19.6 to 46.0 ps
     - the same
   * - Static IR drop, functional and BIST
     - 1.81%, 1.71%
     - 1.78%, 1.68%
     - 1.94%, 1.84%
   * - Power
     - 87.6 mW
     - 86.9 mW
     - 94.9 mW
   * - Wire length
     - 612,140 um
     - 574,124 um
     - the same
   * - Cells, synthesized and placed
     - 54,695 and 63,517
     - 55,035 and 63,026
     - the same
   * - Hold buffers
     - 1,190
     - 1,315
     - the same

No slack at 1.1 GHz lost more than 5 ps: hold at the slow corner lost
3.5 ps and at the fast corner 0.3 ps. The layout has 125 more hold buffers
and 6% less wire, neither traced to a cause. The sign-off's drc check
passed, and its count of stock markers went from 60,781 to 61,013 (not
traced).

Not done or not checked
-----------------------

Useful skew and the port-register placement of the plan were not tried,
since no path needed them. The sessions time setup only at the slow corner
and hold only at the fast one; the sign-off's slack check covers the other
corner of each. The macro paths rest on the macros' typical-only views at
both grades.
