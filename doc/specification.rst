Lampasas-LSV link solver specification
======================================

Lampasas-LSV is the link solver of the MATE real-time EMT accelerator. The
accelerator splits a power network into 16 areas, each simulated by an
area-solver tile, and joins the areas through 64 link branches. Every time
step (10 us at four lanes) the tiles send the block 64 projected Thevenin
voltages and the index of a matrix page. The block solves the dense 64 x 64
link system in IEEE binary32 and returns 64 link currents, which the tiles
inject before the next step.

The block is one flat ASAP7 module, ``lsv``, clocked by ``clk`` at 1.1 GHz
(909 ps). It holds about 55,000 standard cells and 36 SRAM macros, with full
scan and memory BIST. The ports, packets and registers are given in the
Lampasas-LSV interface description. This document covers what the block
computes, how it is built and the budgets it is held to.

Units
-----

Data moves west to east across the die.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input parser
     - ``lsv_parser``
     - Decodes the input stream (step data, page writes, configuration
       writes and reads) and sends voltages and coefficients to the owning
       lane over a pipelined load bus.
   * - Solver lane (x4)
     - ``lsv_lane``
     - Owns 16 rows. Reads one coefficient and one current a cycle,
       multiplies and accumulates in FP32, and produces each row's new
       current and its change.
   * - Exchange bus
     - ``lsv_exchange``
     - Writes every new current into every lane's vector memory, with the
       same fixed latency from every lane.
   * - Sweep sequencer
     - ``lsv_sequencer``
     - Starts the lanes, counts sweeps, runs the residual check, decides
       extra sweeps and drives the status outputs.
   * - Output packer
     - ``lsv_packer``
     - Sends the current packet and configuration read responses on the
       output stream.
   * - Configuration
     - ``lsv_config``
     - Threshold, counters, error flags and BIST results.
   * - Memory BIST
     - ``lsv_bist``
     - March C- controller. The collars sit in the memory wrappers.
   * - Wrappers
     - ``lsv_coef_ram``, ``lsv_vec_ram``, ``lsv_clock_gate``, ``lsv_sync``
     - Macros with their collars, clock gates and the reset synchronizer.

The solve
---------

Rows and lanes
~~~~~~~~~~~~~~

The system is ``A x = b`` with 64 rows. The host stores each row's
coefficients with the reciprocal of the diagonal, ``d_r = 1 / A_rr``, in the
diagonal slot, so the block never divides. ``A_rr`` below stands for what
the slot holds, which is ``d_r``.

Lane ``l`` (0 to 3) owns rows ``16 l`` to ``16 l + 15``. Row ``r = 16 l + k``
is local row ``k`` of lane ``l``. A lane updates its rows in order, ``k`` = 0
to 15, one row every 64 cycles, so a sweep over all 64 rows takes 1,024
cycles. All four lanes work on the same sweep at once.

Each row is updated from the currents of every other row. A row uses the
current of column ``j`` from the present sweep when ``j`` is a row of its own
lane that has already been updated in this sweep (Gauss-Seidel within the
lane), and from the previous sweep otherwise (Jacobi between lanes). So for
row ``k`` of lane ``l`` in sweep ``s``:

- a column of another lane reads its sweep ``s - 1`` value,
- a column of the own lane with local row ``g < k`` reads its sweep ``s``
  value,
- a column of the own lane with local row ``g > k`` reads its sweep ``s - 1``
  value.

The sweep ``-1`` values of a step are the final currents of the last
completed step, or zero in a cold start (after reset, after the cold-start
command, and after BIST mode). The choice depends only on indices, never on
pipeline timing.

Column order
~~~~~~~~~~~~

Row ``k`` of lane ``l`` reads its 64 columns in a fixed order of positions
``n`` = 0 to 63. The columns are grouped by local row, starting with the
row's own group: ``k, k + 1, ..., 15, 0, ..., k - 1``. Within a group the
other lanes come first, in the order ``l + 1, l + 2, l + 3`` (mod 4), and the
own lane's column last. In the first group the own column is the diagonal,
which moves to the very end.

.. list-table::
   :header-rows: 1

   * - Position ``n``
     - Column
   * - 0 to 2
     - ``16 ((l + 1 + n) mod 4) + k``
   * - 3 to 62, with ``m = (n - 3) div 4``, ``i = (n - 3) mod 4`` and
       ``g = (k + 1 + m) mod 16``
     - ``16 ((l + 1 + i) mod 4) + g`` for ``i`` < 3, ``16 l + g`` for
       ``i`` = 3
   * - 63
     - the diagonal, ``16 l + k``

For example, row 17 (lane 1, local row 1) reads columns 33, 49, 1, then
34, 50, 2, 18, then 35, 51, 3, 19, and so on, ending with 32, 48, 0, 16 and
the diagonal 17.

The order puts the freshest value that a row needs, its own lane's previous
row, at position 62. The last rows of the previous sweep (local row 15 of
every lane) fall at positions 59 to 62 of local row 0 in the next sweep.
This is what lets sweeps follow one another with no gap (see the cycle
budget below).

Arithmetic
~~~~~~~~~~

Every operation is an IEEE binary32 addition or multiplication, each
rounded on its own (no fused multiply-add), with these rules:

- A subnormal operand is taken as zero of the same sign.
- A NaN operand, ``inf - inf`` and ``0 x inf`` give the canonical NaN,
  ``0x7FC00000``. Every NaN that the block produces is this one.
- Otherwise the exact result is rounded to 24 significant bits, to
  nearest with ties to even, as if the exponent range were unbounded.
- A rounded magnitude of ``2^128`` or more gives infinity of the result's
  sign.
- A nonzero rounded magnitude below ``2^-126`` is flushed to zero with the
  sign of the exact result.
- An exact zero keeps IEEE's signs: a product's sign is the exclusive OR of
  the operands' signs, and a sum of zero is ``+0`` unless both addends are
  ``-0``.

Subtraction ``a - b`` is the addition of ``a`` and ``b`` with its sign bit
inverted.

Note that the flush decision is made after rounding with an unbounded
exponent, not after IEEE's gradual underflow. The two differ only for exact
results within half an ulp of ``2^-126``.

A row update computes, for row ``r`` with positions ``n`` = 0 to 62 reading
columns ``c_n`` with current values ``v_n``:

#. ``q_n = A_r,c_n x v_n`` for ``n`` = 0 to 62.
#. Eight partial sums ``p_0`` to ``p_7``, each starting at ``+0``. Product
   ``q_n`` is added to ``p_(n mod 8)``, in increasing ``n``:
   ``p_i = (((+0 + q_i) + q_(i+8)) + q_(i+16)) + ...``.
#. The tree ``S = ((p_0 + p_1) + (p_2 + p_3)) + ((p_4 + p_5) + (p_6 + p_7))``.
#. ``y = b_r - S``.
#. ``x_new = y x A_rr`` (the stored reciprocal).
#. ``delta = x_new - x_old``, where ``x_old`` is the row's sweep ``s - 1``
   value (read at the diagonal position, the one position where the row
   needs no current), and ``|delta|`` is ``delta`` with its sign bit cleared.

The number of partial sums, eight, is a constant of the specification and
not the adder's latency, so retiming the adder never changes a result. The
reference model in ``model/`` follows these steps exactly and is bit-exact
with the RTL.

Sweeps and the residual check
-----------------------------

A solve runs six sweeps (0 to 5) and then up to four extra ones. The
residual of sweep ``s``, ``R_s``, is the largest ``|delta|`` over its 64
rows, compared as unsigned 32-bit patterns, which orders non-negative
floats (infinity is ``0x7F800000`` and the canonical NaN ``0x7FC00000``
lies above it). After sweep ``s`` for ``s`` = 5 to 8, sweep ``s + 1`` runs
when ``R_s`` is greater than the threshold (strictly) or ``R_s`` is
``0x7F800000`` or more. The threshold is the configuration register
``THRESHOLD``, compared as an unsigned pattern with bit 31 always zero. It is
taken at the strobe (the interface description, section Registers, gives the
last write that a strobe still takes). At most ten sweeps run.

A step that runs more than six sweeps is a fallback. It is counted in
``FALLBACK_COUNT`` and flagged in its packet header and on
``status_fallback``. A step in which any row's ``|delta|`` of any sweep is
``0x7F800000`` or more (a NaN or an infinite change) sets the sticky error
flag ``NONFINITE`` and the flag in its packet header. A zero diagonal, for
example, stores ``d = +inf`` and turns the currents into infinities and NaN
within two sweeps; the step then runs all ten sweeps and raises the error.

Copies of the current vector
----------------------------

Each lane's vector memory holds two copies of the 64 currents: copy 0 in bits
31:0 and copy 1 in bits 63:32 of word ``j`` for element ``j``. Sweeps
alternate between the copies. A sweep reads its sweep ``s - 1`` values from
one copy and writes its results into the other. Every result carries the
copy bit of the sweep that made it, because the last rows of a sweep land
after the next sweep has started.

A single flop records which copy holds the last completed sweep. It
survives from step to step, so the next step's first sweep reads the
previous step's final currents whatever number of sweeps that step ran, and
the packer reads the same copy. In a cold start, sweep 0 reads ``+0`` in
place of every sweep ``-1`` value, ``x_old`` included, and the memory
contents are never used.

Timing of a solve
-----------------

Lane ``l`` starts each sweep ``l`` cycles after lane 0 and reads position
``n`` of local row ``k`` at cycle ``T_s + l + 64 k + n``, where ``T_s`` is
the start of sweep ``s`` in lane 0 and ``T_(s+1) = T_s + 1024``.

The row-result latency ``L`` is the number of cycles from a row's last
coefficient read (position 63) to its new current being readable in every
lane's vector memory. ``K`` of those cycles are on the exchange bus, which
has the same latency, at most 5 cycles, from every lane's output register to
every vector memory, its own included. Because of the one-cycle stagger,
results of different lanes land in different cycles, and each vector
memory takes at most one write a cycle.

A row reads its own lane's previous row at position 62, 63 cycles after
that row's last read, and the previous sweep's last rows at positions 59 to
62 of the next sweep. With the three-cycle stagger, sweeps follow one
another with no gap while ``L`` is at most 55. The RTL keeps ``L`` at most
48 and asserts it.

The residual of a sweep is known a little after its last row lands. From
the sixth sweep on, the next sweep is started at once and cancelled if the
residual is not above the threshold. The decision comes before that sweep's
first result lands (``64 + L`` cycles after it starts), so a cancelled sweep
writes nothing and the final currents stay in the copy of the last sweep
that ran.

Cycle budget
~~~~~~~~~~~~

A solve of ``S`` sweeps takes ``1024 S + 3 + L + C`` cycles from the
accepted strobe to the first output beat, where ``C`` covers the strobe
register, the start, the residual decision and the packer's first read. A
strobe pulsed right after the last beat of its step data, or of a write to
its page, can find up to three entries of that packet still queued in the
parser, and the first sweep then waits up to six cycles for them, which ``C``
covers too.

.. list-table::
   :header-rows: 1

   * - Case
     - Sweep cycles
     - Limit
     - With ``L`` = 48, ``C`` = 40
   * - Six sweeps, strobe to first output beat
     - 6,144
     - 6,400
     - 6,235
   * - Ten sweeps, strobe to first output beat
     - 10,240
     - 10,500
     - 10,331

The measured figures are ``solve_cycles`` and ``fallback_cycles`` of the
testbench's workload run. A step at four lanes leaves about 500 cycles of
the 11,000-cycle time step for the step packet (17 beats), the current
packet (17 beats) and margin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per lane
     - Total
     - Contents
   * - Coefficients
     - ``fakeram_256x64`` (16.72 x 42.0 um, single port)
     - 8
     - 32
     - Four pages. Page ``p`` of lane ``l`` is in its macros ``2p``
       (local rows 0 to 7) and ``2p + 1`` (local rows 8 to 15). Row
       ``16 l + k``, column ``c`` is word ``(k mod 8) x 32 + c div 2``, bits
       31:0 for an even column and 63:32 for an odd one.
   * - Currents
     - ``fakeregfile_64x64`` (8.36 x 28.0 um, 1R1W)
     - 1
     - 4
     - Element ``j`` at address ``j``, copy 0 in bits 31:0, copy 1 in
       bits 63:32, written through the bit mask.

A page write takes two cycles a beat, because a beat carries two words of
one macro. A read and a write of the same vector
address in one cycle return unknown data on the written bits, and the
design never uses those bits.

Every coefficient macro has its own clock gate, enabled only in a cycle in
which the macro is read, written or under BIST, and each vector macro's
read and write clocks are gated by its read and write enables. A solve thus
clocks only the macro that holds the row being read, a page write only the
macro that it writes, and a BIST group both macros of its page in every
lane. An idle macro draws only leakage, and a macro clocked every cycle
about 3 mW from its Liberty clock-pin energy (1.345 pJ an edge), which is
the specification's figure for an active macro.

Coefficient reads
~~~~~~~~~~~~~~~~~

A coefficient word holds an even column and the odd column after it. In
the column order the odd column of a lane comes one group after the even
one, three or four positions later, so a lane reads each word once for
both columns. The read of an even column keeps the word's odd half in one
of four reuse registers, one for each lane of a group, and the odd column
reads no macro. Its half is taken from the reuse register a cycle ahead
of the capture, into a register that joins the page select's OR, so no
multiplexer of a later stage and no test logic sits between the macro's
read data and the capture register.

Two kinds of word are read twice in a row, because the column order puts
their halves in different parts of the row:

- in an odd local row ``k``, the first group's three words (columns ``k``
  of the other lanes) are read again in the last group, for columns
  ``k - 1``, 59 positions later,
- in an even local row ``k``, the own lane's word of columns ``k`` and
  ``k + 1`` is read at position 6 and again 57 positions later for the
  diagonal.

Keeping those halves would take four more 32-bit registers per lane held
for up to 60 cycles. The diagonal of an odd row comes right after its
partner (position 62) and takes the other half of the word that the macro
still shows, since the macro gets no clock edge in between. A row thus
reads its macro 33 times (``k`` even) or 35 times (``k`` odd), 34 on
average, against 64 before. At 2.96 mW for a macro clocked every cycle,
the two extra reads a row cost 4 x 2/64 x 2.96 = 0.37 mW at 1.1 GHz.

Memory BIST
-----------

March C- (``{w0}; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0);
{r0}``, ten operations an address, all-zero and all-one words) runs on all
36 macros in four groups of nine, one group after another. Group ``g`` holds
page ``g``'s two coefficient macros in every lane and lane ``g``'s vector
macro, so the nine active macros are spread over the whole die. The nine
macros of a group run in lock step over addresses 0 to 255, one operation a
cycle. The vector macro takes part only at addresses below 64, which is
still a complete March C- on it. A group takes 2,560 cycles and the whole
run about 10,300 cycles from ``bist_start`` to ``bist_done``, against the
specification's 12,000.

Each collar has exactly one 2:1 multiplexer on every macro input, selected
by ``bist_mode``'s register beside its pin, and a comparator that taps the read data in parallel with
the functional path and sets a sticky fail flop for its macro. Nothing sits
in series between a macro's read data and its functional capture register.

Clocks, reset and test
----------------------

``clk`` is the only clock. ``rst_n`` is asynchronous at the pin and passes
through a two-flop synchronizer, and every register has a synchronous reset
or none (datapath registers have none). No ASAP7 scan flop has an
asynchronous reset. The reset's behaviour and minimum length are in the
interface description.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clock period
   * - ``func``
     - ``scan_mode = 0``, ``scan_en = 0``
     - 909 ps (833 ps in the 1.2 GHz grade)
   * - ``shift``
     - ``scan_mode = 1``, ``scan_en = 1``, ``bist_mode = 0``
     - 10 ns
   * - ``capture``
     - ``scan_mode = 1``, ``scan_en = 0``, ``bist_mode = 0``
     - 10 ns
   * - ``bist``
     - ``scan_mode = 0``, ``scan_en = 0``
     - 909 ps (833 ps in the 1.2 GHz grade)

The static test controls ``scan_en`` and ``scan_mode`` are buffered straight
to their loads and never registered, so that shift works from its first
edge and case analysis on the port reaches the scan flops, clock gates and
the reset bypass. Every clock gate is an ``lsv_clock_gate`` with its test
enable on ``scan_en``. ``bist_mode`` is a functional input: the chip may
raise and lower it at speed, so it goes to one register beside its pin
(``bist_mode_taken``), which drives the collars and every register that acts
on the mode, and the ``func`` and ``bist`` modes time it with the south
edge's budget. The two modes therefore hold the same constraints, and each
times the functional and the BIST paths through the collars.

Scan is full scan. The synthesized flops are swapped for ``SDFHx*`` scan
flops after the floorplan and stitched in placement order after global
placement into 16 chains, from ``scan_in[i]`` to ``scan_out[i]`` on the
south edge, with lengths within 10 flops of each other. Once the clock tree
is built, each chain is ordered again over the same flops (section Test
controls and hold buffers). The scan ports stand in the RTL with
``scan_out`` tied low.

Test controls and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three test controls are distributed by planned trees, which repair
never changes. The trees of ``scan_en`` and ``scan_mode`` run from their
south-edge pins through the port buffer, and ``bist_mode``'s from its
register beside the pin, through a trunk buffer, a tap for up to four regions, one buffer for each region
(each lane, the parser, the packer, the sequencer and the BIST controller),
branch buffers and leaf buffers of at most 48 loads within 60 um. Every
stage is a buffer, except one inverter a region in ``bist_mode``'s tree for
the collars' complement input. From the floorplan, ``scan_en``'s 15,532
loads need at least 324 leaves and ``bist_mode``'s 1,193 at least 25, so
the trees come to about 450 cells and six levels. They must meet these
targets:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Release 1.7
   * - Levels of each tree, port buffer included
     - at most 6
     - 19, 3 and 12
   * - Inverters in place of buffers
     - none
     - 523
   * - Cells of the three trees
     - at most 507
     - 1,108
   * - ``scan_en`` settling time, slow corner
     - at most 1.0 ns (the tester allows 2.5 ns)
     - 1.26 ns

The chains cross clock-gate domains as seldom as the placement allows.
Registers of two domains share only the top of the clock tree, and the
derates on the rest of both clock paths cost a hop across domains about
15 ps of hold, so each chain walks each domain of its flops once, the
latest-clocked domain first, and enters each domain at an early-clocked
flop. A crossing into a later-clocked domain is counted and reported.

Hold buffers go on the short path's own branch and never on a net that a
setup path within 50 ps of the worst at the slow corner also uses. No cell
has two inputs on one net. Against release 1.7 (the Lampasas-LSV buffer
recovery record):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Release 1.7
   * - Hold buffers (``make hold_classes``)
     - at most 1,000 (at most 1,149 required)
     - 1,533
   * - Setup at 1.2 GHz, sign-off
     - at least +53.3 ps (release 1.6)
     - +39.5 ps
   * - Cells with two inputs on one net, final netlist
     - none
     - 1,294

Floorplan
---------

The floorplan follows the data flow. The core is cut into vertical strips,
so that the input stream enters on the west edge, crosses the four lanes and
leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - Strip, west to east
     - Width (um)
     - Contents
   * - Parser
     - 25
     - Input parser and the input stream's registers
   * - Lane 0 to 3
     - 61 each
     - Two stacks of four coefficient macros, the logic channel between
       them and the vector macro
   * - Packer
     - 20
     - Output packer and the output stream's registers

The widths are scaled with the core width when the outline changes. The
sequencer, the configuration registers and the BIST controller have no strip
of their own and are placed with the logic they drive.

Lane strips
~~~~~~~~~~~

A lane strip holds two stacks of four ``fakeram_256x64`` (16.72 um wide)
and a logic channel of 26.53 um between them (the floorplan stage's log).
The west stack is placed in orientation ``FN`` and the east stack in ``N``,
so that the pin edges of both face the channel. The lane's datapath, page select, collars and clock
gates sit in the channel, with the coefficient capture register near
mid-height, within about 80 um of wire of every macro's read pins.
Neighbouring lanes' stacks stand back to back, so no pin edge faces a macro.

Each stack is split in two halves, one flush with the north core edge and
one with the south edge. Macros 0 to 3 of a lane (pages 0 and 1) form the
west stack and macros 4 to 7 (pages 2 and 3) the east stack, in order from
the north. A page's two macros are therefore neighbours in one half-stack,
and each macro's clock gate sits beside its clock pin. Each
coefficient macro has a keep-out of 1 um on every side, the vector macro
1.5 um. The plan had 3 um along the pin edge, but the rows cut by the
layout tools kept 1 um from every coefficient macro's pin edge in every
layout up to release 1.0, whichever of the halo's left and right values
held the 3 um (both were tried), and those layouts routed without a
violation and met hold at the macro inputs. The ports still stand 3 um
clear of the macro edges at the ends of each channel. Macros
whose edges meet stand two M4 tracks apart in a half-stack and two sites
apart back to back, because their M4 obstructions cover the whole outline
and wide M4 needs 72 nm of spacing.

The vector macro (8.36 x 28.0 um, orientation ``N``) stands in the middle of
the channel at mid-height, beside the exchange bus. Where it stands beside
a stack, the slivers between them are too narrow for a tapped row and are
blocked for cells.

Traffic from west to east (the load bus, the exchange bus and the clock
branches) runs through the gap between the half-stacks at mid-height when
the gap is 10 um or more, and crosses the stacks on M6 otherwise.

Core size
~~~~~~~~~

The core area comes from the macros and the standard cells at the
specification's starting utilization ``u`` = 0.62, and the outline from the
1.6:1 aspect ratio, with the long side west to east::

    A = (A_macro + A_cells) / u
    W = sqrt(1.6 A)
    H = sqrt(A / 1.6)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``A_macro``, 32 x 702.2 + 4 x 234.1 um2
     - 23,408 um2
   * - ``A_cells``, standard cells (estimate)
     - about 9,000 um2
   * - ``A``
     - about 52,300 um2
   * - ``W`` x ``H``
     - about 289 x 181 um

The standard-cell area above was the planning estimate. The floorplan takes
it from the synthesized netlist, and the frozen outline in section Status
rests on 7,848 um2 of standard cells, which gives a core of 284.6 x 177.1 um.
The strips add up to the planned width (25 + 4 x 61 + 20 = 289 um). Outside
the macros the core leaves about 28,900 um2 for 9,000 um2 of cells, and the
lane channels, which hold the densest logic, offer about 4,750 um2 each
before keep-outs.

A stack is 4 x 42.0 = 168 um tall, 168.2 um with the gaps between its
macros, and must fit the core height. Because ``H`` falls with the cell
area, the stack check is a bound on ``A_cells``. The floorplan rounds ``H``
up to a step of 2.16 um, which only adds to the gap.

.. list-table::
   :header-rows: 1

   * - ``A_cells`` (um2)
     - ``H`` (um)
     - Gap between half-stacks
   * - 9,000 (estimate)
     - 180.7
     - 12.5 um, used by the buses and clock branches
   * - 8,090
     - 178.2
     - 10 um. Below this the buses and branches cross the stacks on M6.
   * - 4,650
     - 168.2
     - None. Below this the stacks do not fit, and the floorplan must be
       planned again before the outline is frozen.

Pins
~~~~

Every pin stands over a logic channel or a strip, never over a macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - West
     - 131
     - ``s_axis_*`` in bit order, in a 40 um span at mid-height
   * - East
     - 131
     - ``m_axis_*`` in bit order, in a 40 um span at mid-height
   * - North
     - 7
     - ``clk`` and ``rst_n`` over lane 1's channel, ``step_strobe`` and
       ``status_*`` over lane 2's
   * - South
     - 38
     - ``scan_en``, ``scan_mode`` and ``bist_mode`` over lane 1's channel,
       the other BIST pins over lane 2's, and the two pins of each scan
       chain together, spread evenly over the channels from west to east

Clock tree
----------

``clk`` enters on the north edge over lane 1's logic channel, the channel
nearest the middle, with its first buffer right under the pin. A pin over a
macro would leave the trunk no place for a buffer for the 84 um of the
stack (the Lampasas-LSV design review, row R10). The trunk runs down lane
1's channel to mid-height. From there branches run west and east on M6 to
every logic channel and to the parser and packer strips, and a spine on M5
and M7 runs along each channel to feed its flops and clock gates.

Insertion delay must stay at or below 380 ps at the slow corner, over every
register and macro clock pin, so that the block's registers are clocked with
those of the area-solver tiles.

The macros' clock pins are planned about 50 ps ahead of the registers around
them. The macros' Liberty asks for 50 ps of hold at every input pin, and the
clock adds 8 ps of hold uncertainty. With the macro clocks arriving together
with their registers, each of the 2,936 macro input pins (32 x 74 + 4 x 142)
behind its collar mux would need about 58 ps of minimum delay beyond the
launching flop's clock-to-output time, which takes several thousand hold
buffers (the Lampasas-LSV design review, row R11). With the macro clock
50 ps early the need falls to about 8 ps, which the launching flop covers.
The early edge also gives the read path 50 ps more, taken from the macro
input paths, which have time to spare (see Macro paths below).

The tree builder balances the macro clock pins with the registers, so the
lead is made after the tree. The buffers that the tree puts behind each
macro clock gate are taken out, and the gate is sized up (``ICGx5``) to
drive its macro's clock pin itself. A gate whose macro still arrives less than 40 ps
ahead at the slow corner is hung on a higher tree net, through a tap buffer
at that net's driver, so that the upper net carries one more pin and no
long wire. The level and the tap's size are the ones whose lead comes
nearest 50 ps. Because the lead is made of cell and wire delay, it scales
with the corner, and at the fast corner it is about two thirds of the slow
corner's.

Scan chains are walked one leaf clock net at a time once the tree is built
(each chain keeps its flops and its first and last flop). A scan hop
between two leaf nets launches on one branch and captures on another,
while a hop inside one leaf net needs no hold buffer.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Straps over the whole core at a pitch of 5.4 um, the macros
       included, reaching the macros' M4 supply pins. Where a row ends at a
       macro's keep-out more than 1 um past its rail's last via up to M5,
       an M5 strap of that rail's net stands just inside the end, joined to
       every such rail and to the M6 straps that cross it, so that no rail
       end is fed from one side only.
   * - M7
     - Vias only, in the stacks from M6 up to the mesh
   * - M8, M9
     - Mesh. The M9 straps are the block's supply pins (``VDD``, ``VSS``).

Signals stay on M7 and below. The strap pitches are set in the power grid
script and judged by the static IR check.

Block power
~~~~~~~~~~~

Release 1.6 draws 86.9 mW at 1.1 GHz and 94.9 mW at 1.2 GHz in the solve
window of the functional workload, the window that the sign-off judges.
From release 1.7 the block must draw at most 71.0 mW at 1.1 GHz and
77.5 mW at 1.2 GHz in the same window, 18% below release 1.6 and more than
the 15% (73.8 mW and 80.6 mW) that is asked for. The figure comes from the
power record's estimate of what the clocking of the coefficient macros and
some idle registers wastes (Lampasas-LSV power recovery record, section
Waste and its estimate), with about 3.5 mW kept for estimates that fall
short. Both sign-off configurations carry it as a goal on ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.6, 1.1 / 1.2 GHz (mW)
     - Release 1.7, 1.1 / 1.2 GHz (mW)
     - Release 1.8, 1.1 / 1.2 GHz (mW)
     - Release 1.9, 1.1 / 1.2 GHz (mW)
   * - Solve (the sign-off's window)
     - 86.9 / 94.9
     - 68.7 / 75.1
     - 68.8 / 75.1
     - 68.6 / 74.9
   * - Quiet, between steps
     - 18.5 / 20.3
     - 17.6 / 19.3
     - 17.9 / 19.6
     - 17.8 / 19.5

Release 1.7's figures are of the layout of commit e32a5ef, release 1.8's of
c10620b and release 1.9's of 6de9210. The quiet window
comes from the project's own run of the same power engine on the final
netlist (``make power_idle``). A time step of 11,000 cycles with a six-sweep
solve spends about 6,200 cycles at solve power and the rest near the quiet
figure, about 46.4 mW on average at 1.1 GHz.

Macro power
~~~~~~~~~~~

The specification limits static IR drop to 3% per rail, assuming 3 mW for
an active macro and 0.3 mW for an idle one. The sign-off check judges the
drop at the power of the functional workload, in which each macro's power
comes from its Liberty plus a fixed figure added to every macro. The
Liberty gives 1.345 pJ for each edge at a clock pin and 0.129 mW of leakage,
so a clock pin toggling every cycle at 1.1 GHz draws 2 x 1.345 pJ x 1.1 GHz
= 2.96 mW. Each coefficient macro's clock and each vector macro's read and
write clocks are gated, and an idle macro draws its leakage only. The sign-off adds 0.17 mW
to every macro, which brings an idle one to the specification's 0.3 mW
and leaves every active one above 3 mW.

.. list-table::
   :header-rows: 1

   * - Macro state
     - Power (mW)
   * - Idle
     - 0.13 + 0.17 = 0.30
   * - Coefficient macro, clocked every cycle
     - 2.96 + 0.13 + 0.17 = 3.26
   * - Vector macro in a solve (read clock every cycle, write clock in one
       cycle of 16, since a sweep writes 64 results in 1,024 cycles)
     - 2.96 + 0.18 + 0.13 + 0.17 = 3.44
   * - Vector macro under BIST (read clock every cycle, write clock in 320
       of the group's 2,560 cycles)
     - 2.96 + 0.37 + 0.13 + 0.17 = 3.63

In the 1.2 GHz grade the specification scales the macro power with the
clock, to 3.3 mW for an active macro and 0.33 mW for an idle one. A clock
pin then draws 2 x 1.345 pJ x 1.2 GHz = 3.23 mW, and the sign-off adds
0.20 mW to every macro, which brings an idle one to 0.33 mW and a
coefficient macro clocked every cycle to 3.56 mW.

The Liberty also gives 0.013 pJ for each transition on an input pin. A
macro written with random data every cycle would draw about 0.5 mW more from
it and a macro being read much less, so it is left out.

Functional and BIST cases
~~~~~~~~~~~~~~~~~~~~~~~~~

In a solve every lane reads one macro of one page, 34 cycles in 64 on
average (section Coefficient reads), and its vector macro every cycle.
Under BIST, group ``g`` runs page ``g``'s two macros in every lane and lane
``g``'s vector macro, each clocked every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Active macros
     - With 3 and 0.3 mW (mW)
     - With the Liberty and 0.17 mW (mW)
   * - Solve
     - 4 coefficient at 34/64, 4 vector, 28 idle
     - 8 x 3 + 28 x 0.3 = 32.4
     - 4 x (0.53 x 2.96 + 0.30) + 4 x 3.44 + 28 x 0.30 = 29.6
   * - BIST, one group
     - 8 coefficient, 1 vector, 27 idle
     - 9 x 3 + 27 x 0.3 = 35.1
     - 8 x 3.26 + 3.63 + 27 x 0.30 = 37.8

Since each coefficient macro is clocked only when it is read, BIST now
draws more macro power than a solve, by about 8.2 mW with the Liberty
figures, while the solve draws far more logic power, because under BIST
the lanes' datapaths, the parser and the packer are stopped and only the
BIST controller and the collars run. The sign-off judges the IR drop on the
functional workload, and the BIST case is estimated apart by ``make
check_ir_bist``, which puts BIST's macro power on the functional logic
power and so errs high.

Note these limits of the argument:

- The figures are for cycles inside a solve. Idle cycles in the workload
  lower its average, so the power window of the IR check must lie inside
  the solves.
- A page write beside a solve clocks the macro that it writes, in the
  cycles that it writes it.
- Every macro figure rests on the macros' typical-only Liberty and is an
  estimate.

Spare cells
-----------

The block carries spare gates and scan flops spread over its rows, so that a
fault found once the base layers are committed can be fixed in metal and
vias alone. They sit in 40 clusters of 20 cells, each cluster holding every
spare type and its own tie cells, and no spare is on a functional, scan or
clock net.

Mix
~~~

The mix follows what a late fix in this design needs. Release 1.2's
functional ECO is the one fix on record: of its 549 added cells, 38% were
OAI22 (selects onto the packer's and parser's data registers), 15% NAND2 or
NOR2, 10% inverters, 19% three- and four-input AOI/OAI gates, which a metal
fix builds from two-input gates and inverters, and 2% scan flops (13 new
registers). The cells are of the design's main threshold voltage (RVT,
93% of the cells) and one size above the smallest, so that a spare can drive
the few tens of microns of wire that a metal fix adds.

.. list-table::
   :header-rows: 1

   * - Type (name)
     - Cell
     - Per cluster
     - Reason for the count
     - Inputs tied to
   * - Inverter (``inv``)
     - ``INVx2``
     - 2
     - Polarity fixes, and the second stage of AND/OR functions built from
       the inverting gates
     - A = 1
   * - Buffer (``buf``)
     - ``BUFx2``
     - 1
     - A repeater on a long fix wire, or a hold fix
     - A = 0
   * - NAND2 (``nand2``), NOR2 (``nor2``)
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - The universal gates, second most used in the fix on record
     - 0, 0 and 1, 1
   * - AND2 (``and2``), OR2 (``or2``)
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - A gating term or enable without a spare inverter
     - 0, 0 and 1, 1
   * - XOR2 (``xor2``), XNOR2 (``xnor2``)
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - Compare, parity and sign fixes in the FP datapath
     - 1, 1
   * - AOI21 (``aoi21``), OAI21 (``oai21``)
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Three-input and/or terms in one cell
     - all 1, all 0
   * - AOI22 (``aoi22``)
     - ``AOI22x1``
     - 1
     - A 2:1 select with an inverted output
     - all 1
   * - OAI22 (``oai22``)
     - ``OAI22x1``
     - 2
     - The most used cell of the fix on record
     - all 1
   * - Scan flop (``flop``)
     - ``SDFHx1``
     - 2
     - New state, the type of 99% of the design's registers
     - CLK = 1, D = 0, SE = 1, SI = 1
   * - Tie cells (``tiehi``, ``tielo``)
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Hold the cluster's inputs
     -

The input values give each cell a static output and its lowest leakage in
the typical Liberty (``scripts/spare_leakage.py`` prints them). A NOR2 with
both inputs at 1, for example, leaks 31 nW against up to 107 nW in its
other states. The flops' clock is tied as well. A fixed spare flop on a
leaf net stops the tree builder, and a free one would still load the tree
and take clock power in every cycle. A fix that uses a flop connects its
clock pin to the nearest leaf net in metal, and the ECO then checks that
net's slew and the skew again.

Grid
~~~~

Every row site must lie within 30 um (Manhattan) of a spare of every type.
A cluster fills 6 rows of about 2.16 um (18 spares and 2 ties are 9.5 um of
row), and a type may sit anywhere in it, so a site must reach the
cluster's box with 2.16 + 1.62 = 3.78 um to spare, which leaves 26.2 um.
Clusters stand in one column per strip of rows, at the strip's middle, 3 um
clear of every macro (the ports' pin clearance), outside the placement
blockages and outside the 12 um port regions along the core edges.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Column to far edge (um)
     - Pitch, 2 x (26.2 - edge) + 1.62 (um)
     - Clusters
   * - Parser (column held 12 um from the west edge)
     - 23.7
     - 12.0
     - 30.0
     - 6
   * - Lane channel
     - 24.5
     - 11.2
     - 31.7
     - 7 a lane
   * - Packer (column held 12 um from the east edge)
     - 18.7
     - 12.0
     - 30.0
     - 6

In a lane channel the vector macro and its blockages cut the column at
mid-height. Two clusters go into the band between the half-stacks, one on
each side of the vector macro, and they also cover the band where it
crosses the stacks. Below the band two clusters cover the channel, and above
it three, because the top one must stay 12 um below the north edge. The
column is filled from the south, each cluster as far north as still reaches
the lowest site left uncovered. That gives 6 + 4 x 7 + 6 = 40 clusters.

The clusters keep off the densest places of release 1.2's routing. The
routed wire on M2 to M7 of that layout, over the track capacity of each
5.4 um tile, gives the map (row tiles' mean 0.10, densest twentieth above
0.23). Each cluster is then moved, by up to 10.8 um in x and 3.2 um in y,
to the least dense place that keeps every site within reach.
``scripts/spare_grid.py`` writes the cluster table ``flow/spare_clusters.tcl``
this way. Two clusters, the band clusters of lane 1, which carries the
clock trunk and the buses at mid-height, stay in tiles of the densest
twentieth (0.26 and 0.23), since no place within reach keeps the cover.

The spares take 102 um2, which raises the starting utilization from 61.99%
to 62.20%, within a point of the specification's 62%, and the outline is
the frozen one.

Names and flow
~~~~~~~~~~~~~~

A spare is named ``spare_cNN_TYPE_K`` (cluster ``NN`` from 00, type as in
the table, ``K`` from 0), its tie cells ``spare_cNN_tiehi`` and
``spare_cNN_tielo``, and their nets ``spare_cNN_hi`` and ``spare_cNN_lo``,
so that an ECO finds a cluster's cells by a name pattern. The global
placement stage creates them ahead of the placer, on legal sites from the
cluster's lower left corner, fixed and marked do-not-touch, so that
placement works round them and repair, the clock tree, routing and fill
leave them as placed. The scan stitch leaves the spare flops off the chains.

Spares used by an ECO
~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO that takes spares writes the list ``eco/spares_used.csv``,
one spare a line after a header line. Lines that begin with ``#`` are
comments, and a field that holds a comma is quoted.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``spare``
     - Instance name (``spare_c12_aoi21_0``)
   * - ``type``
     - Master (``AOI21x1_ASAP7_75t_R``)
   * - ``cluster``
     - Cluster (``c12``)
   * - ``pins``
     - Every signal pin with its net after the ECO, net names unescaped
       (``A1=net_a;A2=net_b;B=net_c;Y=eco_overrun_0``). An empty net
       (``Y=``) means the pin is left open.
   * - ``distance_um``
     - Distance from the spare to the pins of the nets it joins, a number
       kept for the record
   * - ``cuts``
     - The functional nets it cuts into, free text and possibly empty

A used spare stays where it was placed, fixed, and still counts for its
cluster. Every pin must be on exactly the net that the list gives it, and
no pin may stay on a tie net, which is any ``spare_cNN_hi`` or
``spare_cNN_lo`` net and any net with a TIEHI or TIELO cell on it. A clock
or scan net is allowed only where the list names it, so a flop's clock
goes on a leaf net only as listed. Tie cells are never used and keep their
nets. A spare whose inputs have left their tie net but which is not on the
list breaks the rules as before. The grid's cover is still counted over
every spare, used ones too, and every row site must lie within 30 um of
every type, so a missing cluster is still found. The cover that the unused
spares leave is reported for each type, and the record gives it. An ECO uses
up spares, so that cover can exceed 30 um where a cluster's only spare of a
type was taken.

Derived sizes and margins
-------------------------

The solve's cycle budget is given under Timing of a solve.

BIST run
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - One group, 256 addresses x 10 operations
     - 2,560
   * - Four groups
     - 10,240
   * - Start, group changes, the compare pipeline and the result (planned)
     - about 60
   * - ``bist_start`` to ``bist_done``
     - about 10,300
   * - Specification's limit
     - 12,000

The overhead can grow to 1,760 cycles before the limit is reached. No more
than nine macros run at once, since a group holds nine. The testbench
measures the run as the figure ``bench_bist_cycles``.

Port budgets
~~~~~~~~~~~~

Each port's external delay is the specification's, counted from the mean
clock arrival at the registers. What is left inside the block in the
functional and BIST modes is the 909 ps period less the external delay and
the 30 ps setup uncertainty. It covers the wire and buffers between the pin
and its register, and the register's setup time or clock-to-output time.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - External (ps)
     - Inside (ps)
   * - West
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 410
     - 469
   * - West
     - ``s_axis_tready``
     - out
     - 410
     - 469
   * - East
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 455
     - 424
   * - East
     - ``m_axis_tready``
     - in
     - 455
     - 424
   * - North
     - ``step_strobe``
     - in
     - 500
     - 379
   * - North
     - ``status_*``
     - out
     - 320
     - 559
   * - South
     - ``scan_in``, ``bist_start``
     - in
     - 450
     - 429
   * - South
     - ``scan_out``, ``bist_done``, ``bist_pass``
     - out
     - 450
     - 429

``scan_en`` and ``scan_mode`` carry the south edge's budget as well, but are
held constant in every mode. ``bist_mode`` is timed with it in the ``func``
and ``bist`` modes, from the pin to its register. Scan shift and capture run at
the tester's 10 ns clock with the same budgets in ns, which leaves 9,520 ps
to the scan pins. In capture the reset synchronizer is bypassed, and
``rst_n`` is a synchronous input with the north edge's 500 ps. The
tightest figure, 379 ps for ``step_strobe``, still holds a buffer and a
short wire from the pin to its register, which stands right under the pin.
A port register whose clock arrives later than the mean loses that much of
an output's budget and of an input's hold margin (the minimum external delay
is 0 ps), so port registers are kept near the mean arrival.

Macro paths
~~~~~~~~~~~

The macros' Liberty is typical only and the constraints derate its delays
by 10%, so these figures are estimates. The macro clock is taken as 50 ps
early.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Left (ps)
   * - Coefficient read, macro clock to capture register, for page select,
       wire and setup
     - 909 + 50 - 1.1 x 218 - 30
     - 689
   * - Register to macro input, through the collar mux, for logic, wire and
       the launching flop
     - 909 - 50 - 50 - 30
     - 779
   * - Hold at a macro input, minimum path delay
     - 50 + 8 - 50
     - 8

The exchange bus carries a result at most about 183 um, from lane 0's
channel to lane 3's, within its latency of at most 5 cycles.

Clock insertion
~~~~~~~~~~~~~~~

The cap is 380 ps at the slow corner, and the macros' clock pins arrive
about 50 ps before the registers. The longest route from the pin to a leaf
runs to the north and south ends of the packer strip: about 90 um of trunk,
163 um of branch and 90 um of spine, 343 um in all. The cap is measured on
the routed database by a project script.

Speed grades
~~~~~~~~~~~~

The block is also sold as a 1.2 GHz grade, from the same layout. The grade
changes only the period of the functional and BIST modes, to 833 ps, and
their port budgets, each of which keeps the share of the period that it
takes at 1.1 GHz, rounded up to 0.1%. Scan shift keeps its 100 MHz clock and
its budgets. Uncertainty, derates, insertion cap, cycle counts, cell and
SLVT limits and the 3% IR limit are those of the 1.1 GHz block, with the
macro power scaled as above. What is left inside the block at 833 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - External (ps)
     - Inside (ps)
   * - ``s_axis_*`` in and out
     - 45.2%
     - 376.52
     - 426.48
   * - ``m_axis_*`` out and in
     - 50.1%
     - 417.34
     - 385.66
   * - ``step_strobe``
     - 55.1%
     - 458.99
     - 344.01
   * - ``status_*``
     - 35.3%
     - 294.05
     - 508.95
   * - Scan and BIST ports
     - 49.6%
     - 413.17
     - 389.83

The external figures are the shares of 833 ps rounded up to 0.01 ps. A
register path loses the full 76 ps, and the coefficient read keeps
833 + 50 - 1.1 x 218 - 30 = 613 ps, the register to a macro input
833 - 50 - 50 - 30 = 703 ps. The layout is built at 833 ps, so that one
routed database serves both grades.

Status
------

The RTL is frozen at commit 6f3e2a2. It was frozen after the first full pass
to GDS, in which the whole sign-off ran on the routed layout in all three
modes. Any later RTL change needs a reason from a report, a review or a
failing test, and its commit gives that reason.

Release 1.2 changed the RTL by a functional ECO on the routed layout of
release 1.1, for two faults against the interface description: a strobe
right after the last step-data beat was lost as an overrun, and a counter
clear during a solve put 0 into that step's packet header. The fix and its
test cases were patches applied to a copy of the sources, and the ECO a
script on the routed database. Release 1.3 takes the fix into the sources,
adds the spare cells and is laid out as a whole again. Its netlist alone
would give a core one site narrower, so the floorplan keeps the frozen
outline below and reports the utilization that the netlist gives in it
(61.99%, and 62.20% with the spare cells).

Release 1.4 changed the RTL again, by a metal-only ECO on the routed layout
of release 1.3: a strobe refused while ``bist_mode`` is 1 is ignored unless
a solve or its packet is under way (the Lampasas-LSV design review, row
R21). The RTL change and its test cases were patches applied to a copy of
the sources. The change was mapped onto two spare cells of cluster c23, an
AND2 and an OR2, and only the seven nets whose pins changed were routed
again, on M2 to M7.

Release 1.5 takes release 1.4's fix into the sources and is laid out as a
whole again, for the 1.2 GHz grade (section Speed grades). The RTL is that
of release 1.4, and the spare cells are all unused again.

Release 1.6 keeps the RTL and signs scan capture off as a fourth mode at
both grades. Its layout differs from release 1.5's in two places: three
delay buffers on ``rst_n``'s path into the reset synchronizer, for the hold
that capture asks of the pin, and a clock routing rule of twice the spacing
at the least width on M2 to M7, since the kit's width table allows no
doubled width (the Lampasas-LSV design review, rows R22 and R24).

Release 1.7 changes the RTL for power, on the reasons in the Lampasas-LSV
power recovery record: a clock gate for each coefficient macro, one read
for most coefficient words with the odd half kept in reuse registers, and
gated load clocks on the packer's answer queues and its beat and spare
registers. The function, the interface and the cycle counts are those of
release 1.6, and the layout keeps its outline, floorplan, power grid, clock
rule and spare clusters (the Lampasas-LSV design review, rows R25 to R29).

Release 1.8 keeps the RTL of release 1.7 and takes back buffers at their
causes, on the reasons in the Lampasas-LSV buffer recovery record: synthesis
without gates that take one net on two inputs, planned trees for the test
controls, chains ordered by clock-gate domain after the tree, and hold
repair that keeps off nets with near-critical setup paths and may use the
kit's hold buffer (section Test controls and hold buffers, and the
Lampasas-LSV design review, rows R30 to R33). The layout keeps release
1.7's outline, floorplan, power grid, clock rule and spare clusters.

Release 1.9 mends two faults against the interface description
(the Lampasas-LSV design review, rows R34 and R35). A reset no longer drops
the words of page-write beats taken before it: the parser's queue keeps its
page-write entries through the reset and empties them to the macros, and
the load bus and the lanes' write registers have no reset. ``bist_mode``
goes to one register beside its pin, which every register that acts on the
mode and the collars take, so that one strobe is judged the same way
everywhere, and the pin is timed as an input in the ``func`` and ``bist``
modes. The layout keeps release 1.8's outline, floorplan, power grid, clock
rule and spare clusters.

The frozen outline comes from the synthesized netlist of the frozen RTL
(54,751 cells, 7,848 um2 of standard cells beside 23,408 um2 of macros) at
62% starting utilization and 1.6:1:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core, west to east x south to north
     - 284.634 x 177.120 um (50,414 um2), aspect 1.607
   * - Die, with a 2.16 um margin on each side
     - 288.954 x 181.440 um (52,428 um2)
   * - Starting utilization
     - 62.00%

The limits hold the frozen outline as a goal, a die area of at most
52,430 um2.

The plan counted about 80,000 cells. Trial synthesis at four lanes gave
53,456 cells on the RTL of commit 0b4b92f (the run record Trial synthesis at
four lanes), and the frozen RTL gives 54,751, so the planned size is now about
55,000 synthesized cells, with a ceiling of 110,000 in the limits because
synthesis settings alone move the count by half. ``LANES`` stays at 4, since
no other count meets the rest of the plan. Four lanes is the only count that
keeps the 36 macros of the memory map, splits the 64 rows evenly (16 a lane)
and keeps March C- on nine macros at a time inside the 12,000-cycle BIST
limit. Five and six lanes would need 45 and 54 macros and 12,800 and 15,360
cycles, and three lanes leave an uneven row split (the Lampasas-LSV design
review, row R7). No cell is added or removed to reach a count.

The macro timing and power figures rest on the macros' typical-only
Liberty.
