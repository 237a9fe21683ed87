Lampasas-LSV design review
==========================

The plan of the link solver was reviewed before design work began. The
review worked concrete cases through the plan, recomputed its budgets and
kept only faults that it could show with a failing case. Each row gives that
case, its severity, the change made to the plan, and the testbench run or
layout check that covers it. Rows R13 to R15 came from a second reading of
the amended plan. Rows R16 and R17 came from a reading of the interface
description against the RTL of release 1.1, as a tile designer would read
it, and were fixed in release 1.2 by a functional ECO. Rows R18 to R20 came
from a reading of the spare-cell plan of release 1.3 against the floorplan
and the flow. Row R21 is the change of release 1.4, made because the chip
runs memory test on the block while the area-solver tiles keep their
strobes going. Rows R22 to R24 came from timing scan capture as a mode of
its own, simulating it on the final netlist and measuring the clock nets'
routing rule for release 1.6. Rows R34 and R35 are faults against the
interface description found in the RTL of release 1.8 and mended in
release 1.9.

Runs are named after the testbench's ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With columns read in the order ``r + 1``, ``r + 2``, ..., the first
       row of a lane in a sweep read the lane's own last row of the
       previous sweep 15 cycles before it was written (at ``L`` = 40). It
       got the old copy, or X on the first step after reset, and NaN
       spread to all 64 currents. The gap needed to close this took ten
       sweeps past 10,500 cycles.
     - High
     - Columns are read in groups by local row, the other lanes first and
       the own column last in each group, with the diagonal at the very
       end. Every last row of the previous sweep then falls at positions
       59 to 62, so sweeps run back to back while ``L`` is at most 55.
       Results carry their sweep's copy bit.
     - Runs ``workload`` and ``cold``, bit-exact against the reference
       model on cold and warm steps, with the vector macro model giving X
       on a read that meets a write. The RTL asserts ``L`` <= 48. A copy
       checker (``tb/lsv_copy_check.sv``), bound into every lane, checks
       each vector read of a sweep: the element against the column order,
       the copy that the lane takes against the index rule (none for the
       previous sweep in a cold start), and that this copy was last
       written by the sweep that the rule names. It also checks the
       packer's reads against the last completed sweep, and that every
       result lands in its sweep's copy within 48 cycles of its row's last
       read. It runs in the four-state check (``make xcheck``, one cold
       step of six sweeps and the cancelled seventh). The sign-off's
       testbench may not reach inside the design, so it cannot carry the
       checker. Runs ``workload`` and ``cold`` with the checker added
       passed in Verilator and in the simulator on the frozen RTL
       (commit 6f3e2a2), and ``make copy_check`` runs them so in CI.
       ``make copy_check_bad`` runs the four-state check
       with lane 2's checker expecting the other copy, and passes only
       when lane 2 fails.
   * - R2
     - The residual of a sweep is known ``L + C`` cycles after the sweep
       ends. Waiting for it before each of sweeps 6 to 9 cost about 200
       cycles and took a ten-sweep solve to 10,540 cycles.
     - High
     - From the sixth sweep on, the next sweep starts at once and is
       cancelled if the residual is not above the threshold. The decision
       comes before the sweep's first write, so a cancelled sweep writes
       nothing.
     - Run ``workload`` with steps of 6, 7, 8 and 10 sweeps, bit-exact
       against the model, and its figures ``solve_cycles`` and
       ``fallback_cycles``
   * - R3
     - With one register per lane hop on the exchange bus, the one-cycle
       lane stagger cancelled out, and rows 0, 16, 32 and 48 reached lane
       3's vector memory in the same cycle, four writes on one write port.
     - Medium
     - The bus has the same fixed latency, at most 5 cycles, from every
       lane's output register to every vector memory, its own included.
     - Exchange bus assertions of at most one result a cycle and the same
       write into every vector memory, in every run. The latency is a
       constant of the RTL.
   * - R4
     - Which copy held the final currents was not fixed. A step of 7
       sweeps ends in the other copy, and a parity kept per step made the
       next step warm-start from sweep 5 and the packer send sweep 5.
     - Medium
     - One flop holds the copy of the last completed sweep across steps,
       and both the packer and the next step's first sweep read it.
     - Runs ``workload`` and ``config``, each with steps of 7, 6, 10 and 6
       sweeps in a row
   * - R5
     - A strobe inside a step-data packet solved with half old and half new
       voltages. A strobe during a write to the step's page put reads and
       writes on one single-port macro in the same cycles. Neither was held
       or flagged.
     - High
     - A solve starts only with its step data complete and no write to its
       page in progress. Otherwise the strobe is an overrun (ignored,
       counted and flagged).
     - Run ``overrun``
   * - R6
     - Registering ``scan_en`` like a functional input made a flop shift
       its own enable, so shift stopped after one edge when that bit was
       0, and case analysis on the port no longer reached the scan muxes
       and collars.
     - Medium
     - ``scan_en``, ``scan_mode`` and ``bist_mode`` are buffered straight
       to their loads and never registered. (From release 1.9 ``bist_mode``
       goes to one register beside its pin, row R35; shift and capture hold
       it at 0.)
     - ``make scan_flush``, which shifts a pattern through all 16 chains
       of the final netlist in the simulator, with the test controls held
       at their ports from the first edge, and compares every bit out of
       each chain with the bit shifted in one chain length earlier. On the
       layout of commit a430f23 it passed with 16 chains of 918 and 919
       flops. ``make scan_flush_broken`` must fail on two copies with a
       chain cut. Timing in the ``shift`` and ``bist`` modes.
   * - R7
     - At 5 and 6 lanes the memory map gives 45 and 54 macros, and March C-
       on nine at a time takes 12,800 and 15,360 cycles, over the 12,000
       allowed. At 3, 5 and 6 lanes the rows do not divide evenly.
     - Medium
     - ``LANES`` stays at 4 (36 macros) unless trial synthesis shows
       another count nearer 80,000 cells without breaking a target, and a
       new memory map and BIST grouping then come with it.
     - Run ``bist`` and its figure ``bist_cycles``. The run record Trial
       synthesis at four lanes, on the RTL of commit 0b4b92f, gives 53,456
       cells at four lanes and 34,629 at two, and by extrapolation about
       62,900 at five lanes and 72,300 at six, which were not synthesized.
       Both would break the BIST limit, so ``LANES`` stays at 4.
   * - R8
     - A zero diagonal (``d = +inf``) turns the currents into infinities
       and NaN within two sweeps. An ordered maximum skipped the NaN, so
       the step stopped after six sweeps with NaN currents, no fallback and
       no error.
     - Medium
     - A NaN or infinite change counts as above the threshold and sets the
       sticky ``NONFINITE`` flag. Every NaN is the canonical one, and the
       comparison is strictly greater.
     - Run ``cold``, with a zero diagonal and residuals exactly at the
       threshold
   * - R9
     - The macros' Liberty gives 1.345 pJ for each clock edge, about
       3.1 mW for a ``fakeram_256x64`` and 6 mW for a
       ``fakeregfile_64x64`` clocked every cycle, 123 mW for all 36
       ungated. Adding 3 mW a macro on top would have judged IR drop at
       231 mW, against 43 mW from the specification's figures.
     - Medium
     - Every page pair's clock and every vector macro's write clock is
       gated, so an idle macro draws leakage only. The power check adds
       0.17 mW to every macro, which brings an idle one to 0.3 mW. The
       specification, section Power and IR drop, shows that the functional
       case bounds BIST.
     - Sign-off power and IR checks on the functional workload, and the
       project's BIST drop check (``make check_ir_bist``), which scales the
       functional drop by each BIST group's power, also by location
   * - R10
     - A clock pin at the middle of the north edge (x = 144.5 um) sat over
       lane 1's east stack, and the trunk crossed 84 um of macro with no
       place for a buffer. That cost about 60 ps of the 380 ps insertion
       cap.
     - Medium
     - ``clk`` enters over lane 1's logic channel with its first buffer
       under the pin, and the trunk runs down that channel.
     - ``make check_clock``, which reads the late arrival of the rising
       edge from the ``clk`` port at every register and macro clock pin of
       the routed database with extracted parasitics, at the slow and the
       fast corner, and fails when the latest at the slow corner is over
       380 ps. It measured 237.8 to 327.3 ps at the slow corner (macros
       from 237.8 ps, registers from 292.7 ps) on the layout of commit
       a430f23.
       ``make check_clock_bad`` must fail with the limit lowered to 200 ps.
   * - R11
     - The 2,936 macro input pins each need 50 ps of hold and 8 ps of
       uncertainty behind a collar mux. With the macro clocks arriving with
       their registers, that takes several thousand hold buffers.
     - Low
     - The macros' clock pins are clocked about 50 ps ahead of the
       registers around them. After the tree, each macro clock gate drives
       its macros without the tree's buffers and hangs on the tree net that
       gives a lead of 40 to 60 ps at the slow corner (the specification,
       section Clock tree).
     - ``make check_clock`` (macro lead at both corners) and ``make
       hold_classes`` (hold buffers by endpoint class), with figures in the
       run record Closure at the frozen outline
   * - R12
     - Configuration responses and current packets shared the output
       stream with no stated order and no way to tell them apart.
     - Low
     - Every output packet begins with a header beat naming its type, and
       packets never interleave.
     - Run ``config``, with a configuration read during a current packet
   * - R13
     - A strobe with no new step data since the last solve solved the old
       voltages again, and nothing reported an error.
     - Medium
     - Such a strobe is an overrun. The step data must be complete since
       the last accepted strobe.
     - Run ``overrun``
   * - R14
     - A solve could start only at a packet boundary, so a strobe during a
       64-row write to an unused page waited up to 2,048 cycles. A
       ten-sweep solve then ran past the next strobe, which became an
       overrun, and the next step was lost.
     - High
     - The solve starts at the strobe once its own step data and any write
       to its own page have drained. Writes to other pages go on beside the
       solve.
     - Run ``overrun``, with a page write to another page across the
       strobe, and run ``workload``, with page loads beside the solves
   * - R15
     - Stream traffic during BIST was lost, and the next step warm-started
       from the test patterns left in the vector memories.
     - Medium
     - The input stream is held while ``bist_mode`` is 1, strobes are then
       overruns, and the first step after BIST is a cold start.
     - Run ``bist``
   * - R16
     - A tile that pulsed ``step_strobe`` on the edge after the one that
       took the last step-data beat, as the description allows, lost every
       step as an overrun. The ready state was set only when the last
       voltage entry left the parser's queue, two edges later or more.
     - High
     - The ready state, and the end of a write to the step's page, follow
       the framing, so the strobe is accepted from the edge after the last
       beat. Entries still queued at acceptance are marked, and the first
       sweep waits up to six cycles for them.
     - Run ``strobe_window``, with the strobe on edges ``E`` to ``E + 4``
       at full rate, behind a write to another page, behind a held read
       and after a write to the step's own page. It failed on release 1.1's
       RTL with the lines kept in ``eco/fails-release-1.1.txt``. Parser unit
       runs ``edge`` and ``holds``.
   * - R17
     - A ``CONTROL`` write that cleared the counters during a solve put 0,
       not the step's own number, into its current packet's header,
       because the packer took ``STEP_COUNT`` at the end of the solve.
     - Medium
     - The packer takes the step number in the cycle after the strobe is
       counted.
     - Run ``config``, with a clear in mid-solve, which fails on release
       1.1's RTL. Packer unit run ``basic`` with the fault
       ``packer_step_number``.
   * - R18
     - A spare flop clocked from a leaf net and held do-not-touch, as a spare
       must be to survive repair, stops the tree builder. Left free, it
       loads the tree and draws clock power in every cycle for a flop that
       may never be used.
     - Medium
     - The spare flops' clock pins are tied, like their other inputs. A fix
       that uses one connects its clock to the nearest leaf net in metal and
       checks that net's slew and skew again.
     - The spare check (``make check_spares``), which fails on a spare pin
       on a clock or scan net
   * - R19
     - A square grid of clusters at 30 um missed the band between the
       half-stacks: where two lanes' stacks stand back to back (33.5 um
       wide), a site in the middle of the band lies more than 30 um from
       any cluster in the channels, and a cluster in the middle of a channel
       cannot stand there, since the vector macro does.
     - Medium
     - One column a strip of rows, with two clusters in the band beside
       each vector macro, which also cover the band across the stacks
     - The spare check's cover of every row site, and its bad copy with a
       cluster removed
   * - R20
     - The scan stitch took every ``SDFH`` cell for a functional flop, so
       it would have put the 80 spare flops on the chains, with tied scan
       inputs that break them.
     - High
     - The stitch, the clock lead's register mean and the scan flush leave
       ``spare_*`` cells out, and the floorplan check counts chains without
       them.
     - The scan flush on the final netlist, which shifts every chain, and
       the floorplan check's chain count
   * - R21
     - The tiles keep pulsing ``step_strobe`` at their step rate while the
       chip runs memory test, and a BIST run (10,245 cycles) nearly always
       sees one at 10 us steps. Each was an overrun, so every memory test
       left ``OVERRUN`` set and ``status_error`` high for the chip's error
       handler to clear.
     - Medium
     - A strobe refused while ``bist_mode`` is 1 is ignored, unless a solve
       or its current packet is under way (the interface description, The
       step strobe). Made in release 1.4 as a metal-only ECO on spare cells.
     - Run ``bist_strobe``, which fails on release 1.3's RTL with the lines
       kept in ``eco/fails-release-1.3.txt``, and run ``bist``. Run
       ``bist_strobe_last`` is a listed miss (the testbench notes).
   * - R22
     - In scan capture ``scan_mode`` bypasses the reset synchronizer, and
       the tester drives ``rst_n`` as a synchronous input with a minimum
       delay of 0. The synchronizer's first stage, a scan flop whose
       captured bit is unloaded, stands next to the pin, and on release
       1.5's layout its hold missed by 20.4 ps at the slow corner. The
       layout's constraints had cut the pin's hold as asynchronous.
     - Medium
     - The flow times ``rst_n``'s hold once the clock tree is built, so
       repair delays the path (three buffers). Capture is a signed-off
       mode at both grades, with ``rst_n`` as a tester input.
     - The sign-off's slack in the ``capture`` mode of both
       configurations, and the scan capture simulation's reset patterns
   * - R23
     - Scan capture was never simulated. A chain that shifts cleanly can
       still capture the wrong bit, for example through a scan flop whose
       data input was cut or a clock gate that stays open in capture.
     - Medium
     - A capture simulation of the final netlist, with the expected
       response taken from the synthesized netlist before scan insertion
       put in the same state and clocked once
     - ``make capture_sim``, which fails on one flipped expected bit and on
       a netlist with one flop's data input cut (``make capture_sim_bad``)
   * - R24
     - The clock nets' rule doubled the width on M3 to M7, but the kit's
       width table allows nothing between the least width and five times
       it there. The router therefore wrote every clock wire on M3 to M7 at
       the least width and without the rule's spacing, and the sign-off's
       routing check, which reads only the technology LEF, could not see it.
     - Medium
     - Twice the spacing on M2 to M7 at the least width, which the router
       keeps away from pins
     - ``make check_clock_rule`` on the final DEF, with its bad copies
   * - R25
     - In a solve both coefficient macros of the solve's page pair in
       every lane took every clock edge, while only the one holding the
       row was read: in the power window 12,032 edges a lane for 6,016
       reads, 11.8 mW at 1.1 GHz of release 1.6's 86.9 mW. A page write
       clocked both macros of its pair in the same way.
     - Medium
     - A clock gate for each coefficient macro, enabled by its own read or
       write enable or its collar's BIST request
     - ``make macro_clocks``, which fails on any coefficient macro edge
       without an access in functional mode and on a copy of the lane with
       the pair back on one gate (``make macro_clocks_bad``); the
       Lampasas-LSV power recovery record
   * - R26
     - A lane read each 64-bit coefficient word twice, once for each
       column, 5.6 mW at 1.1 GHz. Keeping the other half must not put a
       multiplexer of a later stage or test logic between the macro's read
       data and the capture register, whose path is the known critical
       one, nor add a cycle to a sweep.
     - Medium
     - Four reuse registers a lane keep the odd half for the next group.
       The odd column's half is taken a cycle ahead of the capture, into a
       register that joins the page select's OR. A row reads its macro 33
       or 35 times instead of 64, so one word of an even row and three of
       an odd row are read twice
       (specification, section Coefficient reads).
     - ``make macro_clocks``, which checks every solve row's reads against
       the column order and fails on a copy of the lane without reuse; the
       locked testbench; the sign-off's setup slack on the coefficient read
   * - R27
     - The block's power was measured but judged against nothing, and the
       specification asked for at least 15% less than release 1.6.
     - Low
     - A goal on ``power_mw`` in both configurations: 71.0 mW at 1.1 GHz
       and 77.5 mW at 1.2 GHz (specification, section Block power)
     - The sign-off's goals check at both grades
   * - R28
     - The flow's sessions load both corners, and the port budgets'
       reference register taken for both sat 7.8 ps after the fast
       corner's mean, so input hold looked better to repair than to the
       sign-off and the flow check, which load one corner a session. The
       first layout of release 1.7 failed the flow check's hold at
       ``s_axis_tdata[0]`` by 0.59 ps.
     - Medium
     - The flow constraints ask 8 ps more input hold once the tree is
       built. The figure was written as 0.008 ps, so it asked nothing, and
       release 1.8 takes it out (row R32).
     - ``make check_flow`` at the fast corner and the sign-off's hold
   * - R29
     - Under the clock rule of release 1.6 the global-route wire estimate
       put the clock sinks 13 ps late at the fast corner, unevenly, and
       the hold repair added 277 buffers on paths whose extracted hold
       already met its margin.
     - Low
     - The global-route stage estimates wires from the kit's extraction
       rules.
     - ``make hold_classes``, and the power recovery record, section Hold
       buffers
   * - R30
     - The scan chains were walked one leaf net after another and kept
       their stitched first and last flops, so a chain crossed between
       clock-gate domains 596 times where 242 crossings would do. Two
       domains share only the top of the clock tree, and the derates on
       the rest cost a crossing about 15 ps of hold, in either direction:
       537 hold buffers sat on scan-in hops and 82 on the ``scan_in``
       ports on release 1.7.
     - Medium
     - After the tree each chain walks each domain of its flops once, the
       latest-clocked first, enters each at an early-clocked flop and may
       start and end on any flop but the synchronizer's first stage
       (test description, section Chains).
     - ``make hold_classes`` and ``make scan_hops`` on the final layout;
       ``make scan_flush`` on the final netlist; the buffer recovery record
   * - R31
     - Repair built the ``scan_en`` tree for slew and load alone: 1,015
       buffers and inverters up to 19 deep, 482 inverters, two of them
       clock inverters, and ``bist_mode``'s 90 cells 12 deep.
     - Low
     - A flow script distributes ``scan_en``, ``scan_mode`` and
       ``bist_mode`` from their pins through a trunk and one buffer a region
       to leaves of at most 48 loads, and holds every cell against repair
       (specification, section Test controls and hold buffers).
     - ``make check_test_controls``, which judges each tree's depth (at
       most 6), its inverters in place of buffers (none) and its settling
       time, with bad runs for each
   * - R32
     - Hold repair put buffers for the west ports' short paths on nets that
       the worst setup paths share (the port buffer's output and the D net
       of ``page_good``), and setup at 1.2 GHz fell to +39.5 ps. The
       flow's extra input hold of row R28 was written as 0.008 ps.
     - Medium
     - Hold repair leaves nets with less than 90 ps of setup slack at the
       slow corner alone, about 50 ps above the worst that setup repair
       leaves, and may use the kit's hold buffer ``HB4xp67``. The extra
       input hold is taken out.
     - The sign-off's setup at 1.2 GHz, ``make hold_record`` and ``make
       check_flow`` at both grades
   * - R33
     - Synthesis covered smaller functions with three-input AND-OR and
       OR-AND gates by putting one net on two inputs, 1,294 such cells in
       release 1.7's final netlist. The router's timer joins those inputs
       when it writes the timing models, and the views' Liberty check
       failed by 0.1 ps on one arc through an ``AO32``.
     - Low
     - Synthesis takes no gate of the 23 families concerned, and the scan
       order keeps a flop's SI off the net of its D pin.
     - ``make check_joined_inputs`` on the final netlist, with a bad copy;
       ``make check_views``
   * - R34
     - A reset cleared the parser's queue, the load bus and the lanes'
       coefficient write registers, so the words of page-write beats taken
       up to six edges before the first edge with ``rst_n`` low could miss
       the page, and nothing flagged it. A one-row write of
       row 63 followed by ``rst_n`` low on the next edge left the old
       diagonal in the page.
     - High
     - The reset keeps page-write headers and words in the queue and turns
       every other entry into a blank. The queue empties through the reset
       and is cleared on the edge that frames the first beat after it; the
       load bus and the write registers have no reset (interface
       description, section Reset).
     - Runs ``reset`` (part "reset right after a page write") and ``make
       reset_words`` (rows written with ``rst_n`` first low one to eight
       edges after the last beat, at 4, 5, 6 and 10 edges); ``make xcheck``
       for a known state after a reset of minimum length
   * - R35
     - Strobe acceptance, the overrun count, the cold-start flag, the
       parser's queue and ``s_axis_tready``, the BIST controller and the
       collars took ``bist_mode`` from the pin through a tree that settled
       in 668 ps, and no mode timed the pin. A change within the south
       edge's 450 ps could reach some registers before an edge and the rest
       after it, so one strobe could use up the step data without a solve,
       or start a solve whose sweeps never run.
     - High
     - One register beside the pin takes ``bist_mode``, and everything that
       acts on the mode takes that register, so a strobe is judged by
       ``bist_mode`` as sampled on its own edge. The pin is timed with the
       south edge's budget in the ``func`` and ``bist`` modes and is in
       the timing models.
     - Run ``bist_strobe`` (strobes on ``R - 1``, ``R``, ``F`` and ``F +
       1``); the sign-off's timing of the pin in every mode;
       ``make check_test_controls`` (the pin to its register within what
       the budget leaves of the period); ``make check_collar``
