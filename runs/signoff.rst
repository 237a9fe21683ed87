Whole sign-off runs
===================

Each run is ``signoff run signoff/lsv.toml -j 4`` (for release 1.4,
``signoff/lsv-eco.toml``; from release 1.5 also ``signoff/lsv-1g2.toml``,
the 1.2 GHz grade) on the routed layout that ``make`` built from the
commit named, in all three modes (func, shift
and bist) at the slow and fast corners, and from release 1.6 in four, with
scan capture. The figures of the last run stand in
``runs/signoff.csv``, which the run with ``--record`` wrote.

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Checks that failed
   * - 76ff9a4
     - FAIL
     - crossings, electrical, rtl, drc, gatesim, record (no row yet)
   * - 276916b
     - FAIL
     - rtl (retimed registers that random inputs never reach)
   * - d843c1f
     - FAIL
     - rtl (1552 registers paired with their neighbours)
   * - 6f3e2a2
     - FAIL
     - electrical (rst_n met logic with no buffer)
   * - ec9ae74
     - PASS
     - none
   * - 0aed6ae, clean checkout (``make signoff``)
     - PASS
     - none
   * - 0aed6ae, ``--release`` (run at 9cdd0d9)
     - PASS
     - none (28 passed, record 20 of 20)
   * - a430f23, clean checkout (``make signoff``), release 1.1
     - PASS
     - none
   * - a430f23, ``--release`` (run at 32fbe4d), release 1.1
     - PASS
     - none (28 passed, record 20 of 20)
   * - ECO of a430f23, first run (layout of 1a1f344's tree)
     - FAIL
     - parasitics (28 nets on new registers partial: bare brackets in the
       new names)
   * - ECO of a430f23 at 26df156, clean checkout (``make signoff``)
     - PASS
     - none in the sign-off (28 passed); the project checks ``check_flow``
       (no router report in a fresh build) and ``worst_paths`` (the base
       DEF's digest taken for the ECO's) failed
   * - ECO of a430f23 at 723b4c3, clean checkout (``make signoff``),
       release 1.2
     - PASS
     - none
   * - 723b4c3, ``--release`` (run at 836f749), release 1.2
     - PASS
     - none (29 passed, record 20 of 20)
   * - 921348d, first layout with spares (``make signoff``)
     - FAIL
     - record (the figures of release 1.2); the project checks
       ``check_flow`` and ``check_clock`` (the spare flops' tied clocks),
       ``docs`` and ``docs_bad`` (the chain table on spare repeaters)
   * - ec46b17, clean checkout (``make signoff``), release 1.3
     - PASS
     - none
   * - ec46b17, ``--release`` (run at d6aa30c), release 1.3
     - PASS
     - none (28 passed, record 20 of 20)
   * - ECO of ec46b17 (``signoff/lsv-eco.toml``), rehearsal in the
       project's build at a46b324
     - FAIL
     - record (no ``lsv-eco`` row yet); every other check passed
   * - ECO of ec46b17 at 4ab366c, clean checkout (``make signoff``),
       release 1.4
     - PASS
     - none
   * - 4ab366c, ``--release`` (run at 2709688), release 1.4
     - PASS
     - none (29 passed, record 20 of 20)
   * - 5e0ba31, first layout built for 1.2 GHz, clean checkout (``make
       signoff``), stopped by hand
     - 1.1 GHz not finished, 1.2 GHz FAIL
     - 1.2 GHz: power (the workload ran the clock at 909 ps, the mode at
       833 ps) and so ir
   * - 256bca0 (same layout), clean checkout (``make signoff``), release 1.5
     - PASS at both grades
     - none
   * - 256bca0, ``--release`` at both grades (run at a513b43), release 1.5
     - PASS at both grades
     - none (28 passed each, record 20 of 20)
   * - 256bca0 with the capture mode added, ``--only
       timing,crossings,structure`` at both grades
     - FAIL at both grades
     - slack (capture hold at ``rst_n`` into the synchronizer, -20.4 ps),
       sdc (no budget for ``rst_n`` in capture)
   * - 37aab50, capture hold fix, ``--only timing`` at both grades
     - PASS slack at both grades
     - sdc as above, fixed by the ``rst_n`` capture entry
   * - 8705fd0, whole sign-off in a scratch checkout at 8705fd0
     - FAIL at both grades
     - record only (the new mode's endpoints and exceptions against release
       1.5's row)
   * - 8705fd0, clean checkout (``make signoff``) at 1974a2d, release 1.6
     - PASS at both grades
     - none
   * - 8705fd0, ``--release`` at both grades (run at 351b088), release 1.6
     - PASS at both grades
     - none (29 passed each, record 20 of 20)
   * - e32a5ef, clean checkout (``make signoff``) at 8486ec4, release 1.7
     - PASS at both grades
     - none
   * - e32a5ef, ``--release`` at both grades (run at e4e3806), release 1.7
     - PASS at both grades
     - none (29 passed each, record 20 of 20)
   * - c10620b, clean checkout (``make signoff``), release 1.8
     - PASS at both grades
     - none
   * - c10620b, ``--release`` at both grades (run at a7a7c54), release 1.8
     - PASS at both grades
     - none (29 passed each, record 20 of 20)
   * - e4deba9, trial t2 of release 1.9, ``--only timing`` at 1.2 GHz
     - PASS
     - none; setup +44.6 ps on a collar path from ``bist_mode_taken``,
       under the +53.3 ps target, so the layout was not taken
   * - 6de9210, clean checkout (``make signoff``), release 1.9
     - PASS at both grades
     - none in the sign-off; the project check ``macro_clocks`` failed
       (the power-up words of the unreset write path, fixed in the monitor
       at 4ef0743 and passing there)
   * - 6de9210, ``--release`` at both grades (run at 4509cb7), release 1.9
     - PASS at both grades
     - none (29 passed each, record 20 of 20)

The first run's failures and their fixes are in route.rst. In the second
run the multipliers' carry-save registers were listed as retimed, and the
register comparison then asked that something behind them move in its random
cycles. Random port inputs never start a solve, so the lanes' datapath clock
stays gated and nothing there moves. Keeping the carry-save words in
synthesis (third run) left the same 1,552 registers different, and the cause
was the carry registers' ranges, declared from bit 1. Their bits were paired
one off, so from the fourth run they count from bit 0. In the fourth run
only the port buffer on rst_n was missing, which setup repair had taken back
out, so the port buffers are now held.

Last run
--------

Layout of commit 6de9210 (release 1.9: page-write words kept across a reset,
one register for ``bist_mode`` with the pin timed as an input), built by
``make signoff SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout of
6de9210 with ``build/`` empty. The make ran the two grades' sign-offs side
by side, each in four modes:

.. code-block:: text

   lsv (1.1 GHz):
   PASS  lock, size, structure, design, placement, lvs, equiv, crossings, rtl,
         coverage, grid, macros (11 of 11)
   PASS  bench (15 of 15), parasitics, electrical (25 of 25), slack (72 of 72),
         corners (17 of 17), power, ir, exceptions, constrained (33 of 33),
         clocks (20 of 20), sdc (38 of 38), routing, gatesim (24 of 24),
         drc (3 of 3), mutants, goals (5 of 5)
   SIGNOFF PASS lsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
   lsv-1g2 (1.2 GHz): the same checks
   SIGNOFF PASS lsv-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup slack, worst mode and corner
     - +106.7 ps (``s_axis_tdata[16]`` to ``page_header_taken``)
     - +61.1 ps (lane 3's row adder)
   * - Hold slack, worst mode and corner
     - +8.1 ps
     - +8.1 ps
   * - Scan capture, setup (slow) and hold (fast)
     - +8,815.3 ps, +8.1 ps
     - the same
   * - Power, functional workload (goal)
     - 68.58 mW (at most 71.0 mW)
     - 74.92 mW (at most 77.5 mW)
   * - Static IR drop, functional
     - 1.72% (12.1 mV)
     - 1.88% (13.2 mV)
   * - Static IR drop, BIST, project check
     - 1.89% at worst
     - 2.06% at worst
   * - Wire length
     - 669,119 um
     - the same
   * - Sign-off drc
     - pass, 65,116 stock markers
     - the same
   * - Mutants caught
     - 93.3% of all, 80.0% in control logic
     - the same

The record check wrote the figures of each name to ``runs/signoff.csv``.
The project's own checks ran in the same ``make signoff``, each with its bad
input failing as it must, and passed but one: ``make macro_clocks`` failed
both runs with 304 unknown-edge faults in the cycles after the testbench's
first reset. The coefficient write path has no reset from this release, so
that words taken before a reset still reach the macros, and it carried the
unknown words of power-up until the parser's queue was cleared and the load
bus had flushed, up to 12 edges after ``rst_n`` rose, while the monitor
armed at the first edge with ``rst_n`` high. The monitor now arms 12 edges
after that edge, once (tests/clocks/README.rst), and both runs pass on
6de9210's RTL with both bad copies failing. The new ``make reset_words``
passed. The quiet-window power is 17.8 mW at 1.1 GHz and 19.5 mW at
1.2 GHz.

The views came from a clone of 4509cb7, which holds the record and changes
no layout input since 6de9210, with that layout copied in. There ``make -k
views check_views check_views_bad`` built every view, passed every check at
both grades, every model figure within 1 ps of the flat timing, and saw
every bad copy fail (``views/README.rst``). ``bist_mode`` now has setup and
hold arcs in the functional and BIST models (-106.9 ps and 198.4 ps at the
slow corner). In the same clone ``signoff run --release`` ran on both
configurations side by side: SIGNOFF PASS at each grade, 29 passed, the lock
check and the record's 20 figures among them.

Release 1.8
-----------

Layout of commit c10620b (release 1.8, the buffer recovery: synthesis
without joined-input gates, planned test-control trees, chains ordered by
clock-gate domain, hold repair off near-critical nets), built by ``make
signoff SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout of c10620b in
the project's tree, with ``build/`` empty. The make ran the two grades'
sign-offs side by side, each in four modes:

.. code-block:: text

   lsv (1.1 GHz):
   PASS  lock, size, placement, structure, design, equiv, lvs, grid, crossings, rtl
   PASS  bench (15 of 15), electrical (25 of 25), parasitics, slack (72 of 72),
         corners (17 of 17), power, coverage, routing, ir, macros (11 of 11)
   PASS  constrained (33 of 33), clocks (20 of 20), exceptions, sdc (38 of 38),
         gatesim (24 of 24), drc (3 of 3), mutants, goals (5 of 5)
   SIGNOFF PASS lsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
   lsv-1g2 (1.2 GHz): the same checks
   SIGNOFF PASS lsv-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup slack, worst mode and corner
     - +97.9 ps
     - +59.5 ps
   * - Hold slack, worst mode and corner
     - +10.2 ps
     - +10.2 ps
   * - Scan capture, setup (slow) and hold (fast)
     - +8,796.3 ps, +10.2 ps
     - the same
   * - Power, functional workload (goal)
     - 68.8 mW, macros 30.8 mW (at most 71.0 mW)
     - 75.1 mW, macros 33.8 mW (at most 77.5 mW)
   * - Static IR drop, functional
     - 1.73% (12.1 mV)
     - 1.89% (13.2 mV)
   * - Static IR drop, BIST, project check
     - 1.90% at worst
     - 2.07% at worst
   * - Wire length
     - 667,681 um
     - the same
   * - Sign-off drc
     - pass, 64,297 stock markers
     - the same
   * - Mutants caught
     - 93.3% of all, 85.0% in control logic
     - the same

The record check wrote the figures of each name to ``runs/signoff.csv``.
The project's own checks ran in the same ``make signoff`` and passed, each
with its bad input failing as it must, the new ones among them: the
joined-input check (no cell with two inputs on one net), the test-control
check with each tree's depth and inverters, and the drc markers by rule.
The quiet-window power is 17.9 and 19.6 mW.
The views came from a clone of a7a7c54, which holds the record and changes
no layout input since c10620b, with that layout copied in: its timing models
are written with each gate input timed alone (the views' hooks), which
c10620b does not have yet. There ``make -k views check_views
check_views_bad`` built every view, passed every check at both grades and
saw every bad copy fail (``views/README.rst``). In the same clone ``signoff run --release``
ran on both configurations side by side: SIGNOFF PASS at each grade, 29
passed, the lock check and the record's 20 figures among them.

Release 1.7
-----------

Layout of commit e32a5ef (release 1.7, the power recovery: a clock gate for
each coefficient macro, one read for most coefficient words, gated packer
registers), built by ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` from a
clean checkout of 8486ec4 in the project's tree, with ``build/`` empty. The
make ran the two grades' sign-offs side by side, each in four modes:

.. code-block:: text

   lsv (1.1 GHz):
   PASS  lock, size, placement, structure, design, equiv, lvs, grid, crossings, rtl
   PASS  bench (15 of 15), electrical (25 of 25), parasitics, slack (72 of 72),
         corners (17 of 17), power, coverage, routing, ir, macros
   PASS  constrained (33 of 33), clocks (20 of 20), exceptions, sdc (38 of 38),
         gatesim (24 of 24), drc (3 of 3), mutants, goals (5 of 5)
   SIGNOFF PASS lsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
   lsv-1g2 (1.2 GHz): the same checks
   SIGNOFF PASS lsv-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup slack, worst mode and corner
     - +79.1 ps
     - +39.5 ps
   * - Hold slack, worst mode and corner
     - +11.1 ps
     - +11.1 ps
   * - Scan capture, setup (slow) and hold (fast)
     - +8,724.0 ps, +11.1 ps
     - the same
   * - Power, functional workload (goal)
     - 68.7 mW, macros 30.9 mW (at most 71.0 mW)
     - 75.1 mW, macros 33.8 mW (at most 77.5 mW)
   * - Static IR drop, functional
     - 1.74% (12.2 mV on VSS)
     - 1.90% (13.3 mV on VSS)
   * - Static IR drop, BIST, project check
     - 1.91% at worst
     - 2.08% at worst
   * - Wire length
     - 657,640 um
     - the same
   * - Sign-off drc
     - pass, 64,620 stock markers
     - the same
   * - Mutants caught
     - 93.3% of all, 85.0% in control logic
     - the same

The record check wrote the 18 figures of each name to ``runs/signoff.csv``.
The checkout stood beside the locked files, so the lock check ran and
passed, and the goals check judged the new power goals with the outline's.
The project's own checks ran in the same ``make signoff`` and passed, each
with its bad input failing as it must, the new ones among them: the macro
clock monitor (no coefficient macro edge without an access, 33 and 35
reads a row), the power breakdown (groups adding up to the report's
figure) and the quiet-window power (17.6 and 19.3 mW). In the same checkout
``make -k views check_views check_views_bad`` built every view and passed
every check but ``check_view_liberty``, which failed on the hold arc at
``m_axis_tready`` at the slow corner (model 198.8 ps, flat 193.7 ps), and
saw every bad copy fail (``views/README.rst``). A clone of commit e4e3806,
which changes no layout input since e32a5ef and holds the recorded figures,
with that layout copied in, then ran ``signoff run --release`` on both
configurations side by side: SIGNOFF PASS at each grade, 29 passed, the
lock check and the record's 20 figures among them.

Release 1.6
-----------

Layout of commit 8705fd0 (release 1.6, release 1.5's RTL with the capture
hold fix and the clock rule of twice the spacing), built by ``make signoff
SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout of 1974a2d in the
project's tree, with ``build/`` empty. The make ran the two grades'
sign-offs side by side, each in four modes:

.. code-block:: text

   lsv (1.1 GHz):
   PASS  lock, size, placement, structure, design, equiv, lvs, grid, crossings, rtl
   PASS  bench (15 of 15), electrical (25 of 25), parasitics, slack (72 of 72),
         corners (17 of 17), power, coverage, routing, ir, macros
   PASS  constrained (33 of 33), clocks (20 of 20), exceptions, sdc (38 of 38),
         gatesim (24 of 24), drc (3 of 3), mutants, goals (4 of 4)
   SIGNOFF PASS lsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
   lsv-1g2 (1.2 GHz): the same checks
   SIGNOFF PASS lsv-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup slack, worst mode and corner
     - +91.6 ps
     - +53.3 ps
   * - Hold slack, worst mode and corner
     - +7.9 ps
     - +7.9 ps
   * - Scan capture, setup (slow) and hold (fast)
     - +8,748.0 ps, +7.9 ps
     - the same
   * - Power, functional workload
     - 86.9 mW (macros 49.2 mW)
     - 94.9 mW (macros 53.7 mW)
   * - Static IR drop, functional
     - 1.78% (12.5 mV on VSS)
     - 1.94% (13.6 mV on VSS)
   * - Static IR drop, BIST, project check
     - 1.68% at worst
     - 1.84% at worst
   * - Wire length
     - 575,790 um
     - the same
   * - Sign-off drc
     - pass, 62,076 stock markers
     - the same
   * - Mutants caught
     - 90.0% of all, 85.0% in control logic
     - the same

The record check wrote the 18 figures of each name to ``runs/signoff.csv``.
The checkout stood beside the locked files, so the lock check ran and
passed. The project's own checks ran in the same ``make signoff`` and
passed, each with its bad input failing as it must, the new ones among them:
the scan capture simulation (64 patterns, 933,328 bits compared, none
wrong), the test-control settling check (``scan_en`` 1,753.8 ps at the slow
corner against 2.5 ns) and the clock rule check (no clock shape under the
rule outside the 15,497 at pin access). In the same checkout ``make views
check_views check_views_bad`` built every view, the capture mode's among
them, passed every check and saw every bad copy fail. A clone of commit
351b088, which changes no layout input since 8705fd0 and holds the recorded
figures, with that layout copied in, then ran ``signoff run --release`` on
both configurations side by side: SIGNOFF PASS at each grade, 29 passed, the
lock check and the record's 20 figures among them.

Release 1.5
-----------

Layout of commit 256bca0 (release 1.5, built for the 1.2 GHz grade), built
by ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout with
``build/`` empty. The make ran the two grades' sign-offs side by side:

.. code-block:: text

   lsv (1.1 GHz):
   PASS  size, placement, structure, design, lvs, rtl, bench (15 of 15), crossings
   PASS  parasitics, electrical (19 of 19), corners (14 of 14), slack (54 of 54)
   PASS  grid, equiv, macros, routing, power, ir, exceptions, constrained, clocks, sdc
   PASS  coverage, gatesim (24 of 24), drc (3 of 3), mutants, goals (4 of 4)
   SIGNOFF PASS lsv: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults, record
   lsv-1g2 (1.2 GHz): the same checks
   SIGNOFF PASS lsv-1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup slack, worst mode and corner
     - +99.3 ps
     - +60.9 ps
   * - Hold slack, worst mode and corner
     - +9.1 ps
     - +9.1 ps
   * - Power, functional workload
     - 86.9 mW (macros 49.2 mW)
     - 94.9 mW (macros 53.7 mW)
   * - Static IR drop, functional
     - 1.78% (12.5 mV on VSS)
     - 1.94% (13.6 mV on VSS)
   * - Static IR drop, BIST, project check
     - 1.68% at worst
     - 1.84% at worst
   * - Wire length
     - 574,124 um
     - the same
   * - Sign-off drc
     - pass, 61,013 stock markers
     - the same
   * - Mutants caught
     - 90.0% of all, 85.0% in control logic
     - the same

The record check wrote the 18 figures of each name to ``runs/signoff.csv``.
The lock check is not applicable in a checkout outside the project's tree,
and ``signoff lock`` in the project's tree gives LOCK PASS. The project's
own checks ran in the same ``make signoff`` and passed, each with its bad
input failing as it must: those that do not depend on the period once, and
``check_flow``, ``check_clock``, ``check_ir_bist``, ``worst_paths``,
``hold_classes`` and ``vt_mix`` at each grade. The four-state reset check
(``make xcheck``), which ``make signoff`` did not yet run, passed in the
same checkout afterwards, and the target now runs it. The first clean run, at
5e0ba31, stopped the 1.2 GHz grade's power check, because the workload ran
at the testbench's default period; the configuration now passes the
workload 833 ps, and the run was started again from a clean checkout. The
comparison with release 1.4 is in speed-grade.rst. A clone of commit a513b43, which changes no
layout input since 256bca0 and holds the recorded figures, with that
layout copied in, then ran ``signoff run --release`` on both
configurations side by side: SIGNOFF PASS at each grade, 28 passed, the
record's 20 figures matching.

Release 1.4
-----------

Layout of commit 4ab366c (release 1.4, the metal-only ECO of release 1.3),
built by ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` from a clean
checkout with ``build/`` empty. The make rebuilt release 1.3's layout,
checked it against ``eco/base.sha256`` (``build/flow/final.def: OK``, and
the two netlists), built the ECO and ran ``signoff run
signoff/lsv-eco.toml``:

.. code-block:: text

   PASS  size, structure, design, placement, crossings, lvs, grid, equiv
   PASS  frozen       11 of 11 items (ports, pins, pin_order, outline, clock_tree,
                      placement, base_layers, layer/M8, layer/M9, layer/V7, layer/V8)
   PASS  parasitics, electrical (19 of 19), slack (54 of 54), corners (14 of 14), rtl
   PASS  macros, exceptions, constrained, clocks, sdc, routing, bench (15 of 15)
   PASS  coverage, power, ir, gatesim (24 of 24), drc (3 of 3), mutants, goals (8 of 8)
   SIGNOFF PASS lsv-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
                faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +48.8 ps
   * - Hold slack, worst mode and corner
     - +9.4 ps
   * - Frozen figures
     - 0 cells added, removed, moved or resized, 7 nets rerouted
   * - Power, functional workload
     - 87.6 mW
   * - Static IR drop, functional
     - 1.81%
   * - Static IR drop, BIST, project check
     - 1.71% at worst
   * - Wire length
     - 612,140 um
   * - Sign-off drc
     - pass, 60,781 stock markers in 14 rules
   * - Mutants caught
     - 90.0% of all, 85.0% in control logic

The record check wrote the 18 figures of ``lsv-eco`` to ``runs/signoff.csv``.
The lock check is not applicable in a checkout outside the project's tree,
and ``signoff lock`` in the project's tree gives LOCK PASS. The project's
own checks ran on the ECO'd layout in the same ``make signoff`` and passed,
each with its bad input failing as it must, the spare check with its fourth
bad copy and the mask comparison (``make eco_layers``) among them. The
worst-paths group ``eco_patch`` was added after this run and run on the
same layout (paths.rst). The comparison with release 1.3 is in
metal-eco.rst. A clone of commit 2709688, which changes no layout input
since 4ab366c, with that layout copied in, then ran ``signoff run
signoff/lsv-eco.toml --release``: SIGNOFF PASS, 29 passed, the record's 20
figures matching.

Release 1.3
-----------

Layout of commit ec46b17 (release 1.3, release 1.2's function with spare
cells), built by ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` from a
clean checkout with ``build/`` empty:

.. code-block:: text

   PASS  size, placement, structure, design, grid, equiv, lvs, macros, crossings
   PASS  rtl          6 of 6 items
   PASS  parasitics, electrical (19 of 19), corners (14 of 14)
   PASS  slack        54 of 54 items, func, shift and bist at slow and fast
   PASS  coverage     lines 99.6%, branches 98.7%
   PASS  bench (14 of 14), power, routing, exceptions, clocks, constrained, sdc, ir
   PASS  gatesim (22 of 22), drc (3 of 3), mutants, goals
   SIGNOFF PASS lsv: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +48.7 ps (``s_axis_tdata[16]`` to ``u_parser.page_header_taken``)
   * - Hold slack, worst mode and corner
     - +9.4 ps (a scan-in hop between the packer's output registers)
   * - Die area, goal at most 52,430 um2
     - 52,428 um2
   * - Power, functional workload
     - 87.6 mW (clock 8.0 mW, leakage 4.7 mW, macros 49.2 mW)
   * - Static IR drop, functional
     - 1.81% (12.6 mV on VSS)
   * - Static IR drop, BIST, project check
     - 1.71% at worst
   * - Spare cells, project check
     - 40 clusters, 800 cells, every row site within 29.5 um of every type
   * - Wire length
     - 612,129 um (598,746 um in release 1.2)
   * - Mutants caught
     - 90.0% of all, 85.0% in control logic

The lock check is not applicable in a checkout outside the project's own
tree, and was run in the project's tree with ``signoff lock`` (LOCK PASS).
The drc deck ran on 111 of the die's 551 windows, as by default, and its
60,776 markers in 14 rules that stock blocks also break are not judged. The
project's own checks ran on the same layout in the same ``make signoff``
and passed, each with its bad input failing as it must. The comparison
with release 1.2 is in spares.rst. A clone of commit d6aa30c, which changes no
layout input since ec46b17, with that layout copied in, then ran ``signoff
run signoff/lsv.toml --release``: SIGNOFF PASS, 28 passed, the record's 20
figures matching.

Release 1.2
-----------

Layout of commit 723b4c3 (the ECO of release 1.1's layout), built by ``make
signoff SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout, with release
1.1's layout rebuilt and checked by its digests first. The sign-off read
the ECO'd layout with the ``[frozen]`` table against release 1.1's DEF and
ended SIGNOFF PASS (28 passed), with setup +45.3 ps, hold +10.2 ps, power
87.3 mW, functional IR drop 1.80%, the BIST estimate 1.70%, 751 cells
added, 569 removed, none resized or moved, 2,235 nets rerouted, and 59,863
stock drc markers. Its release run (``--release`` at 836f749) passed with
29 checks, frozen and the record's 20 figures among them (eco.rst).

Release 1.1
-----------

Layout of commit a430f23, built by ``make signoff SIGNOFF_FLAGS="-j 4
--record"`` from a clean checkout, ended SIGNOFF PASS (27 passed) with
setup +47.2 ps, hold +10.2 ps, power 87.2 mW, functional IR drop 1.80%, the
BIST estimate 1.70% and 93.3% and 95.0% of the mutants caught. Its drc read
111 windows with 58,819 stock markers in 14 rules, among them GATE.S.1 with
11 markers at one place in the crossing channel beside lane 0's west stack
(x 27.7 um, y 87.5 um), where an OA332x1 abuts a mirrored INVx1. A second
draw, ``--only drc --seed 7``, also passed (58,702 markers in 15 stock
rules). Its release run (``--release`` at 32fbe4d) passed with 28 checks and
the record's 20 figures matching.

The run before, on the layout of 0aed6ae (release 1.0), ended SIGNOFF PASS
with setup +35.9 ps and hold +9.8 ps, and the project's BIST IR estimate
failed at 3.02% (rail-ends.rst).
