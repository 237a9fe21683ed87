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
