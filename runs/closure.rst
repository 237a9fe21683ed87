Closure at the frozen outline
=============================

The first full pass (layout of commit ec9ae74) met every sign-off check with
5,755 hold buffers, 8.6% of its routed cells. This record counts them by the
endpoint each one serves, follows the two largest classes to their causes,
and gives each attempt's figures. The RTL is frozen at 6f3e2a2 throughout,
and no attempt changed the netlist, the outline or the macro placement.

How the hold buffers are counted
--------------------------------

``make hold_classes`` reads the routed database (``route_eco.odb``) in one
session a corner, with the flow's constraints and the router's extraction,
and takes the worst hold path through the input of every cell that the
repair named ``hold*``. The path's endpoint and startpoint give the class,
and the corner with the smaller slack through the buffer is the one that
needs it. The classes map to modes as follows: scan-in hops and the scan
input ports to ``shift``, the BIST side of a collar to ``bist``, and the rest
to ``func``.

On the first full pass every hold buffer is needed at the fast corner:

.. code-block:: text

   class                            mode     fast   slow   share  detail
   scan-in hop                      shift    3831      0   66.6%  SI 3831
   macro input, functional side     func     1110      0   19.3%  addr_in 608, wdata_in 201, waddr_in 80, ...
   macro input, BIST side           bist        0      0    0.0%
   functional D pin                 func      180      0    3.1%  D 180
   input port                       func      572      0    9.9%  port s_axis_tdata 562, ...
   scan input port                  shift      62      0    1.1%  port scan_in 62
   output port                      func        0      0    0.0%
   all                                       5755      0  100.0%

The largest class was not the macro inputs, as the design review expected,
but the scan-in hops.

Scan-in hops
------------

The chains were stitched in placement order before the tree. Of 14,687 hops,
5,916 joined two flops on different leaf clock nets, and every one of the
3,831 scan-in hold buffers sat on such a hop. No hop inside one leaf net had
a hold buffer. A hop across leaf nets launches on one branch and captures on
another, so the branches' skew and the 5% clock derate on their uncommon
part come on top of the 8 ps hold uncertainty.

After the tree, ``flow/scan_order.tcl`` walks each chain one leaf net at a
time. Each chain keeps its flops and its first and last flop, so the scan
ports and the synchronizer rule stay as stitched. The next leaf group is the
one with the nearest flop, and inside a group the nearest flop comes next.
Hops across leaf nets fell from 5,916 to 866, and the scan wire (Manhattan,
flop to flop) from 29.5 to 27.4 mm. The first try ordered the groups by
their mean place in the old walk, which left 877 crossings but doubled the
scan wire to 54.4 mm and cost 17 ps of setup after the tree's repair.

Macro inputs and the clock lead
-------------------------------

The tree builder had balanced every macro clock pin with the registers by
one or two buffers behind each of the 24 macro clock gates (16 page-pair
gates driving two coefficient macros each, and the vector macros' read and
write gates). ``flow/macro_clock.tcl`` takes those buffers out, sizes each
gate up to ``ICGx5`` so that it drives its macros itself, and then hangs a
gate whose macros still come less than 40 ps ahead at the slow corner on a
higher tree net. The level and the delay are chosen per gate, in two passes,
as the ones whose lead comes nearest 50 ps.

An ``ICGx1`` left to drive two macro clock pins (25 fF each) took 429 ps, so
the gates must be sized before anything else. The first way of hanging a
gate higher connected its clock pin straight to the upper net. The gates sit
beside their macros, far from the upper nets' drivers, and the long wires
slowed those nets. Register skew at the slow corner rose from 27 to 50 ps,
and the hold buffers at functional D pins from 180 to 632. The second way
puts a tap buffer at the upper net's driver and lets it drive the wire to
the gate, so the upper net carries one more pin and no long wire. Its size
is part of the choice.

Attempts
--------

Figures are the router's own, on its extraction of the routed database,
except the sign-off row. Leads and skews come from ``make check_clock``.
Attempt 1 was judged after the tree only. Attempts 1 and 2 ran on working
versions of ``flow/scan_order.tcl`` and ``flow/macro_clock.tcl`` that were
not committed (the group order by mean place, and the gates straight on the
upper nets). Attempt 3 is the layout of commit 0aed6ae: the clean
``make signoff`` built a final DEF identical to the one measured here.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - 1: scan order
     - 2: + lead, gates on upper nets
     - 3: + lead through taps, clock rule
   * - Hold buffers after the tree
     - 3,708
     - 1,950
     - 861
     - 811
   * - Hold buffers in all
     - 5,755
     - n/r
     - 2,017
     - 1,400
   * - of which scan-in hops
     - 3,831
     - n/r
     - 574
     - 478
   * - of which macro inputs
     - 1,110
     - n/r
     - 115
     - 97
   * - of which functional D pins
     - 180
     - n/r
     - 632
     - 287
   * - of which input ports (``s_axis_tdata`` and others)
     - 572
     - n/r
     - 625
     - 467
   * - of which scan input ports
     - 62
     - n/r
     - 71
     - 71
   * - Macro lead, slow corner (ps)
     - -9.5 to +3.8
     - n/r
     - 41.3 to 66.6
     - 44.6 to 65.0, mean 52.4
   * - Macro lead, fast corner (ps)
     - n/r
     - n/r
     - 24.0 to 40.0
     - 27.8 to 42.4, mean 35.5
   * - Register skew, slow and fast (ps)
     - 27.4, 22.2
     - n/r
     - 50.5, 37.1
     - 37.8, 21.2
   * - Setup WNS, slow corner (ps)
     - +31.0
     - +23.2 after the tree
     - +30.6
     - +34.9
   * - Hold WNS, fast corner (ps)
     - +9.5
     - +10.1 after the tree
     - +12.2
     - +10.7
   * - Cells (taps and fill left out)
     - 66,709
     - n/r
     - 62,975
     - 62,387
   * - Sign-off setup and hold (ps)
     - +39.5, +9.0
     - n/r
     - n/r
     - +35.9, +9.8
   * - BIST IR estimate (``make check_ir_bist``)
     - 2.30%
     - n/r
     - n/r
     - 3.02%, over the 3% limit

Attempt 3 is the one kept. The macro-input class fell from 1,110 to 97, and
the scan-in hops from 3,831 to 478. The largest class left is the input
stream (453 buffers on ``s_axis_tdata``), whose port budget gives a minimum
input delay of 0 ps at the registers' mean clock arrival, so each of its
capture flops clocked later than the mean needs delay. That budget is the
specification's, and it is left as it is.

The lead scales with the corner, because it is made of cell and wire
delay. At the fast corner, where hold binds, it is about two thirds of the
slow corner's (mean 35.5 ps), and together with the launching flop's
clock-to-output it covers the macros' 50 ps hold at all but 97 pins.
Setup on the macro input paths lost what the read paths gained, and the
whole-block setup slack at sign-off went from +39.5 to +35.9 ps (``make
worst_paths`` lists the worst path of each group).

The BIST IR estimate rose from 2.30% to 3.02% between the first full pass
and attempt 3, at the rail of row 594 by the north-west corner of lane 0's
west stack (23.1, 162.8 um). The functional drop there went from 5.9 to
7.6 mV while the power within 15 um stayed at 0.47 mW, and the power grid
did not change. The worst pin is a BUFx16f of lane 0's datapath clock tree,
which the legalizer moved from x 19.98 to 23.22 um. Its own drop rose from
4.85 to 7.57 mV while the tree's other buffers around it stay near 3.8 mV.
The rail's M5 via columns stand at x 18.66 and 24.06 um, and the second lies
over the stack's halo, so the last 5 um of each rail before the stack are
fed from one side only. A clock buffer, which draws current every cycle, at
that open end sags the most. Closing it needs a new layout (an M2 to M5
connection at the rail ends beside the stacks, or keeping clock buffers off
them), so the item stood in the pending list. It was closed after release
1.0 by M5 straps at the rail ends, which brought the estimate to 1.70% on
the layout of a430f23 (rail-ends.rst).

Clock nets
----------

Clock nets get a non-default rule after the tree's repair and before global
route, so that no repair step meets a tree built with rules: double width
and double spacing on M3 to M7, and double spacing on M2 (``create_ndr``,
``assign_ndr -all_clocks``). Global route and its repair ran without error.
On the tree of attempt 2, global route with the rule left 25 gcell edges over
the reduced capacity (12 without), none over the real track count, and
setup after its repair came out +31.5 ps against +18.3 ps without the
rule, since wider clock wires have less resistance. Detailed route gave no
violation. Insertion at the slow corner is 262.9 to 353.7 ps, under the
380 ps limit.

Not checked
-----------

The clock rule's effect on crosstalk and electromigration is not measured,
since neither the flow nor the sign-off judges them, and the sign-off's
routing check holds nets with a rule to the LEF's spacing, not the rule's. The scan order was
judged by hold buffers and scan wire only. The hold buffer count reads the
flow's constraints, not each sign-off mode's own.
