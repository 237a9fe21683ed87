Power recovery
==============

Release 1.6 draws 86.9 mW at 1.1 GHz and 94.9 mW at 1.2 GHz on the
functional workload, 49.2 mW (53.7 mW) of it in the macros. Release 1.7 must
draw at least 15% less at both grades on the same workload and window, with
the function, the interface, the cycle counts and the outline unchanged.

Starting point
--------------

The figures come from ``signoff run --only power,ir`` on release 1.6's
layout (commit 8705fd0) at both grades, broken down by ``make
power_breakdown`` (``scripts/power_breakdown.py``). The window is the one
that the workload run prints inside the solve of its third step, which has a
page write beside it: 21,966.4 to 27,435.0 ns at 1.1 GHz, 6,016 cycles
(20,129.9 to 25,141.2 ns at 1.2 GHz). The groups add up to the report's
``power_mw`` exactly. Leakage is a column of every group, and the macro
figure is the fixed 0.17 mW (0.20 mW) that the sign-off adds to every macro.

.. list-table:: Release 1.6 at 1.1 GHz, solve window (mW)
   :header-rows: 1

   * - Group
     - Instances
     - Internal
     - Switching
     - Leakage
     - Macro figure
     - Total
   * - Coefficient macros, clocked
     - 16
     - 25.636
     - 0.076
     - 2.062
     - 2.720
     - 30.494
   * - Coefficient macros, idle
     - 16
     - 0
     - 0
     - 2.062
     - 2.720
     - 4.782
   * - Vector macros, clocked
     - 4
     - 12.580
     - 0.102
     - 0.516
     - 0.680
     - 13.877
   * - Clock buffers and inverters
     - 594
     - 2.523
     - 4.793
     - 0.003
     -
     - 7.318
   * - Clock gates
     - 68
     - 0.051
     - 0.199
     - 0
     -
     - 0.250
   * - Registers
     - 14,790
     - 18.871
     - 2.400
     - 0.005
     -
     - 21.275
   * - of which clock pins (estimate)
     -
     -
     -
     -
     -
     - 13.602
   * - Combinational logic
     - 46,265
     - 2.614
     - 6.135
     - 0.019
     -
     - 8.768
   * - Hold buffers
     - 1,607
     - 0.079
     - 0.036
     - 0
     -
     - 0.115
   * - Total
     -
     - 62.353
     - 13.740
     - 4.667
     - 6.120
     - 86.880

At 1.2 GHz the same groups give 33.318, 5.262, 15.154, 7.985, 0.273,
23.214 (14.842 at the clock pins), 9.564 and 0.125 mW, 94.895 mW in all.
The clock-pin share of the registers is estimated from each register's
clock activity and its Liberty clock-pin energy, averaged over states at
20 ps of slew.

Each macro's clock edges in the window are the same in every lane:

.. list-table:: Clock edges in the 6,016-cycle window, one lane
   :header-rows: 1

   * - Macro
     - State
     - Edges
     - Power (mW)
   * - ``coef[2]``, ``coef[3]`` (page 1, the solve's)
     - read by the solve
     - 6,016 each
     - 3.27 each
   * - ``coef[4]``, ``coef[5]`` (page 2)
     - written beside the solve
     - 512 each (456 in lane 0)
     - 0.55 each
   * - ``coef[0]``, ``coef[1]``, ``coef[6]``, ``coef[7]``
     - idle
     - 0
     - 0.30 each
   * - Vector macro
     - read and written by the solve
     - 6,016 read, 376 write
     - 3.47

Waste and its estimate
----------------------

A macro clocked for a cycle draws 2 x 1.345 pJ at its clock pin, 2.96 mW if
clocked every cycle at 1.1 GHz.

#. **Page pair clocked as one.** A row is held by one macro of its page's
   pair (local rows 0 to 7 in macro ``2p``, 8 to 15 in ``2p + 1``), but both
   get every edge. A gate for each macro halves the solve's 12,032 edges a
   lane to 6,016, which saves 4 x 2.96 = 11.8 mW. The page write clocks
   both macros of page 2 for 512 edges each while a beat writes only one of
   them, which with a gate each saves about 4 x 512/6,016 x 2.96 = 1.0 mW.
   Estimate 12.8 mW.
#. **Each word read twice.** A lane reads a 64-bit word and keeps one half,
   so both columns of a word cost a read. Reading each word once and keeping
   the other half for the next column would take 32 of a row's 64 reads.
   The column order reads a lane's odd column one group (three or four
   positions) after its even one, except at two places where a row reads a
   word again (specification, section Coefficient reads), so a row takes 34
   reads on average: 30/64 of 6,016 edges a lane, 4 x 30/64 x 2.96 =
   5.6 mW.
#. **Register banks clocked without need.** In the window, 980 register
   banks (3,295 flops) get a clock edge every cycle while their outputs
   change in less than 1% of cycles, 4.37 mW in all, 3.96 mW of it at the
   clock pins. The largest are the packer's seven 128-bit registers
   (``m_axis_tdata``, ``answer_data[0..3]``, ``beat_data``,
   ``spare_data``), 0.154 mW each at the clock pins, then 32-bit registers
   of the configuration, sequencer and parser, 0.038 mW each. Gating the
   packer's answer queues and its beat and spare registers by their load
   enables saves about 6 x 0.154 = 0.92 mW. ``m_axis_tdata`` stays on the
   free clock, because its load enable comes from ``m_axis_tready``, whose
   path is the block's worst setup path. The collars' bus copies (11 flops
   in each coefficient collar, 8 in each vector collar, 384 in all) are used
   only under BIST and take about 384 x 1.2 uW = 0.46 mW.
#. **What stays.** The vector macros read a new current every cycle of a
   solve, so nothing is saved there. The idle coefficient macros' 4.8 mW
   is their leakage and the sign-off's fixed figure. Hold buffers draw
   0.12 mW.

The new logic costs something back: 128 reuse register bits a lane loaded
at about a quarter of the cycles, a 32-bit register a lane that follows the
capture register, and 86 more clock gates, about 0.4 mW in all. The
estimate is then 12.8 + 5.6 + 0.9 + 0.5 - 0.4 = 19.4 mW, 67.5 mW at
1.1 GHz (22% less) and, scaled with the clock, 73.7 mW at 1.2 GHz.

Target
------

The specification sets at most 71.0 mW at 1.1 GHz and 77.5 mW at 1.2 GHz
(18% below release 1.6) on the same workload and window, which is below the
required 15% (73.8 mW and 80.6 mW) and leaves about 3.5 mW for estimates
that fall short. Both configurations carry it as a goal on ``power_mw``.

Idle power
----------

Between steps no solve runs. ``make power_idle`` runs the final netlist
through the workload in the simulator, dumps the nets from the start of
the sign-off's window to the end of a quiet window after step 2, in which no
transfer, strobe or busy occurs, and computes the power of both windows in
the sign-off's power engine with its TT Liberty, layout, parasitics and port
loads and the same macro figure. The quiet window runs from edge 31,102 to
35,092 (3,990 cycles; 28,271.3 to 31,898.2 ns at 1.1 GHz, 25,907.5 to
29,231.2 ns at 1.2 GHz). On release 1.6 the solve window gives 86.881 mW
(sign-off 86.880 mW) and 94.895 mW (94.895 mW), and the quiet window
18.520 mW and 20.304 mW, 6.12 mW and 7.20 mW of it the macro figure.

Changes
-------

#. A clock gate for each coefficient macro (``coef[m].u_macro_gate``),
   enabled by the macro's own read or write enable or its collar's BIST
   request.
#. One read per coefficient word in the regular part of the column order,
   with four reuse registers a lane (specification, section Coefficient
   reads).
#. The packer's answer queues (16 registers of 32 bits), beat register and
   spare register behind gates enabled by their load enables.
#. The collars' BIST bus copies behind a gate enabled by the BIST run flag.
   This was taken out again after the first layout with it: it added 36
   small clock domains beside the macros, and the trial layout's hold
   buffers at macro inputs and on scan hops rose with them (see Hold
   buffers). Its saving was not measured apart from the packer's.

Cycle counts and the locked testbench are unchanged: ``solve_cycles``
6,204, ``fallback_cycles`` 10,300 and ``bist_cycles`` 10,245 in the
sign-off's bench, every run passing. ``make macro_clocks`` finds no
coefficient macro edge without an access in the workload and bist runs,
1,760 even rows with 33 reads and 1,760 odd rows with 35, and under BIST
exactly one page's two macros clocked in every lane.

Result
------

Release 1.7 is the layout of commit e32a5ef, with the outline, floorplan,
power grid, clock rule and spare clusters of release 1.6. Its figures come
from the clean-checkout ``make signoff`` of the release (sign-off power and
ir at both grades, then ``make power_breakdown`` and ``make power_idle`` at
each grade). The trial layouts on the way gave 69.5 mW (lane changes
alone), 68.0 mW (with the collars' gates) and 67.9 mW (without them, at
5cf7b6e) at 1.1 GHz.

.. list-table:: Solve window at 1.1 GHz (mW)
   :header-rows: 1

   * - Group
     - Release 1.6
     - Release 1.7
     - Change
   * - Coefficient macros, clocked
     - 30.494
     - 12.194
     - -18.300
   * - Coefficient macros, idle
     - 4.782
     - 4.782
     - 0
   * - Vector macros
     - 13.877
     - 13.882
     - +0.005
   * - Clock buffers and inverters
     - 7.318 (594)
     - 7.398 (840)
     - +0.080
   * - Clock gates
     - 0.250 (68)
     - 0.178 (118)
     - -0.072
   * - Registers
     - 21.275 (14,790)
     - 20.947 (15,494)
     - -0.328
   * - of which clock pins (estimate)
     - 13.602
     - 12.981
     - -0.621
   * - Combinational logic
     - 8.768
     - 9.236
     - +0.468
   * - Hold buffers
     - 0.115 (1,607)
     - 0.078 (1,533)
     - -0.037
   * - Leakage (in the groups above)
     - 4.667
     - 4.669
     - +0.002
   * - Total
     - 86.880
     - 68.695
     - -18.185 (-20.9%)

At 1.2 GHz the total falls from 94.895 to 75.052 mW (-19.843 mW, -20.9%).
Both are within the specification's 71.0 and 77.5 mW and the required
73.8 and 80.6 mW.

Each coefficient macro of the solve's page now gets about 1,600 edges in
the window instead of 6,016, and each macro written beside it 200 or 256
instead of 456 or 512:

.. list-table:: Clock edges in the 6,016-cycle window, lane 1
   :header-rows: 1

   * - Macro
     - Release 1.6
     - Release 1.7
   * - ``coef[2]``, ``coef[3]`` (read)
     - 6,016 and 6,016
     - 1,601 and 1,595
   * - ``coef[4]``, ``coef[5]`` (written)
     - 512 and 512
     - 256 and 256
   * - Vector macro, read / write
     - 6,016 / 376
     - 6,016 / 376

In the final DEF each macro's gate, an ``ICGx5`` after the clock stage,
stands 1.8 to 14.7 um (8.7 um on average, Manhattan distance from the
gate's origin to the centre of the macro's clock pin) from the pin that it
drives, measured once with a short script on the DEF; no project check
holds this. The macro clock lead is 36.2 to 66.3 ps at the slow corner
against its design figure of 50 ps (``make check_clock``), and insertion
246.8 to 332.2 ps against the 380 ps cap.

Estimate against measurement
----------------------------

The macro saving is split between the first two candidates by the edges
that each removes (26,112 and 11,280 in the four lanes), at the measured
0.49 uW per edge in the window. The packer's and the new logic's figures
are the summed power of their cells in the sign-off's instance table.

.. list-table:: 1.1 GHz (mW)
   :header-rows: 1

   * - Candidate
     - Estimate
     - Measured
   * - Gate for each coefficient macro
     - 12.8
     - 12.8
   * - One read per word (34 reads a row)
     - 5.6
     - 5.5
   * - Packer queues, beat and spare registers
     - 0.92
     - 1.03 (their cells, 1.035 to 0.010)
   * - Collars' bus copies
     - 0.46
     - taken out
   * - New logic (reuse registers, their gates and select registers)
     - -0.4
     - -0.56 (720 cells)
   * - Other cells (combinational logic, clock buffers, hold buffers)
     - 0
     - -0.6
   * - Total
     - 19.4 (18.9 without the collars)
     - 18.2

No candidate misses its estimate by a third. The new logic costs 0.56 mW
against about 0.4 mW: the 32-bit register that follows the capture register
(``held_half``) is clocked every cycle of a solve and the select registers
toggle with every position, which the estimate counted at a quarter duty.
The rest of the logic draws 0.6 mW more, mostly combinational (+0.47 mW)
and clock buffers (+0.08 mW, 246 more of them for the new gated domains);
the reuse path's 1,024 read-data wires a layout add switched capacitance
that the estimate left out.

What limits further recovery
----------------------------

- The vector macros read a new current every cycle of a solve: 13.9 mW,
  20% of the total, with nothing to reuse.
- The idle coefficient macros and the sign-off's fixed figure: 4.8 mW.
- Register clock pins, 13.0 mW (estimate), almost all of them in the lanes'
  datapaths, which change every cycle of a solve. 976 small banks (2,541
  flops) still take a clock every cycle while their outputs change in less
  than 1% of cycles, 3.06 mW at the clock pins, the largest now 32-bit
  registers of 0.04 mW each and ``m_axis_tdata``, 0.16 mW, whose load
  enable comes from ``m_axis_tready``.
- Two extra reads a row on average (one in an even local row, three in an
  odd one), 0.37 mW, and the reuse logic's
  0.56 mW.

Idle power
~~~~~~~~~~

``make power_idle`` on both layouts, quiet window of edges 31,102 to 35,092
(release 1.6 by the script's first runs on its sign-off, release 1.7 in the
release's clean-checkout run):

.. list-table:: (mW)
   :header-rows: 1

   * - Window
     - Release 1.6, 1.1 GHz
     - Release 1.7, 1.1 GHz
     - Release 1.6, 1.2 GHz
     - Release 1.7, 1.2 GHz
   * - Solve (sign-off's window), this script
     - 86.881
     - 68.695
     - 94.895
     - 75.052
   * - Quiet, between steps
     - 18.520
     - 17.619
     - 20.304
     - 19.321
   * - of which the fixed macro figure
     - 6.12
     - 6.12
     - 7.20
     - 7.20

The quiet window falls by 0.9 mW, mostly from the packer's gated
registers. Its remaining 11.5 mW (1.1 GHz, macro figure aside) is the clock
tree and the registers on the free clock, and the macros' leakage.

Hold buffers
------------

``make hold_classes`` counts the repair's hold buffers by the endpoint that
each serves. Releases 1.5 and 1.6 were rebuilt from their commits (256bca0,
8705fd0) to split the counts by stage from the flow logs.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
     - Release 1.7
   * - Scan-in hop
     - 346
     - 405
     - 537
   * - Macro input, functional side
     - 296
     - 308
     - 135
   * - Functional D pin
     - 132
     - 265
     - 367
   * - Input port
     - 492
     - 574
     - 412
   * - Scan input port
     - 49
     - 55
     - 82
   * - All
     - 1,315
     - 1,607
     - 1,533

Every buffer in the table is needed at the fast corner on the layout that
holds it.

**Release 1.6's 292 more.** The tree stage inserted 897 in both releases.
After global routing the hold repair inserted 691 against 414 and the setup
repair's own hold fixes 19 against 4, and three buffers went on ``rst_n``.
A rerun of release 1.6's global-route stage with the old clock rule gives
421, so the clock rule caused the rest, through the wire estimate rather
than the wires: global routing was the same in both releases. Against
extraction, the estimate put the clock sinks 13.1 ps late at the fast
corner (6.1 ps in release 1.5) with a spread of 3.6 ps from sink to sink
(2.0 ps), because the platform's layer figures make the least-width clock
wires slow, and release 1.5's doubled width had halved that error. The
repair then buffered paths between leaves that the estimate put too far
apart (for example lane 1's load gate to its voltage gates: 36.5 ps of
estimated skew against 28.6 ps extracted). Most of the buffers that it
added still had 25 to 45 ps of hold slack through them once extracted.

**Fix.** The global-route stage now estimates wires from the kit's
extraction rules (``flow_estimate_from_rules``). On release 1.6's own
netlist this gave 1,346 buffers, with sign-off hold +9.6 ps and setup
+100.4 / +57.9 ps (slack check only, at four router threads).

**Release 1.7's classes.**

- Scan-in hops (537): on release 1.6, 383 of its 405 sat on hops between
  clock-gate domains where the capturing side's clock comes about 27 ps
  later. The new gated registers (reuse registers, packer queues) add
  domains and so hops; release 1.7's were not split that way. A chain order
  that crosses from a later domain into an earlier one could remove many of
  them; it was not tried.
- Input ports (412, 391 on ``s_axis_tdata``): the ports' minimum budget is
  0, and on release 1.6 the parser's input registers were clocked about
  16 ps after the mean, so each bit needed about 25 ps of delay. The flow
  now also asks 8 ps more input hold than the sign-off (next section).
- Functional D pins (367): register paths between gated domains, such as
  the lanes' load and voltage gates.
- Macro inputs (135, 114 on ``addr_in``): the macros' 50 ps hold against a
  lead of 19 to 44 ps at the fast corner.

The collars' gated bus copies, tried on the way, raised the macro input
class to 326 and the scan hops to 772 on their trial layout, which is why
they were taken out.

Input hold in the flow
~~~~~~~~~~~~~~~~~~~~~~

The first layout of release 1.7 failed the flow check's hold at
``s_axis_tdata[0]`` by 0.59 ps at the fast corner, while the sign-off gave
+1.7 ps and the flow's own routed repair +8.7 ps on the same path. The port
budgets count from the register nearest the mean clock arrival. The flow's
sessions load both corners and take the register nearest the mean at both
at once, which at the fast corner sat 7.8 ps after that corner's own mean;
the sign-off and the flow check load one corner a session. Input hold thus
looked 7.8 ps better to repair than to the checks. The flow constraints now
ask 8 ps more input hold once the tree is built, and the flow check gives
+10.3 ps.

Correction (the buffer recovery record): the constraint was written as
``-0.008`` in constraints whose unit is the ps, so it asked 0.008 ps and
changed nothing. The later layouts met the flow check's input hold without
it, and release 1.8 takes it out.

Setup and DRC against release 1.6
---------------------------------

Release 1.6's worst setup path moved from ``m_axis_tdata[68]`` (+99.3 ps in
release 1.5) to ``m_axis_tdata[24]`` (+91.6 ps). The setup repair after
global routing, working on the late clock estimate, took out a
``BUFx6f`` rebuffer that drove 20 of the output register's select muxes, so
a ``BUFx3`` drove 35 loads with its slew up from 27 to 62 ps. The capture
clock at the packer's leaf came 5.3 ps earlier and the setup time 2.2 ps
larger.

On release 1.7's layout the worst setup paths are input paths at both
grades: ``m_axis_tready`` to ``u_packer.m_axis_tdata[83]`` (+79.1 ps at
1.1 GHz, +40.7 ps at 1.2 GHz) and ``s_axis_tdata[17]`` to
``u_parser.page_good`` (+82.0 ps, +39.5 ps). Both carry hold buffers that
serve the port's short paths and delay the long path as well: one ``BUFx2``
(31 ps) on the select path of ``m_axis_tdata`` and two ``BUFx2`` (41 and
29 ps) on ``page_good``'s, one behind the input buffer and one at the D pin.
The trial layouts on the way to release 1.7, whose RTL and flow differed in
small ways (the collars' gates, 10 ps of extra input hold, the old wire
estimate), gave between +28.3 and +70.4 ps at 1.2 GHz, so the figure
follows where the repair puts its hold buffers more than any one change,
and it was not traced further.

The sign-off's drc gives 64,620 stock markers on release 1.7 against
62,076 on release 1.6, none of them judged. On release 1.6 the increase
over release 1.5 lay off the clock wires: markers that touch clock wires
fell from 1,949 to 917 under the new spacing, while via and same-track
spacing rules on signal wires rose. Release 1.7's increase was not split
by rule. Its wire length is 657,640 um against 575,790 um, about what the
reuse path's 1,024 read-data wires (the odd half of eight macros a lane,
along the 80 um stacks) would add; it was not measured net by net.
