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

Layout ec9ae74, RTL frozen at 6f3e2a2, 40 minutes on four jobs:

.. code-block:: text

   PASS  lock, size, structure, design, placement, equiv, lvs, grid
   PASS  coverage     lines 99.6%, branches 98.7%
   PASS  rtl          6 of 6 items (scan_en = 0)
   PASS  parasitics, electrical (19 of 19), corners (14 of 14)
   PASS  slack        54 of 54 items, func, shift and bist at slow and fast
   PASS  macros, routing, power, bench (11 of 11), ir, exceptions, clocks
   PASS  constrained, sdc, gatesim (16 of 16), drc (3 of 3), mutants, goals
   SIGNOFF PASS lsv: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +39.5 ps
   * - Hold slack, worst mode and corner
     - +9.0 ps
   * - Power, functional workload
     - 87.6 mW (clock 7.7 mW, leakage 4.7 mW)
   * - Static IR drop, functional
     - 1.78% (12.5 mV on VSS)
   * - Static IR drop, BIST, project check
     - 2.30% at worst (group 2, weighted by location)
   * - Utilization, cells, taps and macros over the core
     - 66.7%
   * - Mutants caught
     - 93.3% of all, 95.0% in control logic

The timing of paths through the macros rests on their typical-only views,
and the drc deck ran on 111 of the die's 551 windows, as it does by default
for a die of this size; 51,417 markers in 13 rules that stock blocks also
break are not judged. The record check compares nothing on a run that writes
the file. The shift mode is not searched for crossings, since it only shifts
chains. The project's own checks ran on the same layout (make signoff):
insertion delay, Vt share, collars, scan flush, flow and BIST drop all
passed; the macro clock lead stays open in the pending list.
