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

.. list-table:: Worst slack (ps), ``signoff run`` on both layouts
   :header-rows: 1

   * - Check
     - Release 1.5 (256bca0)
     - Release 1.6 (8705fd0)
   * - Hold, capture, slow / fast
     - -20.4 / -15.5
     - +25.7 / +7.9
   * - Setup, capture, slow
     - +8,808.1
     - +8,748.0
   * - Setup, functional, slow, 1.1 / 1.2 GHz
     - +99.3 / +60.9
     - +91.6 / +53.3
   * - Hold, every mode, fast
     - +9.1
     - +7.9

The netlist of the trial layout with only this fix (37aab50) differed from
release 1.5's by the three buffers (693 to 696 ``BUFx4_ASAP7_75t_R``), and
both configurations passed all 72 slack items in the four modes there. The
release 1.6 column comes from the whole sign-off of the layout of 8705fd0,
which also carries the clock rule below.

Clock rule
----------

The clock nets' rule ``clock_double`` doubled the width on M3 to M7 and the
spacing on M2 to M7. The new clock rule check (``make check_clock_rule``)
found release 1.5's layout under the rule almost everywhere: every clock
wire on M3 to M7 at the layer's least width, 79,975 faults in all, thousands
of them far from any pin.

.. code-block:: text

   layer  segments  TAPER  least width   rule  least spacing   rule  narrow  too close
   M3        17510  17510        0.018  0.036          0.018  0.036   17510      13564
   M5         4627   4627        0.024  0.048          0.024  0.048    4627       3203
   M7          867    867        0.032  0.064          0.032  0.064     867        458

The router said why at the end of its detailed route
(``tools/logs/clock-rule-taper.log``): a wire of a rule whose width the
layer's width table lacks keeps the least width and is written as TAPER,
without the rule's spacing, and 28,239 um of clock wire were written so. The
kit's width table allows nothing between the least width and five times it
on M3 to M7 (M3: 0.018 um, then 0.090 um), so a doubled width cannot be
drawn at all. Two rules were routed from the clock tree stage on, in
scratch checkouts:

.. list-table::
   :header-rows: 1

   * - Rule
     - Router violations left
     - Taper wire
     - Setup / hold after routing (ps)
   * - Twice the spacing on M2 to M7, least width
     - 0
     - 1,793 um, 53.8 um of it away from the access stubs at pins
     - +49.3 / +8.8
   * - Twice the spacing, widths from the table (0.090 um on M3, 0.120 um
       on M4 and M5, 0.160 um on M6 and M7)
     - 10,524 after four rounds, no closure
     - 1,999 um, the spacing dropped at 240 places
     - +22.7 / +4.4

The first is the layout's rule now (``flow/route_settings.tcl``). With it
the check finds no clock wire under the rule on M5 to M7, and every shape
under the rule on M2 to M4 is TAPER wiring at a pin's access: 15,419 access
stubs within 0.216 um of a pin of their own net along the net, and 78 shapes
in 24 nets on longer taper wiring out of pins, 0.225 to 1.134 um from the
pin, which the router reports as wire that could not keep the rule away
from pins. The check lists that class with its count and fails on anything
else, such as a TAPER wire 11 um from a pin in one of its bad copies.

The clock wire keeps the least width, so nothing but the doubled spacing
guards it against crosstalk. Its resistance is what release 1.5 had in
fact, since that layout's clock wire was at the least width too.

Comparison with release 1.5
---------------------------

.. list-table:: Clean-checkout sign-off of each release
   :header-rows: 1

   * - Figure
     - Release 1.5 (256bca0)
     - Release 1.6 (8705fd0)
   * - Setup, 1.1 / 1.2 GHz
     - +99.3 / +60.9 ps
     - +91.6 / +53.3 ps
   * - Hold
     - +9.1 ps
     - +7.9 ps
   * - Hold buffers
     - 1,315
     - 1,607
   * - Insertion, slow corner
     - 224.7 to 311.3 ps
     - 223.8 to 306.6 ps
   * - Wire
     - 574,124 um
     - 575,790 um
   * - Power, 1.1 / 1.2 GHz
     - 86.9 / 94.9 mW
     - 86.9 / 94.9 mW
   * - IR drop, 1.1 / 1.2 GHz
     - 1.78% / 1.94%
     - 1.78% / 1.94%
   * - Sign-off drc stock markers
     - 61,013
     - 62,076

Setup lost 7.7 ps at both grades, on the same path from ``m_axis_tready``
into the output packer's load enable. The 292 extra hold buffers were all
added by the hold repair after global routing (691 against 414), the first
repair that sees the clock nets under their rule, and 574 of the 1,607 sit
on input port paths, 559 of them on ``s_axis_tdata``. Neither change nor the
1,063 extra stock drc markers was traced further.

Not measured
------------

Crosstalk on the clock nets is not analysed, and no sign-off check reads
the rule's spacing. Stuck-at fault coverage of the scan patterns is not
measured, since no fault simulator is installed.
