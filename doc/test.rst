Lampasas-LSV test description
=============================

``lsv`` has full scan and a memory BIST. Every one of its 15,414 functional flops is a
scan flop on one of 16 chains, which run between pin pairs on the south edge,
and a March C- controller tests the 36 SRAM macros at the functional clock,
nine at a time. Three static pins select the mode. The ports, packets and
registers of the block are given in the Lampasas-LSV interface description.
Figures on this page come from the layout of commit c10620b (release
1.8), the routed layout that passed the whole sign-off at both speed grades
in all four modes from a clean checkout, unless a figure names another run.

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``scan_mode``
     - in
     - 1 for scan shift and capture. It bypasses the reset synchronizer, so
       ``rst_n`` drives the internal reset directly.
   * - ``scan_en``
     - in
     - 1 to shift. It selects the scan input of every scan flop and is the
       test enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs
   * - ``bist_mode``
     - in
     - 1 for memory BIST. It switches the macro inputs to the collars and
       holds the input stream.
   * - ``bist_start``
     - in
     - A rising edge starts a BIST run
   * - ``bist_done``
     - out
     - The run has ended
   * - ``bist_pass``
     - out
     - High with ``bist_done`` when no macro failed

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk`` period
     - Timing
   * - Operation (``func``)
     - 0
     - 0
     - 0
     - 909 ps or 833 ps (1.2 GHz grade)
     - Signed off
   * - Scan shift (``shift``)
     - 1
     - 1
     - 0
     - 10 ns (100 MHz)
     - Signed off
   * - Scan capture (``capture``)
     - 1
     - 0
     - 0
     - 10 ns
     - Signed off
   * - Memory BIST (``bist``)
     - 0
     - 0
     - 1
     - 909 ps or 833 ps (1.2 GHz grade)
     - Signed off

``scan_mode`` and ``scan_en`` are buffered straight to their loads and never
registered. They are constants in every signed-off mode, so the sign-off does
not time their buffer trees, and each change needs time to settle. The trees
of ``scan_en`` and ``scan_mode`` are measured on the final layout by a project
check (``make check_test_controls``), and section Capture gives the times that
the tester must keep. ``bist_mode`` goes to one register beside its pin and is
timed as an input in the operation and BIST modes. Combinations other than
the four above are not supported.

Scan
----

Chains
~~~~~~

The synthesized flops are swapped for ``SDFH`` scan flops after the
floorplan. After global placement the stitch sorts them from west to east
and cuts them into 16 bands of equal count, one a chain. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``, whose pins stand next to each other
over the chain's band. Every flop takes the rising edge of ``clk``. Flops
behind a clock gate shift as well, because ``scan_en`` is the gates' test
enable. The macros are on no chain.

Once the clock tree is built, each chain is ordered again over its own
flops. Registers of two clock-gate domains share only the top of the tree,
and the derates on the rest of both clock paths cost a hop between them
about 15 ps of hold, so the chain walks each domain of its band once, the
domain with the latest mean clock arrival at the fast corner first, and
each domain one leaf net after another. Where it leaves one domain for the
next, the next is entered at its earliest-clocked flop near the last one,
so that a crossing runs from a later clock to an earlier one. Domains
within 2 ps of the latest count as equally late, and the nearest of them
comes next. Flops that the root clocks without a gate form one domain for
each tree buffer six levels below ``clk``. A chain may start and end on any
of its flops, except that it never ends on the reset synchronizer's first
stage, and a flop whose D pin already takes the previous flop's ``QN``
swaps places with a later one, so that no flop has D and SI on one net.

The table is traced through the final netlist, from each ``scan_in`` pin
through its port buffer and every flop to the ``scan_out`` pin, and compared
flop by flop with the order that the clock tree stage wrote
(``build/flow/scan_order.txt``), which lists every chain in full. The first
flop is the one next to ``scan_in``. The 80 spare flops (``spare_cNN_flop_K``)
are on no chain, and their clock, data and scan pins are tied (the
Lampasas-LSV specification, Spare cells). A metal fix that uses one and needs
it on a chain adds it by hand.

.. include:: scan_chains.inc

Each ``SDFH`` flop drives its scan output, ``QN``, with the inverse of the bit
that it took in, so a bit is inverted at every flop. The inverters that stand
between some neighbouring flops come in pairs (see the line under the table),
and the port buffers do not invert. A chain of even length delivers a pattern
at ``scan_out`` as it was shifted in, and a chain of odd length delivers it
inverted (column At ``scan_out``). For example, chain 3 has 963 flops. Bits 1,
1, 0, 0 put on ``scan_in[3]`` at four rising edges come out on ``scan_out[3]``
as 0, 0, 1, 1, the first one just after the 963rd of those edges, counted from
the edge that takes it. To load a value into one flop, note that the ``QN`` of
flop ``k``, counted from 1 at ``scan_in``, shows the bit put on ``scan_in``
inverted ``k`` times.

The scan shift simulation of the final netlist (``make scan_flush``) shifts
4,112 cycles through all 16 chains at once and compares every bit at the
``scan_out`` pins with the lengths and polarities above. It passed on the
layout of commit c10620b, with no wrong or unknown bit.

Shift
~~~~~

Shift runs with ``scan_mode`` = 1, ``scan_en`` = 1, ``bist_mode`` = 0 and
``clk`` at 100 MHz or less. A pattern takes 964 shift cycles, and the unload
of one pattern overlaps the load of the next. Hold ``rst_n`` high. It reaches
the registers' reset logic directly while ``scan_mode`` is 1, which does not
disturb the shift but resets the block at a capture edge.

``scan_in`` and ``scan_out`` keep the south edge's external delay of 450 ps
in the shift mode, with a minimum of 0 ps, counted from the mean clock arrival
at the registers (the integration notes give it). The tester must change
``scan_in`` within 450 ps after that arrival, and may sample ``scan_out`` in
the last 450 ps before the next clock arrival at the registers.

Sign-off timed the shift mode at setup and hold at the slow, typical and fast
corners with 5% OCV. The worst hold slack is +10.2 ps (fast corner) and the
worst setup slack is +278.7 ps at 1.1 GHz and +202.7 ps at 1.2 GHz (slow
corner), on the bound of one functional period that ``rst_n`` keeps to the
registers.

The clock gates pass the clock through the whole shift, each macro's own
gate included, while the collars pass the functional inputs. The macros are
therefore clocked with enables and addresses that change with the chain
contents, and scan test leaves random data in them.

Capture
~~~~~~~

Capture runs at the shift clock with ``scan_mode`` = 1, ``scan_en`` = 0 and
``bist_mode`` = 0. After the last shift edge of a pattern, ``scan_en``
falls with ``scan_mode`` still at 1, one rising edge of ``clk`` captures the
response, and ``scan_en`` rises again before the unload begins. The clock
gates follow their functional enables, because their test enable is
``scan_en``, and the collars pass the functional inputs. ``rst_n`` reaches
the registers' synchronous reset logic straight from the pin, so a pattern
with ``rst_n`` low at the capture edge captures the reset state of every
register that has one. The macros' contents are whatever the shift left, so
their read data must be taken as unknown unless the pattern wrote the word
that is read.

The sign-off times capture as its fourth mode (``capture``) at both speed
grades, from ``constraints/capture.sdc``, at a 10 ns clock with 5% OCV at
the slow, typical and fast corners. Every port keeps the budget that it has
in shift, in ns, and ``rst_n`` gets the north edge's 500 ps, with a minimum
of 0 ps at every input. The worst setup slack is +8,796.3 ps (slow corner)
and the worst hold slack +10.2 ps (fast corner), the same at both
grades. On release 1.5's layout the hold of ``rst_n`` into the reset
synchronizer's first stage missed by 20.4 ps, and the layout now delays that
path (the run record Scan capture timing).

Test controls
^^^^^^^^^^^^^

The tester must change ``scan_en`` and ``scan_mode`` at least 2.5 ns before
the next rising edge of ``clk`` at the pin, and no earlier than 0.5 ns after
the edge before. This holds for the fall of ``scan_en`` ahead of the capture
edge, for its rise ahead of the first shift edge after it, and for
``scan_mode`` ahead of the first shift edge of a scan test. ``bist_mode`` is
a functional input with the south edge's budget (450 ps at 1.1 GHz, 413.17
ps at 1.2 GHz, minimum 0), taken by one register beside its pin.

The three controls are distributed by planned trees (the Lampasas-LSV
specification, section Test controls and hold buffers): the port buffer, a
trunk buffer, a tap for up to four regions, one buffer a region, branch
buffers and leaves of at most 48 loads. ``bist_mode``'s tree starts at a
buffer beside its register in place of the port buffer, and the gates that
steer logic rather than a memory input hang on a branch of their own from
that buffer. The design figure from the floorplan is six levels and about
450 cells for the three trees, with ``scan_en`` settling in about 0.5 ns at
the slow corner. Release 1.9's layout (``make check_test_controls``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
     - Cells
     - Levels
     - Inverters
   * - ``scan_en``
     - 15,418 scan flops, 118 clock gates
     - 389
     - 6
     - none
   * - ``scan_mode``
     - 2 gates of the reset bypass
     - 3
     - 3
     - none
   * - ``bist_mode``, below its register
     - 1,192 collar, BIST and control gates
     - 88
     - 5
     - 9, one a region for the collars' complement input and one for the
       control gates'

The figures below were measured on the final layout at the slow and fast
corners, with the capture mode's clock, derates and drivers. ``scan_en`` and
``scan_mode`` change at the clock edge at their pin (an input delay of 0).
The settling time is the latest arrival at a load plus that load's setup
time and the 30 ps setup uncertainty, less the clock's arrival at the load,
and the wait after an edge is the hold slack's shortfall. ``bist_mode``
changes at the mean clock arrival, the reference of its budget, and is timed
to its register, so its settling time must stay within what the budget
leaves of the period and it must need no wait. Its collar paths start at the
register and are timed by sign-off in the functional and BIST modes.

.. list-table::
   :header-rows: 1

   * - Control
     - Latest arrival at a load, slow / fast (ps)
     - Settling time, slow / fast (ps)
     - Wait after an edge, slow / fast (ps)
   * - ``scan_en``
     - 440.7 / 280.8
     - 407.0 / 251.1
     - 49.8 / 37.2
   * - ``scan_mode``
     - 137.6 / 79.8
     - 462.0 / 244.1
     - 118.5 / 86.9
   * - ``bist_mode``, to its register
     - 758.0 / 454.2 (collar gates, from the clock source)
     - 250.9 / 134.9
     - none (71.8 / 23.4 ps of hold slack)

``scan_en`` settles in 0.41 ns at the slow corner, so 2.5 ns keeps
2.09 ns of margin. ``scan_mode`` drives only the two gates of the reset
bypass, but its settling time runs on through the reset logic to the
registers. ``make check_test_controls`` fails if ``scan_en`` or
``scan_mode`` needs more than 2.5 ns before an edge or more than 0.5 ns
after one, at either corner (``SCAN_SETTLE_NS`` and ``SCAN_HOLDOFF_NS`` in
``scripts/test_controls.mk``), if ``bist_mode`` needs more than 419.83 ps,
what its budget leaves of the 1.2 GHz period (``BIST_SETTLE_NS``), or any
time after an edge, and if a tree is deeper than six levels or has an
inverter in place of a buffer (``TEST_CONTROLS_DEPTH_MAX`` and
``TEST_CONTROLS_INVERTERS_MAX``).

Capture at the functional clock is not supported. ``scan_en`` settles in
about half a functional period, but the capture constraints time the block
at the tester's clock only, and the block has no launch or capture control
for at-speed test.

Capture simulation
^^^^^^^^^^^^^^^^^^

``make capture_sim`` runs 64 scan patterns through the final netlist as a
tester would: each pattern is loaded through all 16 chains at once, captured
by one edge with ``scan_en`` at 0, and unloaded while the next one loads.
The expected response does not come from the netlist's scan path. A second
instance of the synthesized netlist before scan insertion is put into the
same register state, given the same inputs and clocked once, with the read
data that the final netlist's macros show at that edge. The patterns hold
random states and inputs, all zeros, all ones and four with ``rst_n`` low at
the capture edge, and are chosen so that every clock gate is seen both
enabled and disabled. The bench is described in ``tests/capture/README.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Patterns
     - 64
   * - Bits unloaded
     - 986,496
   * - Bits compared
     - 977,901
   * - Bits masked, coefficient macro read data unknown
     - 5,207
   * - Bits masked, vector macro read data unknown
     - 3,388
   * - Mismatched or unknown bits
     - 0
   * - Flops seen capturing both 0 and 1
     - 15,304 of 15,414
   * - Clock gates seen enabled and disabled
     - 118 of 118

A bit is masked only where the reference's value is unknown and the read
data of a macro in its cone was unknown at that edge. The run fails on an
expected response with one bit flipped and on a netlist with one flop's data
input tied (``make capture_sim_bad``), and CI runs both. The simulation has
no delays, so it shows function only, and timing rests on the sign-off.

No fault simulator or test pattern generator is installed, so stuck-at fault
coverage is not measured and no production patterns come with the block.
The 64 patterns are a check of the scan structure, not a test set. 110 flops
only ever captured one value in them.

After scan test
~~~~~~~~~~~~~~~

Scan leaves every register and every macro with arbitrary contents. The BIST
fail flags are on the chains too, so read them before a scan test. To return
to operation, set ``scan_en`` and ``scan_mode`` to 0, reset the block through
``rst_n`` (the interface description, section Reset) and load the coefficient
pages again. The first step after reset is a cold start.

Memory BIST
-----------

Groups and cycle count
~~~~~~~~~~~~~~~~~~~~~~

The controller runs March C- (``{w0}; up(r0, w1); up(r1, w0); down(r0,
w1); down(r1, w0); {r0}``) with all-zero and all-one words, one operation a
cycle, on four groups of nine macros in turn. The nine macros of a group
run in lock step over addresses 0 to 255. A vector macro takes part only at
addresses below 64, which is still a complete March C- on its 64 words.

.. list-table::
   :header-rows: 1

   * - Group
     - Coefficient macros, in every lane
     - Vector macro
     - Cycles
   * - 0
     - ``coef[0]``, ``coef[1]`` (page 0)
     - lane 0
     - 2,560
   * - 1
     - ``coef[2]``, ``coef[3]`` (page 1)
     - lane 1
     - 2,560
   * - 2
     - ``coef[4]``, ``coef[5]`` (page 2)
     - lane 2
     - 2,560
   * - 3
     - ``coef[6]``, ``coef[7]`` (page 3)
     - lane 3
     - 2,560

Each coefficient macro has its own clock gate, which the collar's clock
request opens for every operation of the macro's group, so in group ``g``
both macros of page ``g`` in every lane are clocked in the same cycles and
no other coefficient macro is clocked. ``make macro_clocks`` checks this in
the testbench's ``bist`` run, with a monitor bound into the block.

A run takes 10,245 cycles from the rising edge of ``clk`` that samples
``bist_start`` high to the edge after which ``bist_done`` is high: one cycle
in the pin register, 10,240 operations, and four cycles in which the last
compares reach the fail flags and the result is taken. The testbench's
``bist`` run measures the same 10,245 cycles (its figure ``bist_cycles``) on
the RTL and on the final netlist of the layout of commit 8705fd0, against
the specification's limit of 12,000.

Port sequence
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action at the pins
     - Timing
   * - 1
     - Wait until the block is idle: ``status_busy`` low and no packet in
       progress on either stream.
     -
   * - 2
     - Set ``bist_mode`` to 1.
     - At least 4 cycles before step 3
   * - 3
     - Raise ``bist_start`` for one cycle or longer.
     - Sampled at a rising edge of ``clk``
   * - 4
     - Wait for ``bist_done``. ``bist_pass`` is high with it when every
       macro passed. Both stay until ``bist_mode`` falls or a new run starts.
     - 10,245 cycles after the edge that samples ``bist_start``
   * - 5
     - Set ``bist_mode`` back to 0.
     - ``bist_done`` and ``bist_pass`` fall at the second rising edge that
       samples ``bist_mode`` at 0
   * - 6
     - If ``bist_pass`` was low, read ``BIST_FAIL_COEF`` and
       ``BIST_FAIL_VEC`` by configuration packets (see below).
     - Once ``s_axis_tready`` is high again
   * - 7
     - Load every coefficient page again.
     - Before the next strobe

``bist_mode`` is timed like the other inputs and goes to one register beside
its pin, which drives the BIST controller, the collars and every other
register that acts on the mode. The wait in step 2 is the one that the
testbench uses.

Only a rising edge of ``bist_start`` starts a run, and only while
``bist_mode`` is 1 and no run or its last four cycles are in progress. A
level held high starts one run, and ``bist_start`` that is already high when
``bist_mode`` rises starts none. ``bist_start`` with ``bist_mode`` at 0 is
ignored. A new rising edge after ``bist_done`` starts a new run, which lowers
``bist_done`` and ``bist_pass`` and clears all 36 fail flags.

Lowering ``bist_mode`` during a run abandons it. The controller stops at
once and ``bist_done`` stays low. The fail flags of an abandoned run do not
mean anything, so a new run must follow. A reset clears the fail flags and
stops a run as well.

Stream traffic during and after a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream traffic is held while ``bist_mode`` is 1 (the Lampasas-LSV design
review, row R15), and only page-write words already on their way to the
macros can be lost. Edges are named as in the interface description:
``bist_mode`` is first sampled 1 on edge ``R`` and last sampled 1 on edge
``F``.

- ``s_axis_tready`` is low from the cycle after edge ``R + 1``, so a beat
  offered in the cycle before ``R + 1`` is still taken, on ``R + 1``. It
  rises again after edge ``F + 2``, and the first new beat is taken on
  ``F + 3``.
- Beats taken by ``R + 1`` that are still in the parser's queue wait there
  and leave it from edge ``F + 2``, in order. The response to a held read
  is offered from the cycle after edge ``F + 5``, and held page-write words
  reach their macros from ``F + 5`` on.
- Input taken in the two edges before ``R`` can be acted on only after
  ``bist_mode`` falls. With nothing queued ahead of it, a configuration
  packet or the last beat of step data taken on ``R - 1`` waits, and one
  taken on ``R - 2`` is acted on at once. A read taken on ``R - 2`` is
  therefore answered while ``bist_mode`` is 1, from the cycle after
  ``R + 3``. Of a page-write data beat taken on ``R - 2``, the second word
  waits and the first is lost (see below).
- A ``step_strobe`` is ignored and not counted, so the tiles may keep
  their strobes running through the test and no error flag is left behind
  (from release 1.4). Only a strobe while a current packet is still waiting
  or being sent is an overrun: it is counted in ``OVERRUN_COUNT`` and sets
  ``OVERRUN`` in ``ERRORS``, which raises ``status_error``, and bit 1 of
  ``CONTROL`` clears it afterwards. Up to release 1.3 every strobe under
  ``bist_mode`` was an overrun.
- No new packet is made, since no solve runs and inputs are held. A
  current packet or configuration response that was already waiting when
  ``bist_mode`` rose is still sent (the interface description, Requests on
  one resource).

The collars hold the macro inputs for the macro edges ``R + 1`` to
``F + 1``, and a page-write word that reaches its macro on one of them is
lost. A word takes one edge longer for each lane that it passes on the load
bus, so the loss depends on the row. The table gives the words of a page-write
data beat with nothing queued ahead of it, as at the full rate of one data
beat every second cycle. The first word is bits 63:0 of the beat, the second
bits 127:64. The two columns were measured on rows 5 and 61, with a
``bist_mode`` pulse of 40 edges and no run, in a simulation of the RTL of
commit fa5ffce with probes at the collars that is not kept in the project.
Rows 16 to 47 were not measured and lie between them, one edge a lane.

.. list-table::
   :header-rows: 1

   * - Data beat taken on
     - Rows 0 to 15
     - Rows 48 to 63
   * - ``R - 1``, ``R`` or ``R + 1``
     - Both words written after the fall
     - Both words written after the fall
   * - ``R - 2``
     - First word lost, second written after the fall
     - First word lost, second written after the fall
   * - ``R - 3`` or ``R - 4``
     - Both lost
     - Both lost
   * - ``R - 5``
     - Second word lost
     - Both lost
   * - ``R - 6`` or ``R - 7``
     - Both written
     - Both lost
   * - ``R - 8``
     - Both written
     - Second word lost
   * - ``R - 9`` or earlier
     - Both written
     - Both written

At the end of a complete run every coefficient page and both copies of the
currents hold all-zero words, since March C- ends by writing zeros and
reading them back. Words that waited in the parser are written after the
fall, so afterwards a page can hold them among its zeros. The coefficient
pages must therefore be loaded again after every period of ``bist_mode`` = 1,
with or without a run. The first step accepted after it is a cold start.
Step data loaded before ``bist_mode`` rose stays ready, so a strobe before
the pages are loaded again starts a solve on whatever the pages hold. Bit 3
of ``STATUS`` shows that a run has completed since reset.

The testbench's ``bist_strobe`` run checks the strobes under ``bist_mode``
(the Lampasas-LSV interface description, The step strobe). Strobes on ``R``
to ``F`` leave ``OVERRUN_COUNT``, ``ERRORS`` and ``status_error`` unchanged,
with the block idle and with step data missing, partly received or ready, and
with a write to the step's page in progress. Strobes on ``R - 1`` and from
``F + 1`` on are judged as without ``bist_mode``, and with step data ready
before ``bist_mode`` rose the strobe on ``F + 1`` starts a cold step. Strobes
while a current packet waits or is being sent still count as overruns.
Through two BIST runs with a strobe every 11,000 cycles, both runs pass, no
strobe counts and ``status_error`` stays low. The run fails on the RTL of
release 1.8, where a strobe was judged by ``bist_mode`` on the edge after
the strobe edge, and on that of release 1.3, where every refused strobe was
an overrun.

Results by macro
~~~~~~~~~~~~~~~~

Each collar has a sticky fail flag, which a mismatch on any of the 64 read
bits sets. The flags survive the return to ``bist_mode`` = 0 and are cleared
only by a reset or a new run. They are read as two registers through a
configuration read packet (type ``0x04``, the address in bits 15:8, a single
beat with ``tlast``). The response (type ``0x84``) carries the address in
bits 15:8 and the register in bits 63:32.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
   * - ``0x10``
     - ``BIST_FAIL_COEF``
     - Bit ``8 l + m``: coefficient macro ``m`` of lane ``l``
   * - ``0x11``
     - ``BIST_FAIL_VEC``
     - Bit ``l``: the vector macro of lane ``l``. Bits 31:4 read zero.

The macro instances are ``lane[l].u_lane.coef[m].u_coef_ram.u_macro`` and
``lane[l].u_lane.u_vec_ram.u_macro``. In each lane, ``coef[0]`` to
``coef[3]`` form the west stack and ``coef[4]`` to ``coef[7]`` the east stack,
each in order from north to south. Macro ``coef[m]`` holds page ``m div 2``,
local rows 0 to 7 for an even ``m`` and 8 to 15 for an odd one.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ``coef[0]``
     - ``0x10`` bit 0
     - ``0x10`` bit 8
     - ``0x10`` bit 16
     - ``0x10`` bit 24
   * - ``coef[1]``
     - ``0x10`` bit 1
     - ``0x10`` bit 9
     - ``0x10`` bit 17
     - ``0x10`` bit 25
   * - ``coef[2]``
     - ``0x10`` bit 2
     - ``0x10`` bit 10
     - ``0x10`` bit 18
     - ``0x10`` bit 26
   * - ``coef[3]``
     - ``0x10`` bit 3
     - ``0x10`` bit 11
     - ``0x10`` bit 19
     - ``0x10`` bit 27
   * - ``coef[4]``
     - ``0x10`` bit 4
     - ``0x10`` bit 12
     - ``0x10`` bit 20
     - ``0x10`` bit 28
   * - ``coef[5]``
     - ``0x10`` bit 5
     - ``0x10`` bit 13
     - ``0x10`` bit 21
     - ``0x10`` bit 29
   * - ``coef[6]``
     - ``0x10`` bit 6
     - ``0x10`` bit 14
     - ``0x10`` bit 22
     - ``0x10`` bit 30
   * - ``coef[7]``
     - ``0x10`` bit 7
     - ``0x10`` bit 15
     - ``0x10`` bit 23
     - ``0x10`` bit 31
   * - ``u_vec_ram``
     - ``0x11`` bit 0
     - ``0x11`` bit 1
     - ``0x11`` bit 2
     - ``0x11`` bit 3

For example, the read of ``BIST_FAIL_COEF`` is the single input beat
``0x04000000_00000000_00000000_00001000``. The testbench's ``bist_fault`` run
gives ``coef[5]`` of lane 1 and the vector macro of lane 3 a fault. Its run
ends with ``bist_pass`` low, and the two reads answer
``0x84000000_00000000_00002000_00001000`` and
``0x84000000_00000000_00000008_00001100``. The run passes on the RTL and on
the final netlist of the layout of commit 8705fd0.
