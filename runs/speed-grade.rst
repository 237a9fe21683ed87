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
