Whole sign-off runs
===================

Each run is ``signoff run signoff/lsv.toml -j 4`` on the routed layout that
``make route`` built from the commit named, in all three modes (func, shift
and bist) at the slow and fast corners. The figures of the last run stand in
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

Layout of commit a430f23 (release 1.1), built by ``make signoff
SIGNOFF_FLAGS="-j 4 --record"`` from a clean checkout with ``build/`` empty,
RTL frozen at 6f3e2a2. Synthesis and the layout to the GDS took 2 minutes
and the sign-off 40 minutes on four jobs:

.. code-block:: text

   PASS  size, placement, structure, design, equiv, grid, lvs, crossings
   PASS  rtl          6 of 6 items
   PASS  coverage     lines 99.6%, branches 98.7%
   PASS  bench (11 of 11), macros (11 of 11), parasitics, electrical (19 of 19)
   PASS  slack        54 of 54 items, func, shift and bist at slow and fast
   PASS  corners, power, ir, routing, exceptions, constrained, clocks, sdc
   PASS  gatesim (16 of 16), drc (3 of 3), mutants, goals
   SIGNOFF PASS lsv: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +47.2 ps (``s_axis_tdata[8]`` to ``u_parser.page_header_taken``)
   * - Hold slack, worst mode and corner
     - +10.2 ps (a scan-in hop in lane 0)
   * - Die area, goal at most 52,430 um2
     - 52,428 um2
   * - Power, functional workload
     - 87.2 mW (clock 7.8 mW, leakage 4.7 mW, macros 49.2 mW)
   * - Static IR drop, functional
     - 1.80% (12.6 mV on VSS)
   * - Static IR drop, BIST, project check
     - 1.70% at worst (group 0, weighted by location)
   * - Design area, cells and macros
     - 33,243 um2 (66% of the core)
   * - Wire length
     - 582,940 um (630,768 um on 0aed6ae)
   * - Mutants caught
     - 93.3% of all, 95.0% in control logic

The lock check is not applicable in a checkout outside the project's own
tree, and was run there with ``signoff lock`` (LOCK PASS). The timing of
paths through the macros rests on their typical-only views, and the drc deck
ran on 111 of the die's 551 windows, as it does by default for a die of this
size; 58,819 markers in 14 rules that stock blocks also break are not
judged. One of those rules is new against 0aed6ae: GATE.S.1, with 11
markers at one place in the crossing channel beside lane 0's west stack
(x 27.7 um, y 87.5 um), where an OA332x1 abuts a mirrored INVx1. The shift mode
is not searched for crossings, since it only shifts chains. A second draw
of 111 windows, ``signoff run signoff/lsv.toml --only drc --seed 7`` on the
same layout, also passed (3 of 3 items; 58,702 markers in 15 stock rules,
V1.S.4 with one marker the new one). Two draws of 111 of the die's 551
windows have thus been read; they may overlap.

The project's own checks ran on the same layout in the same ``make
signoff``: floorplan, flow at both corners, clock insertion and lead, Vt
share, scan flush, collars, BIST IR estimate, copy checker, document
tables, worst paths and hold classes passed, each with its bad input failing
as it must (``make signoff`` ended with status 0).

The run before, on the layout of 0aed6ae (release 1.0), ended SIGNOFF PASS
with setup +35.9 ps and hold +9.8 ps, and the project's BIST IR estimate
failed at 3.02% (rail-ends.rst).
