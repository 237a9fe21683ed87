Lampasas-LSV interface description
==================================

This page gives what is seen at the ports and registers of ``lsv``, fully
enough to verify the block from. Every time step the area-solver tiles send
a step-data packet (64 voltages and a page index) on the input stream and
then pulse ``step_strobe``. The block solves and returns a current packet (a
header beat and 64 currents) on the output stream. Matrix pages and the
configuration are written through the same input stream, between steps or
during a solve.

All signals are synchronous to the rising edge of ``clk`` except ``rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Budget (ps)
     - Function
   * - ``clk``
     - in
     - north
     -
     - Clock, 909 ps (10 ns in scan shift)
   * - ``rst_n``
     - in
     - north
     -
     - Asynchronous reset, active low
   * - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - west
     - 410
     - Input stream
   * - ``s_axis_tready``
     - out
     - west
     - 410
     - Input stream ready
   * - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - east
     - 455
     - Output stream
   * - ``m_axis_tready``
     - in
     - east
     - 455
     - Output stream ready
   * - ``step_strobe``
     - in
     - north
     - 500
     - Time-step strobe
   * - ``status_busy``, ``status_done``, ``status_fallback``,
       ``status_error``
     - out
     - north
     - 320
     - Status
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     - in
     - south
     - 450
     - Scan controls and chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - 450
     - Chain outputs (tied low in the RTL)
   * - ``bist_mode``, ``bist_start``
     - in
     - south
     - 450
     - Memory BIST controls
   * - ``bist_done``, ``bist_pass``
     - out
     - south
     - 450
     - Memory BIST result

The budget is the external delay, counted from the mean clock arrival at the
registers, with a minimum of 0 ps. Every functional input goes to a register
in the strip next to its pin, and every output comes from a register.
``scan_en`` and ``scan_mode`` are static and go straight to their loads.
``bist_mode`` goes to one register beside its pin like the other inputs, and
that register drives everything that acts on it, the memory collars
included, so a change of ``bist_mode`` takes effect everywhere on the same
edge.

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high. A packet is a run of beats ending
with ``tlast``. The first beat of every packet is a header whose bits
127:120 hold its type.

Input packets
-------------

.. list-table::
   :header-rows: 1

   * - Type (127:120)
     - Packet
     - Header fields
     - Beats after the header
   * - ``0x01``
     - Step data
     - page (1:0)
     - 16
   * - ``0x02``
     - Page write
     - page (1:0), first row (13:8), row count (22:16), 1 to 64
     - 16 for each row
   * - ``0x03``
     - Configuration write
     - address (15:8), data (63:32)
     - none
   * - ``0x04``
     - Configuration read
     - address (15:8)
     - none

Header bits not named are ignored. In every data beat, lane ``i`` (0 to 3)
of the beat is bits ``32 i + 31`` to ``32 i``.

Step data. Data beat ``t`` (1 to 16) carries the voltages ``b`` of rows
``4 (t - 1) + i`` in its lane ``i``. The page index names the matrix page
that the next solve uses.

Page write. For each row from the first row on, 16 data beats carry its 64
coefficients, beat ``t`` (0 to 15) holding columns ``4 t + i`` in lane
``i``. The host stores ``1 / A_rr`` in the diagonal slot. Each data beat is
written into one macro as two 64-bit words, so data beats are accepted at
most every second cycle.

A packet is well formed when its ``tlast`` comes exactly on its last beat,
its type is known and, for a page write, the row count is 1 or more and
first row plus row count is at most 64. Otherwise the sticky error flag
``PACKET`` is set and:

- a packet with an unknown type or a bad row range is dropped through its
  ``tlast`` beat;
- a packet whose ``tlast`` comes early ends there (in a page write, the
  beat with ``tlast`` is written);
- a packet whose last beat lacks ``tlast`` ends at that beat (a page write's
  last beat is written), and the beats that follow are dropped through the
  next ``tlast``;
- coefficients already written stay written, a configuration write or read
  is not carried out, and step data does not become ready.

Output packets
--------------

.. list-table::
   :header-rows: 1

   * - Type (127:120)
     - Packet
     - Header fields
     - Beats after the header
   * - ``0x81``
     - Currents
     - step number (95:64), residual of the last sweep (63:32), sweeps run
       (11:8), cold start (4), nonfinite (3), fallback (2), page (1:0)
     - 16
   * - ``0x84``
     - Configuration response
     - data (63:32), address (15:8)
     - none

Header bits not named are zero. Data beat ``t`` (1 to 16) of a current
packet carries the final currents of rows ``4 (t - 1) + i`` in its lane
``i``. The step number is the value of ``STEP_COUNT`` after this step was
counted, so a clear of the counters during the solve does not change it.
The residual is ``R_s`` of the last sweep that ran, and the sweeps
field holds 6 to 10.

Packets never interleave. A configuration response counts as waiting from
the edge after which it would be offered on a free output (``W + 5`` at the
earliest, see Requests on one resource). ``H`` is the edge after which the
step's header is first offered on an idle output stream. A response waiting
from an edge before ``H`` goes ahead of the current packet, and any other
follows the packet's last beat. When both start waiting on ``H``, the
current packet therefore goes first. ``m_axis_tvalid`` holds, with its data,
until the beat is taken.

Registers
---------

Registers are 32 bits wide, reached by configuration packets at an 8-bit
address. Unlisted addresses read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``ID``
     - read
     - ``0x4C535631``
     - Block identifier
   * - ``0x01``
     - ``CONTROL``
     - write
     -
     - Bit 0: the next accepted step is a cold start. Bit 1: clear
       ``ERRORS``. Bit 2: clear the three counters. Reads zero.
   * - ``0x02``
     - ``THRESHOLD``
     - read, write
     - ``0x358637BD`` (1.0e-6)
     - Residual threshold as an FP32 pattern. Bit 31 is always zero.
   * - ``0x03``
     - ``STATUS``
     - read
     - ``0x00000004``
     - Bit 0: busy. Bit 1: step data ready. Bit 2: cold start pending.
       Bit 3: a BIST run has completed since reset.
   * - ``0x04``
     - ``ERRORS``
     - read
     - 0
     - Sticky flags. Bit 0: ``OVERRUN``. Bit 1: ``NONFINITE``.
       Bit 2: ``PACKET``.
   * - ``0x05``
     - ``STEP_COUNT``
     - read
     - 0
     - Accepted strobes, wrapping at 32 bits
   * - ``0x06``
     - ``FALLBACK_COUNT``
     - read
     - 0
     - Steps that ran more than six sweeps
   * - ``0x07``
     - ``OVERRUN_COUNT``
     - read
     - 0
     - Strobes ignored as overruns
   * - ``0x10``
     - ``BIST_FAIL_COEF``
     - read
     - 0
     - Bit ``8 l + m``: coefficient macro ``m`` of lane ``l`` failed
   * - ``0x11``
     - ``BIST_FAIL_VEC``
     - read
     - 0
     - Bit ``l``: the vector macro of lane ``l`` failed

A write to ``THRESHOLD`` during a solve takes effect at the next accepted
strobe. A cold-start command during a solve applies to the next step. With
nothing queued ahead of it, a ``THRESHOLD`` write taken on edge ``W`` applies
to a strobe sampled on edge ``S`` when ``W`` is ``S - 3`` or earlier, and a
cold-start command when ``W`` is ``S - 4`` or earlier. Later ones apply from
the next accepted strobe.

A counter clear (``CONTROL`` bit 2) and an event that the block counts in the
same cycle leave the counter at 1, since the event is counted after the
clear. At the ports this gives the edges below, where ``W`` is the edge that
takes the write, ``S`` the strobe edge and ``H`` the header edge as under
Output packets.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counted after the clear (reads 1)
     - Cleared with the rest (reads 0)
   * - ``STEP_COUNT``, accepted strobe
     - ``W`` up to ``S - 2``
     - ``W`` from ``S - 1``
   * - ``OVERRUN_COUNT``, overrun strobe
     - ``W`` up to ``S - 2``
     - ``W`` from ``S - 1``
   * - ``FALLBACK_COUNT``, step of more than six sweeps
     - ``W`` up to ``H - 4``
     - ``W`` from ``H - 3``

The step number in the header follows ``STEP_COUNT``. For example, with
``STEP_COUNT`` at 5 and a strobe accepted on edge 200, a clear taken on edge
198 gives the step number 1 and leaves ``STEP_COUNT`` at 1, and a clear
taken on edge 199 gives the step number 6 and leaves ``STEP_COUNT`` at 0.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``status_busy``
     - Rises in the second cycle after the edge that samples an accepted
       strobe (it is high from the first rising edge after the strobe edge)
       and stays high until the last beat of that step's current packet has
       been transferred. It is low from the cycle after the edge that takes
       that beat, the cycle in which ``status_done`` is high.
   * - ``status_done``
     - High for one cycle, the cycle after the last beat of a current packet
       has been transferred
   * - ``status_fallback``
     - The last completed step ran more than six sweeps. Updated when each
       solve ends.
   * - ``status_error``
     - The OR of the ``ERRORS`` flags

The step strobe
---------------

Each cycle in which ``step_strobe`` is high is one strobe; the tiles give a
one-cycle pulse. A strobe is accepted, and the solve of the loaded step
starts, when all of the following hold:

- ``bist_mode`` is 0 on the strobe edge;
- no solve is running and no current packet is waiting or being sent;
- the step data is ready: the last beat of a complete, well-formed
  step-data packet was taken on an edge before the strobe edge, and after
  the last accepted strobe (after reset, at first);
- no page write to the step's page is in progress (a write with a bad row
  range, which writes nothing, counts as none): every write to that page
  whose header was taken before the strobe edge had its last beat taken on
  an edge before the strobe edge.

Otherwise the strobe is refused. A refused strobe is an overrun, except
under ``bist_mode`` as below. An overrun is ignored, counted in
``OVERRUN_COUNT``, and sets ``OVERRUN``, which raises ``status_error``. The
header beat of a step-data packet clears the ready state, so a strobe that
arrives inside a step-data packet is an overrun, and so is a strobe with no
new step data since the last solve. A strobe sampled on the edge that takes
a step-data header, or the header of a write to the step's page, is an
overrun. Strobes during reset are ignored and not counted.

A tile may therefore pulse the strobe on the edge after the one that takes
the last beat of its step data, or of a write to the step's page. A strobe
on that very edge is an overrun. For example, with the last voltage beat
taken on edge 100, a strobe sampled on edge 100 is an overrun, and one
sampled on edge 101 is accepted.

Strobes under ``bist_mode``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4, a strobe refused while ``bist_mode`` is 1 on the strobe edge
is ignored: it is not accepted, not counted in
``OVERRUN_COUNT`` or ``STEP_COUNT``, and sets no ``OVERRUN``, so
``status_error`` does not rise for it. The area-solver tiles may therefore
keep their strobes running through a memory test. This covers the strobes
refused for missing or partly received step data and for a page write in
progress, since ``bist_mode`` holds the input stream. A strobe that arrives
while a solve is running or while its current packet is waiting or being
sent is an overrun also under ``bist_mode``, since it would be refused
without ``bist_mode`` too. As without ``bist_mode``, the packet counts as
sent from the edge that takes its last beat, so a strobe sampled on that
edge is not refused for the packet. Up to release 1.3 every refused strobe
was an overrun.

The strobe edge decides. If ``bist_mode`` is first sampled 1 on edge ``R``
and last sampled 1 on edge ``F``, a strobe sampled on an edge from ``R`` to
``F`` is judged under ``bist_mode``, and strobes sampled on ``R - 1`` or
earlier and on ``F + 1`` or later are judged as above. For example, with
``bist_mode`` sampled 1 on edges 300 to 10,600 and the block idle with no new
step data, a strobe sampled on edge 299 is an overrun, strobes sampled on
edges 300 to 10,600 are ignored, and a strobe sampled on edge 10,601 is an
overrun again, since no step data can have been taken while ``bist_mode`` held
the input stream. Step data that was ready before ``bist_mode`` rose stays
ready through the BIST run, so a strobe on edge 10,601 or later is then
accepted, as a cold start, although the run overwrote the coefficient pages
that the solve reads: load the pages and the step data again first.

``bist_mode`` is timed as an input, with the south edge's budget of 450 ps,
and goes to one register beside its pin. Every register that acts on it and
every memory collar takes it from that register, so all of them change on the
same edge.

The solve uses the page named by the step data and the threshold in force
at the strobe. Up to three beats of the packet can still be on their way to
the memories when the strobe is accepted. Acceptance, the counters and
``status_busy`` do not wait for them, but the first sweep starts only once
they are written, at most six cycles later. Only a configuration read taken
ahead of them whose response is still waiting on the output stream can hold
them longer.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Strobe during a solve or while its current packet is waiting or
       being sent
     - Overrun
   * - Strobe while a step-data packet is partly received, or with no new
       step data
     - Overrun
   * - Strobe while a page write to the step's page is in progress
     - Overrun
   * - Strobe while a page write to another page is in progress
     - Accepted. The solve starts and the page write continues beside it,
       since the two use different macros.
   * - Step-data packet during a solve
     - Held at its header (``s_axis_tready`` low) until the solve ends, then
       accepted, also while the current packet is being sent
   * - Page write to the page of the running solve
     - Held at its header until the solve ends
   * - Page write to another page during a solve
     - Accepted
   * - Configuration write during a solve
     - Accepted. ``THRESHOLD`` and cold start apply from the next accepted
       strobe.
   * - Configuration read during a solve
     - Accepted. Its response is first offered after edge ``W + 5``, ``W``
       the edge that takes the read, when nothing is queued ahead of it and
       the output stream is free.
   * - Configuration read during a current packet
     - The response follows the current packet's last beat
   * - Configuration read while an earlier response is still waiting
     - Held at its header until the earlier response has been sent
   * - Input traffic while ``bist_mode`` is 1
     - Held. ``s_axis_tready`` is low from the cycle after edge ``R + 1``
       until edge ``F + 2``, and the beats taken by then wait in the parser
       (the Lampasas-LSV test description, Stream traffic during and after a
       run). Strobes are ignored and not counted (from release 1.4; overruns
       up to release 1.3), unless a solve is running or its current packet is
       waiting or being sent.
   * - ``bist_mode`` raised during a solve
     - Not allowed. The step completes with its packet and counters, but its
       currents are undefined.
   * - ``bist_mode`` raised while a current packet is waiting or being sent
     - The packet is still sent whole, with its header, 16 data beats and
       ``tlast``, and ``status_done``, ``status_busy`` and the counters
       behave as for any packet. A strobe sampled before the edge that
       takes its last beat is an overrun. Strobes sampled from that edge to
       ``F`` are ignored. The vector memories' read port belongs to the BIST
       collar for reads on edges ``R + 1`` to ``F + 1``, so data beats whose
       currents are read then carry stale data. The next step is a cold
       start.
   * - ``bist_mode`` raised and lowered again while a current packet is
       held by ``m_axis_tready`` low
     - The packet is sent whole as above, and the next step is a cold start.
       Only data beats whose currents are read on edges ``R + 1`` to
       ``F + 1`` can be stale. A held packet reads ahead only as far as it
       can queue, so a pulse that starts 40 cycles or more after the packet
       last moved (its header offered or a beat taken) leaves every data beat
       correct.
   * - A configuration response waiting when ``bist_mode`` rises
     - Sent in its turn, with its address and data, also while ``bist_mode``
       is 1. An offered response stays offered until it is taken, and one
       behind a current packet follows that packet's last beat. No input is
       taken on edges ``R + 2`` to ``F + 2``.

A header that this table holds is held at the pins, except one taken on the
edge after a strobe edge or on the edge after the ``tlast`` of a dropped
packet. That header and at most two beats after it are taken, and the rest
waits. The strobe reaches the parser only through its pin register, and a
dropped packet is taken through its ``tlast`` without a look at the beat
behind it. For example, with step data ready, a strobe sampled on edge ``S``
and accepted, and the next step's header offered in the cycle before ``S``
while ``s_axis_tready`` is low, the header is taken on ``S + 1``, up to two
voltage beats on ``S + 2`` to ``S + 4``, and the rest at the end of the
solve. The currents and the order of responses are as with the header held
at the pins, and the tile waits as long either way.

A solve ends when the sequencer stops its last sweep. The current packet
follows it.

The block does not hold the collar's read select off until the packer is
idle. BIST is entered from idle, and a packet cut short by ``bist_mode``
still keeps its framing, so a tile can recognize and discard it. A hold would
put logic on the mode path, which is timed in both the functional and the
BIST mode.

Reset
-----

``rst_n`` must be held low for at least 4 rising edges of ``clk``. It passes
through a two-stage synchronizer, so the registers take the reset on the
third rising edge with ``rst_n`` low. A transfer on that edge or on the two
before it still completes at the ports, since ``tvalid`` and ``tready`` were
high through the cycle before it, and is then abandoned, except that the
words of a page-write beat taken on the first two are written (see below).
From the cycle after the third edge, while in reset:

- ``s_axis_tready``, ``m_axis_tvalid``, the status outputs, ``bist_done`` and
  ``bist_pass`` are low, so no port accepts or offers a transfer;
- strobes and ``bist_start`` are ignored.

Strobes and ``bist_start`` sampled on the first two rising edges that sample
``rst_n`` high are still ignored. From the third edge on they are acted on.
With ``U1`` the first edge that samples ``rst_n`` high and no step data
loaded, a strobe sampled on ``U1`` or ``U1 + 1`` is ignored and one sampled
on ``U1 + 2`` is an overrun. With ``bist_mode`` at 1, a ``bist_start`` pulse
on ``U1`` or ``U1 + 1`` starts nothing and one on ``U1 + 2`` starts a run.

``s_axis_tready`` is high in the cycle before the fourth rising edge that
samples ``rst_n`` high, so a beat offered then is taken on that edge, as a
header. With ``bist_mode`` at 1 it stays low, as for any input traffic while
``bist_mode`` is 1 (see Requests on one resource).

A reset clears all control state, the registers to their reset values, the
step-data ready state and the BIST results, and makes the next step a cold
start. A packet in progress on either stream is abandoned: after reset the
block takes the next input beat as a header, and a current packet that was
being sent is not finished. The coefficient pages keep their contents, and
the vector memories are not used before they are written again.

The words of page-write beats taken before the third edge are written, at
any reset length. They go on to the macros through the reset and after it,
ahead of anything taken after the reset. A beat taken on the third edge is
abandoned. Words held in the block while ``bist_mode`` is 1 are an exception
(see Memory BIST).

Memory BIST
-----------

BIST runs only with ``bist_mode`` at 1. A ``bist_start`` pulse then starts a
run unless one is in progress. A start clears all 36 fail flags. When the
run ends, ``bist_done`` rises and stays high until a new run starts or
``bist_mode`` falls, and ``bist_pass`` is high with it when no macro failed.
With ``bist_mode`` last sampled 1 on edge ``F``, both are low from the cycle
after edge ``F + 2``. The run takes at most 12,000 cycles from the
``bist_start`` cycle to the rise of ``bist_done``.

The fail flags survive the return to ``bist_mode = 0`` and are read through
``BIST_FAIL_COEF`` and ``BIST_FAIL_VEC``. They are cleared only by reset or
a new run. At the end of a complete run every coefficient page and both
copies of the currents hold all-zero words. The coefficient pages must be
loaded again after every period of ``bist_mode = 1``, with or without a run:
page-write words that reach a macro while its collar holds the inputs are
lost, and words still waiting in the parser are written after ``bist_mode``
falls, also into the pages that a run has just cleared, unless a reset comes
first, which drops them. The first step after
``bist_mode`` returns to 0 is a cold start.

Scan
----

``scan_mode = 1`` bypasses the reset synchronizer, so ``rst_n`` drives the
internal reset directly. With ``scan_en = 1`` every flop shifts, and chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chain lengths and order
are listed in the scan description that the flow writes with the netlist.
