Lampasas-LSV integration notes
==============================

``lsv`` is a flat hard block that sits on the chip beside the 16 area-solver
tiles. Every time step the tiles send it step data on one AXI4-Stream port
and pulse ``step_strobe``, and it returns the link currents on a second
stream, all on the one clock ``clk``. The ports, packets and registers are
given in the Lampasas-LSV interface description, and the scan and BIST
procedures in the Lampasas-LSV test description. The block comes in two speed grades from one layout:
the specification's 1.1 GHz (909 ps) and 1.2 GHz (833 ps), which differ only
in the period of the functional and BIST modes and in their port budgets
(see Speed grades). Figures on this page come from the layout of commit
c10620b (release 1.8), which passed the whole sign-off at both grades in
four modes from a clean checkout (the run record Sign-off), unless a figure
names another run. Release 1.8 keeps the ports, pin shapes, pin order and
outline of every earlier release, and the spare clusters of release 1.3, but
has its own clock insertion and timing views, so a chip built around an earlier
release must take the present views and check its clock balance again.

Outline and pins
----------------

The die is 288.954 x 181.440 um (52,428 um2), with its long side west to
east and the core 2.16 um inside it on every side. Coordinates below are in
um from the south-west corner, with the block in orientation N. Each group of
ports sits on the edge that faces its partner on the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Partner
   * - West
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - Area-solver tiles: step data, page writes and configuration
   * - East
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - Area-solver tiles: link currents and configuration responses
   * - North
     - ``clk``, ``rst_n``, ``step_strobe`` in, ``status_busy``,
       ``status_done``, ``status_fallback``, ``status_error`` out
     - Chip clock and reset, step sequencing
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``bist_mode``,
       ``bist_start`` in, ``scan_out[15:0]``, ``bist_done``, ``bist_pass``
       out
     - Test controller

Every signal pin is a shape of 0.084 by 0.024 um that touches the die edge,
on M4 on the west and east edges and on M5 on the north and south edges, with
neighbouring pins 0.192 um apart. The stream pins stand in bit order at
mid-height, followed by ``tlast``, ``tready`` and ``tvalid``. On the north
edge ``clk`` and ``rst_n`` stand over lane 1's logic channel and the strobe
and status pins over lane 2's. On the south edge the three static test pins
stand over lane 1's channel and the other BIST pins over lane 2's, while each
chain's ``scan_in`` and ``scan_out`` stand together over the band of flops
that the chain walks.

The tables below are generated from the final DEF. The last one gives the
supply pins.

.. include:: pins.inc

Every functional input goes to a register next to its pin and every output
comes from a register, so the block has no path from an input to an output.
The chip's path between a tile's register and a pin must fit in the external
delay that the interface description gives for that port, counted from the
mean clock arrival at the block's registers (see Clock). The block was timed
with every input driven by a ``BUFx2_ASAP7_75t_R``, ``clk`` by a
``BUFx4_ASAP7_75t_R``, and a load of 10 fF on every output.

Keep-outs
---------

The block uses M1 to M7 for its signals, and its power grid runs from the
cells' rails on M1 and M2 up to an M8 and M9 mesh that covers the whole
block. No chip signal may cross the block on any layer. The chip's grid
connects only to the M9 supply straps, from the layer above.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 13 of each,
1.6 um wide and running south to north from y = 2.151 to 179.289 um. They
alternate every 10.8 um, so each net repeats at a pitch of 21.6 um. Under
them the block has horizontal M8 straps at the same pitch, M7 straps under
the M9 straps, M5 and M6 straps at a pitch of 5.4 um over the whole core,
the macros included, further M5 straps just inside the row ends beside the
macros, and the cells' M1 and M2 rails.

The specification limits static IR drop to 3% per rail. The sign-off's IR
check holds every M9 strap at the supply over its whole length (0.7 V on
``VDD``, 0 V on ``VSS``) and loads the grid with the power of the functional
workload inside its solves.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - Worst drop
     - Source
   * - Operation at 1.1 GHz
     - 68.8 mW, 30.8 mW of it in the macros
     - 1.73% (12.1 mV) on ``VSS``, 1.58% (11.0 mV) on ``VDD``
     - Sign-off power and IR checks
   * - Operation at 1.2 GHz
     - 75.1 mW, 33.8 mW of it in the macros
     - 1.89% (13.2 mV) on ``VSS``, 1.72% (12.1 mV) on ``VDD``
     - Sign-off power and IR checks of the 1.2 GHz grade
   * - Memory BIST at 1.1 GHz, every group alike
     - 75.3 mW, 37.4 mW of it in the macros (estimate)
     - 1.90% (estimate, the functional drop scaled by the power)
     - ``make check_ir_bist``, which scales the functional drop by each
       group's power
   * - Memory BIST at 1.2 GHz, every group alike
     - 82.3 mW, 40.9 mW of it in the macros (estimate)
     - 2.07% (estimate, as above)
     - ``make check_ir_bist GRADE=1g2``

Since release 1.7 clocks each coefficient macro only when it is read, a
solve's macros draw less than BIST's, and the BIST estimate, which keeps
the functional logic power, is the higher of the two. Scaled by each
place's own share of the power, BIST's drop is 1.65% (1.80% at 1.2 GHz) at
lane 0's vector macro.

The block's power between steps, with no solve running and no packet
moving, is 17.9 mW at 1.1 GHz and 19.6 mW at 1.2 GHz, 6.1 and 7.2 mW
of it the sign-off's fixed figure for the macros (``make power_idle``, the
quiet window after the workload's second step). A time step of 11,000
cycles with a six-sweep solve takes about 6,200 cycles at solve power, so
the block's average over a step is about 47 mW at 1.1 GHz.

At 1.2 GHz the sign-off adds 0.20 mW to every macro instead of 0.17 mW, so
that the macro power follows the specification's scaling with the clock
(3.3 mW for an active macro, 0.33 mW for an idle one).

The macro figures are estimates, because the macros' Liberty is typical only
and carries no power beyond clock-pin energy, input-pin energy and leakage
(the specification, section Power and IR drop). The chip's drop from its
supply to the straps adds to the block's, so the specification's 3% must be
shared out between the two levels. On the figures above, a chip that holds
the sum to 3% can allow its own grid 1.26% (8.8 mV) at the straps in
operation at 1.1 GHz and 1.10% (7.7 mV) at 1.2 GHz, against 1.09% and
0.92% in BIST, so BIST sets its share. The
check assumes that every strap is
held at the supply along its whole length, so the chip's grid must connect to
all 26 straps along their length, not at their ends only.

Clock
-----

``clk`` runs at 909 ps (1.1 GHz) or 833 ps (1.2 GHz) in operation and in
BIST, and at 10 ns (100 MHz) in scan shift and capture. It enters on the north edge over
lane 1's logic channel, and its tree reaches 15,414 register clock pins and
40 macro clock pins (one on each coefficient macro, two on each vector
macro). The 80 spare flops have their clocks tied. The specification caps
the insertion delay at 380 ps at the slow corner, so that the block's
registers can be clocked with those of the area-solver tiles. The tree does
not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, min
     - Registers, max
     - Registers, mean
     - Macros, min
     - Macros, max
     - Register skew
   * - Slow
     - 284.1 ps
     - 315.1 ps
     - 300.9 ps
     - 232.2 ps
     - 258.1 ps
     - 31.0 ps
   * - Fast
     - 165.0 ps
     - 188.8 ps
     - 178.1 ps
     - 132.1 ps
     - 152.1 ps
     - 23.8 ps

These are from the project's clock check (``make check_clock``, at either
grade), which extracts the routed database and takes the late arrival of
the rising edge from the ``clk`` pin to every sink, with the 5% late
derate. The sign-off counts the port budgets from the mean clock arrival on
its own extraction, which it gives as 276.7 ps at the slow corner
and 165.2 ps at the fast corner (its figure
``clock_arrival_clk``). The macros are clocked ahead of the registers on
purpose, 42.7 to 68.7 ps at the slow corner and 26.0 to 46.0 ps at the fast
corner, to cover their hold time (the specification, section Clock tree).

The exchange with the tiles is synchronous, so the chip's tree must balance
the block against the tiles. To line the block's registers up with the
tiles', the chip delivers ``clk`` to the block's pin earlier than to the
tiles' registers by the block's mean insertion, 300.9 ps at the slow corner
and 178.1 ps at the fast corner. The two corners differ by 122.8 ps, so the
balance must be checked at both. Nothing in the block crosses between
clocks.

Speed grades
------------

The grade is chosen by the chip's clock and constraints alone. Every port
keeps its function and its cycle-by-cycle behaviour, and the views below
serve both grades, except the SDC, of which each grade has its own. At
1.2 GHz each functional and BIST port budget keeps the share of the period
that it takes at 1.1 GHz, and scan shift and capture are unchanged:

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay at 1.1 GHz
     - At 1.2 GHz
   * - ``s_axis_*``
     - 410 ps
     - 376.52 ps
   * - ``m_axis_*``
     - 455 ps
     - 417.34 ps
   * - ``step_strobe``
     - 500 ps
     - 458.99 ps
   * - ``status_*``
     - 320 ps
     - 294.05 ps
   * - ``scan_*``, ``bist_*``
     - 450 ps
     - 413.17 ps

The macros draw more at 1.2 GHz, so the grade's IR drop is judged with the
macro power scaled with the clock (see Power). ``rst_n`` is bound to one
functional period at either grade, and in scan capture it keeps its 500 ps
budget at both.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and passes through a
two-flop synchronizer inside the block. The registers are reset synchronously,
so ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
least four rising edges of ``clk`` (the interface description, section Reset,
which also gives what the block does in reset). The path from the pin to the
synchronizer is bounded to one functional period and has no hold requirement,
so the chip can drive ``rst_n`` from any clock or none. While ``scan_mode`` is
1 the synchronizer is bypassed and ``rst_n`` drives the internal reset
directly. In scan capture ``rst_n`` is then a synchronous input on ``clk``
with the north edge's 500 ps budget and a minimum of 0, which the capture
constraints and models give.

Test modes
----------

``scan_mode`` and ``scan_en`` are static. They drive buffer trees straight
to their loads (the scan flops, the clock gates and the reset bypass), are
never registered and are held constant in every timed mode. The chip must
hold them steady from a register or a fixed level, because a glitch reaches
those loads at once. ``bist_mode`` is an ordinary input on ``clk`` with the
south edge's 450 ps budget (minimum 0) in operation and memory BIST: it goes
to one register beside its pin, which drives the memory collars and every
register that acts on the mode, so the chip may drive it from a register at
speed and the timing models carry its setup and hold. The trees are
planned, at most six levels deep, and measured on the final layout: a change
of ``scan_en`` or ``scan_mode`` must come at least 2.5 ns before the next
rising edge of ``clk`` at the pin and no earlier than 0.5 ns after the edge
before (the test description, section Test controls, gives the figures;
``scan_en`` settles in 0.44 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk``
   * - Operation
     - 0
     - 0
     - 0 (timed input)
     - 909 or 833 ps
   * - Scan shift
     - 1
     - 1
     - 0
     - 10 ns
   * - Scan capture
     - 1
     - 0
     - 0
     - 10 ns
   * - Memory BIST
     - 0
     - 0
     - 1 (timed input)
     - 909 or 833 ps

Operation, scan shift, scan capture and memory BIST are the four modes that
the block is signed off in, at both grades. Scan shift and capture run at
the tester's 10 ns clock, so their constraints are the same at either grade,
and the chip's test-mode timing takes them from the capture and shift SDC
files and the capture timing models of the hand-off views. Memory BIST is entered with the block idle and left by
lowering ``bist_mode``, after which the coefficient pages must be loaded
again. Scan test can start from any state but leaves the block's state and
memories undefined, so it is left by setting ``scan_en`` and ``scan_mode`` to
0 and resetting the block. The test description gives both sequences, with
the settling time that each control needs.

Spare cells
-----------

The block carries 40 clusters of spare cells for metal-only fixes, so that a
fault found after the base layers are committed is fixed by changing metal
and vias only (the specification, Spare cells, gives the mix and how the
grid was derived). Every row site lies within 30 um (Manhattan) of a spare
of every type. All spares are RVT cells.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Per cluster
     - In the block
     - Inputs held at
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 80
     - A = 1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 40
     - A = 0
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 80 each
     - 0, 0 and 1, 1
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - 40 each
     - 0, 0 and 1, 1
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 40 each
     - 1, 1
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 40 each
     - all 1, all 0
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 40
     - all 1
   * - ``oai22``
     - ``OAI22x1``
     - 2
     - 80
     - all 1
   * - ``flop``
     - ``SDFHx1`` (scan flop, output ``QN``)
     - 2
     - 80
     - CLK = 1, D = 0, SE = 1, SI = 1
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 40 each
     -

A spare is named ``spare_cNN_TYPE_K`` and its cluster's tie cells
``spare_cNN_tiehi`` and ``spare_cNN_tielo``, which drive the nets
``spare_cNN_hi`` and ``spare_cNN_lo``. Every spare input of a cluster hangs
on one of those two nets, and every spare output is open. To use a spare, a
fix cuts the inputs that it needs off the tie net and routes its signals to
them and to the output. The spare flops' clock pins are tied high, so a fix
that uses a flop also connects its ``CLK`` to the nearest leaf net of the
clock tree and, if the flop is to be scanned, puts it on a chain. The cells
are fixed in the DEF and marked do-not-touch, and the hand-off netlists
contain them.

Every spare of release 1.7 is unused. The clusters stand where release 1.3
placed them, including the AND2 and OR2 of c23 that release 1.4 used. The
table below gives each cluster's extent, from the final DEF.

.. include:: spares.inc

Hand-off views
--------------

``make views`` builds the hand-off views from the routed layout into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout merged with the standard cells' layouts. The kit has
       no layout for the two SRAM macros, so they stand as empty cells of
       their own names.
   * - LEF abstract
     - The outline, the signal pins and the M9 supply straps of the pin
       tables above, and obstructions over the whole block, on M9 all but
       the supply straps
   * - Liberty
     - Timing models for the functional, BIST and scan capture modes, at the
       slow and fast corners, with the port timing against ``clk`` and the
       clock insertion delay
   * - Netlist
     - The final netlist with scan and BIST inserted, once without the
       physical cells (taps and fill) for simulation and timing, and once
       with them and their supply connections for LVS
   * - SPEF
     - Parasitics of the final netlist for the slow and fast corners. The
       kit's extraction rules have a single corner, so the two files hold
       the same parasitics.
   * - SDC
     - One self-contained file for each of the ``func``, ``shift``,
       ``capture`` and ``bist`` modes at each grade, with the shared
       constraints and the port delays in place
   * - Scan and BIST description
     - The Lampasas-LSV test description, with the chain table generated
       from the final netlist

The files are ``lsv.gds``, ``lsv.lef``,
``lsv_{func,bist,capture}_{slow,fast}.lib``, ``lsv.v`` and
``lsv_physical.v``, ``lsv_{slow,fast}.spef``, and
``lsv_{func,bist,shift,capture}.sdc`` for 1.1 GHz and
``lsv_{func,bist,shift,capture}_1g2.sdc`` for 1.2 GHz. The timing models
hold no period, and the models written under the 1.2 GHz constraints were
the same files, so one set serves both grades. The capture constraints are
the same at both grades, so the two capture SDC files are equal.

For the chip's test-mode timing, the capture models and SDC time the block
at the tester's clock with ``scan_mode`` at 1 and ``scan_en`` at 0. They
differ from the functional ones in ``rst_n``, which has setup and hold arcs
against ``clk`` in capture (at the slow corner 325.0 ps of setup and 199.5
ps of hold), because the synchronizer is bypassed, and in ``bist_mode``,
which capture holds at 0 while the functional and BIST models time it as an
input (at the slow corner -106.9 ps of setup and 198.4 ps of hold). The
functional and BIST models are the same but for their names.
``make check_views`` checks each view against the layout it came from, the
Liberty and SDC at both grades, and ``make check_views_bad`` shows each
check failing on a bad copy (``views/README.rst``). On the layout of commit
6de9210 every check passed at both grades, every model figure within 1 ps
of the flat timing. The checks are:

.. list-table::
   :header-rows: 1

   * - View
     - What is checked
   * - GDS
     - Same bytes as the final GDS, top cell ``lsv``, the die outline and the
       DEF's cells and masters
   * - LEF
     - Size equal to the die on the site grid, every port's name, direction,
       edge and layer against the floorplan (131 west and 131 east on M4, 7
       north and 38 south on M5), 13 ``VDD`` and 13 ``VSS`` straps on M9,
       obstructions on M1 to M8, and on M9 one that covers the block with
       the supply straps and overlaps neither
   * - Netlists
     - Ports, cells and every connection against the final netlist, every
       flop a scan flop, the physical netlist against the DEF's components
       and supplies
   * - SPEF
     - The same nets and terminals as the netlist at both corners
   * - Liberty
     - For the worst port of every group, setup, hold and clock-to-output
       arcs against the block's flat timing with the same parasitics and
       constraints, within 5 ps; the clock pin's insertion and capacitance
   * - SDC
     - Read alone in a fresh session with no message and no file read, port
       delays and case values as numbers, and the same worst setup and hold
       slack as the project's constraints within 1 ps

The Liberty and SDC were written from run-time copies of the constraints
without ``set_driving_cell``, so the chip's own drivers are counted once.
Figures through the macros rest on their typical-only views and are
estimates. The timing models are written by the router's timer, which
treats a gate whose inputs carry one signal differently from the
sign-off's timer. At the slow corner both models ask a hold of 143.9 ps at
``m_axis_tready`` where the flat timing needs 140.2 ps, 3.7 ps more and
within the check's 5 ps. That arc errs on the safe side. The check reads the
worst port of each group only.
