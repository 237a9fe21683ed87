Scan capture timing
===================

Release 1.6 adds scan capture as a fourth timed mode at both grades:
``constraints/capture.sdc`` with ``scan_mode`` at 1, ``scan_en`` and
``bist_mode`` at 0, the tester's 10 ns clock and the ns port budgets. With
``scan_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` is timed
as a tester input with the north edge's budget (500 ps) and a minimum of 0
(the constraints notes, section Reset).

Starting gap
------------

Release 1.5's layout (256bca0, rebuilt byte for byte from the current
sources) was timed by ``signoff run --only timing,crossings,structure`` with
both configurations and the capture mode added. Crossings and structure
passed. Setup in capture keeps 8,808 ps at the slow corner. One endpoint
misses hold at every corner, the same at both grades:

.. code-block:: text

   FAIL  slack        69 of 72 items passed
     fail hold/capture/SS: -0.020408 ns (at least 0), rst_n to u_sync.stages[0]$_DFF_P_/D; 1 of 32249 endpoints miss
     fail hold/capture/TT: -0.016777 ns (at least 0), rst_n to u_sync.stages[0]$_DFF_P_/D; 1 of 32249 endpoints miss
     fail hold/capture/FF: -0.0155 ns (at least 0), rst_n to u_sync.stages[0]$_DFF_P_/D; 1 of 32249 endpoints miss

The synchronizer's first stage stands next to the ``rst_n`` pin. At the slow
corner the data reaches its D pin 34 ps after the mean clock arrival, through
the port buffer ``input8283`` and a short wire, while its own clock arrives
43 ps after the mean and needs 8 ps of uncertainty and 3 ps of hold. In
capture the flop is a scan flop like any other, and its captured bit is
unloaded and compared, so the miss is real.

Cause and fix
-------------

The flow's constraints carried the functional view of the pin only, a bound
of one period and a false path for hold, so repair never looked at the
pin's hold. The flow constraints now time ``rst_n``'s hold with a minimum
input delay of 0 once the clock tree is built (``reset_hold_timed`` in
``common.sdc``). Synthesis and placement see the reset as before, so the
synthesized netlist and every database up to the clock tree stage stay byte
for byte those of release 1.5. Hold repair after global routing then put
three ``BUFx4`` delay buffers between the port buffer and the first stage,
and the rest of the layout was routed again.

.. list-table:: Worst slack (ps), ``signoff run --only timing`` on both layouts
   :header-rows: 1

   * - Check
     - Release 1.5 (256bca0)
     - New layout
   * - Hold, capture, slow / fast
     - -20.4 / -15.5
     - see the sign-off record
   * - Setup, capture, slow
     - +8,808.1
     - see the sign-off record

The new layout's netlist differs from release 1.5's only by the three
buffers (693 to 696 ``BUFx4_ASAP7_75t_R``). Both configurations then passed
all 72 slack items in the four modes.
