Lampasas-LSV integration notes
==============================

``lsv`` is a flat hard block that sits on the chip beside the 16 area-solver
tiles. Every time step the tiles send it step data on one AXI4-Stream port
and pulse ``step_strobe``, and it returns the link currents on a second
stream, all on the one clock ``clk``. Its core is planned at about
289 x 181 um, an estimate until the first synthesis (the Lampasas-LSV link
solver specification, section Floorplan). The ports, packets and registers
are given in the Lampasas-LSV interface description, and this page covers
what the chip needs to place, clock, reset, test and power the block.

Ports and edges
---------------

Each group of ports sits on the edge that faces its partner on the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Partner
   * - West
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - Area-solver tiles, step data, page writes and configuration
   * - East
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - Area-solver tiles, link currents and configuration responses
   * - North
     - ``clk``, ``rst_n``, ``step_strobe`` in, ``status_busy``,
       ``status_done``, ``status_fallback``, ``status_error`` out
     - Chip clock and reset, step sequencing
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``bist_mode``,
       ``bist_start`` in, ``scan_out[15:0]``, ``bist_done``, ``bist_pass``
       out
     - Test controller

Every functional input goes to a register next to its pin and every output
comes from a register, so the block has no path from an input to an
output. The chip's path between a tile's register and a pin must fit in the
external delay that the interface description gives for that port, counted
from the mean clock arrival at the block's registers. The stream pins stand
in bit order in a 40 um span at mid-height on the west and east edges.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. Chip
signals must not cross it.

Clocking
--------

``clk`` runs at 1.1 GHz (909 ps) in operation and in BIST, and at up to
100 MHz in scan shift. The block's tree reaches every register and macro
clock pin within 380 ps of the ``clk`` pin at the slow corner, which matches
the area-solver tiles. The exchange with the tiles is synchronous, so the
chip's tree must bring ``clk`` to the pin early enough that the block's mean
register arrival lines up with the tiles' registers. The block's timing
models carry the insertion delay at each corner. Nothing in the block
crosses between clocks.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and passes through a
two-flop synchronizer inside the block. The clock must run while it is low,
because every register has a synchronous reset. The minimum length and what
the block does in reset are given in the interface description, section
Reset. The path from the pin to the synchronizer is held to one functional
period.

Modes
-----

The three test controls are static. They drive buffer trees straight to
their loads and are never registered. Raising ``bist_mode`` during a solve
is not allowed, so we raise it only while the block is idle
(``status_busy`` low and no packet in progress on either stream). Scan test
can start from any state, but it leaves the block's state undefined, and
the block must be reset before it runs again.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clock
   * - Operation
     - 0
     - 0
     - 0
     - 909 ps
   * - Scan shift
     - 1
     - 1
     - 0
     - 10 ns
   * - Memory BIST
     - 0
     - 0
     - 1
     - 909 ps

These are the three modes that the block is signed off in. A scan capture
cycle (``scan_en`` low with ``scan_mode`` still high) is not a timing mode
of its own, so the tester should run it at the shift clock too.

Scan
----

The block has full scan, with its flops swapped for scan flops after the
floorplan and stitched in placement order into 16 chains. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``, and the lengths differ by at most
10 flops. With ``scan_mode`` at 1 the reset synchronizer is bypassed and
``rst_n`` drives the internal reset directly, so the tester controls reset
during test. The chains exist only in the netlist after scan insertion, and
the RTL ties ``scan_out`` low. Chain lengths and order are listed in the
scan description that the flow writes with the netlist.

Memory BIST
-----------

BIST runs March C- on all 36 macros, nine at a time, at the functional
clock. A run goes as follows:

#. Wait until the block is idle, then set ``bist_mode`` to 1. The input
   stream is now held and strobes are overruns.
#. Pulse ``bist_start`` for one cycle.
#. Wait for ``bist_done``, at most 12,000 cycles after the start.
   ``bist_pass`` high with it means that every macro passed.
#. Set ``bist_mode`` back to 0, which lowers ``bist_done``.
#. If the run failed, read ``BIST_FAIL_COEF`` and ``BIST_FAIL_VEC`` by
   configuration read to find the failing macros. The flags stay until the
   next reset or run.
#. Load every coefficient page again. The first step after BIST is a cold
   start.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - Routed layout merged with the standard cells. The kit has no layout
       for the two SRAM macros, so they stand as empty cells of their own
       names.
     - To be produced by the flow
   * - LEF
     - Abstract with pins, obstructions and the M9 supply straps
     - To be produced by the flow
   * - Liberty
     - Timing models for the functional and BIST modes, at the slow and
       fast corners, with the clock insertion delay
     - To be produced by the flow
   * - Netlist
     - Final netlist with scan and BIST inserted
     - To be produced by the flow
   * - SPEF
     - Extracted parasitics of the final netlist
     - To be produced by the flow
   * - SDC
     - Constraints for the ``func``, ``shift`` and ``bist`` modes
     - To be produced by the flow
   * - Scan and BIST description
     - Chain lengths and order, and the BIST ports' use
     - To be produced by the flow

Power
-----

The supply pins are the M9 straps of the block's mesh, ``VDD`` and ``VSS``,
across the whole block, and the chip's grid must connect to every one of
them. The specification's IR drop limit applies inside the block, measured
from these pins on the functional workload, which bounds the BIST case. The
chip grid's own drop to the pins adds to it, so the chip's IR budget must
leave room for both. The macros' power is an estimate, since their Liberty
carries only clock-pin energy, input-pin energy and leakage.
