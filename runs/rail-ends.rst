Rail ends and keep-outs after release 1.0
=========================================

Release 1.0 (layout of commit 0aed6ae) passed the whole sign-off, but the
project's BIST IR estimate (``make check_ir_bist``) gave 3.02% against the
3% limit, and it stood in the pending list. This record follows it to its
cause, gives the fix and the runs that judged it, and a fault in the
floorplan check that turned up on the way. The RTL stays frozen at 6f3e2a2,
and neither the outline nor the macro placement changed.

Cause
-----

The worst pin of the estimate was a BUFx16f of lane 0's datapath clock
tree at the rail of row 594, just west of lane 0's west stack (23.1,
162.8 um; closure.rst). The M5 straps stand at a fixed pitch of 5.4 um over
the whole core, and each M2 rail joins them only where it crosses one. A
row that ends at a macro's keep-out ends wherever that pitch leaves it, so
the rail's last via up to M5 can lie up to one pitch before its end.
``scripts/rail_overhang.py`` on the routed DEF of 0aed6ae (each rail's ends
against the M2 to M3 vias on it) gave these distances from each rail end to
its last via:

.. list-table::
   :header-rows: 1

   * - Rail ends at
     - Rows
     - VDD (um)
     - VSS (um)
   * - Parser strip, east end (lane 0's west stack)
     - 316
     - 5.154
     - 4.962
   * - Lane channels, west ends
     - 270 each
     - 1.056, 0.408, 5.106, 4.458
     - 1.248, 0.600, 5.298, 4.650
   * - Lane channels, east ends
     - 270 each
     - 1.806, 2.454, 3.156, 3.858
     - 1.614, 2.262, 2.964, 3.666
   * - Packer strip, west end
     - 316
     - 2.406
     - 2.598
   * - Beside the vector macros
     - 12 or 13 each
     - 0.078 to 4.728
     - 0.534 to 5.286
   * - Core edges, west and east
     - 328
     - 0.300, 3.534
     - 0.492, 3.342

The lane pitch (60.048 um) is not a multiple of the strap pitch, so the
distances drift by 0.648 um from lane to lane, and no one offset of the
straps would have served every end. The stretch of rail past the last via
is fed from one side only; the buffer at the parser strip's east end sat
5 um past it, and its drop (7.57 mV) was twice that of the tree's other
buffers around it (about 3.8 mV).

Fix
---

``flow/rail_ends.tcl`` runs in the power grid stage after the grid is
built. For each run of neighbouring rails that end at the same x, it takes
each net whose rails there end more than ``rail_end_overhang`` (1 um) past
their last via, and adds an M5 strap of that net just inside the end
(``rail_end_inset``, 0.05 um from the end to the strap's edge), with the
grid's own via stack (M2 to M3, the M3 pad, M3 to M4, M4 to M5) on each of
the net's rails there and an M5 to M6 via where each M6 strap of the net
crosses. A strap is kept clear of every other M5 special shape by the
grid's own strap spacing, and one that no M6 strap crosses, which would join
rails but feed none, is left out and named in the log. The grid's rule
check in the same stage found no violation.

On the new layout the stage adds 49 straps and leaves out 2, those at the
core's east edge, where the M6 straps stop 3.5 um short of the core edge.
Every rail end beside a macro now has its last via within 0.726 um
(``power_grid.log``; ``scripts/rail_overhang.py`` on the DEF of a430f23).

Keep-outs
---------

The floorplan set each coefficient macro's halo to 3 um on its pin edge and
1 um on its other sides, and ``make check_floorplan`` passed on it. Reading
the rows around the stacks for the table above showed otherwise: the rows
stood 1 um from every coefficient macro's pin edge (3.0 um west of lane 0's
west stack, 1.0 um east of it, 1.0 um west of each east stack). A run with
the west stacks' halo values swapped (3 um on the right) cut the rows
exactly as before, so the row cutting does not give one side in x more than
the other as set. The check had read the DEF's halo values as if they were
the master's sides, and never looked at the rows.

Every layout so far, release 1.0 included, routed with 1 um on the pin
edges without a router violation and met hold at the macro inputs, so the
plan now gives every coefficient macro 1 um on each side (the vector macro
1.5 um) and keeps the ports 3 um clear of the macro edges at the channel
ends, as before. The parser strip gains 2 um of rows at its east end. The
floorplan check now holds every halo to the settings and fails any row
piece inside a macro's keep-out; it failed on the placed DEF of 0aed6ae
(halo values 3.0 1.0 1.0 1.0 against 1.0 planned) and fails in CI on a copy
of the placed DEF with one row piece started 0.54 um into lane 0's west
stack's keep-out.

Runs
----

Each run went from the floorplan to the GDS (``make route``, four threads),
then through the sign-off's power and IR checks alone (``signoff run
--only power,ir``) and ``make check_ir_bist`` on that report. Slacks are the
router's own after the routed repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ps)
     - Power (mW)
     - Drop VDD, VSS (mV)
     - BIST estimate
   * - Release 1.0 (0aed6ae)
     - +34.87, +10.68
     - 87.46
     - 11.21, 12.44
     - 3.02%, at the parser strip's east end
   * - Rail-end straps (c7cb21a)
     - +43.26, +10.08
     - 87.56
     - 11.17, 12.42
     - 1.68%, at lane 0's vector macro
   * - Rail-end straps, west stacks' halo values swapped
     - +46.47, +5.29
     - not run
     - not run
     - not run; rows as before, so dropped
   * - Rail-end straps, 1 um keep-outs (1264d19)
     - +43.94, +11.25
     - 87.20
     - 11.31, 12.59
     - 1.70%, at lane 0's vector macro

The worst pin of the estimate is now the vector macro of the BIST group
itself, as the estimate's arithmetic expects, and no rail end. The
functional drop barely moves (1.78% to 1.80% on ``VSS``), since its worst
pin was never at a rail end. The last layout is the one kept; its whole
sign-off from a clean checkout is in signoff.rst.

Not done
--------

The rails at the core's east edge still end 3.3 to 3.5 um past their last
via; no macro stands there, and the drop there is not the worst. The
straps' effect on routing was judged by the router's violations (none)
and the routed slacks only.
