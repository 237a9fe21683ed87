ECO of release 1.1
==================

Release 1.2 is a functional ECO on the routed, filled database of release
1.1 (layout of commit a430f23), for two faults that a reading of the
interface description against the RTL found (the design review, rows R16
and R17). How the ECO is built is in ``eco/README.rst``.

The base
--------

A fresh clone rebuilds release 1.1's layout with the stages of release
1.1, and ``make`` checks it against the digests that release 1.1's
``--release`` run read (``eco/base.sha256``). The DEF and the synthesized
netlist matched. The GDS did not: a byte comparison with the released file
found 1,824 differing bytes, all in the date fields of the GDS headers,
since the merge wrote the time of writing. The check therefore takes the
DEF and the netlist, from which the GDS is merged, and the merge now writes
no timestamps (two merges of the ECO's DEF gave the same bytes).

The faults
----------

A strobe was accepted only once the last voltage entry of the step data had
left the parser's queue, two edges after the edge that took the last beat
or later, so a tile that pulsed the strobe right after its last beat lost
every step. The packer took the header's step number from ``STEP_COUNT``
when the solve ended, so a counter clear during the solve put 0 into the
header. The new cases of the ``strobe_window`` and ``config`` runs, run on
release 1.1's RTL (``make eco_fails_base``, four-state simulator, seed 1),
fail with these lines, which ``eco/fails-release-1.1.txt`` keeps:

.. code-block:: text

   BENCH FAIL strobe_window cycle 10434 step 1, full rate, strobe on E + 1: the strobe was not accepted
   BENCH FAIL strobe_window cycle 41911 step 6, behind a write to another page, strobe on E + 1: the strobe was not accepted
   BENCH FAIL strobe_window cycle 73428 step 11, behind a held read, strobe on E + 1: the strobe was not accepted
   BENCH FAIL strobe_window cycle 104912 step 16, after a write to the step's page, strobe on E + 1: the strobe was not accepted
   BENCH FAIL strobe_window cycle 111234 step 17, after a write to the step's page, strobe on E + 2: the strobe was not accepted
   BENCH FAIL strobe_window: 10 checks failed
   BENCH FAIL config cycle 71241 clear counters during a solve: header of step 9 expected 81000000000000073955200000000600 got 81000000000000003955200000000600
   BENCH FAIL config: 1 checks failed

Each refused strobe also gave a ``status_busy`` failure one cycle earlier
(five more lines). The strobes on ``E + 2`` to ``E + 4`` behind a write to
another page and behind a held read were accepted on release 1.1 too, since
its queue never held more than one entry when the last beat was taken.

The fix (``eco/rtl.patch``) sets the ready state, and ends a write to the
step's page, when the last beat is framed. Voltage and coefficient entries
no longer wait at the queue's head, because no later packet of either kind
can enter during a solve. Entries still queued at acceptance are marked,
and the first sweep waits until they have left. The parser's unit bench
showed that the next step's data can follow its own header into the queue
while that header waits there, so only marked entries hold the sweep. The
packer takes the step number in the cycle after the strobe is counted.

The patch
---------

``eco/eco_patch.py`` compared the new netlist with the released one on
17,838 points. It took 24 s.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Changed registers
     - 251 (``load_data`` 128, ``step_number`` 32, ``beat_data`` 32, 59 in
       the parser's queue control and the sequencer's sweep timing)
   * - New registers
     - 13 (``frame_step_page`` 2, ``queue_page`` 6, ``queue_accepted`` 3,
       ``start_wait``, ``step_count_updated``)
   * - Removed registers
     - 6 (``queue_final`` and ``queue_good``)
   * - Changed macro pins, ports, clock-gate enables
     - 0
   * - Cells added, removed
     - 549, 569
   * - Cuts on nets of the released netlist
     - 325, 29 of them through an inverter

The ``beat_data`` registers changed because their header word no longer
takes ``STEP_COUNT`` when a solve ends, and ``load_data`` because voltage
entries may now leave the queue while a solve runs.

The layout
----------

The first layout of the patch reached -510 ps at the slow corner before
repair, because the patch's new gates drove nets of up to 130 loads without
buffers. Repair on the routed database closed it to +7.0 ps, but it moved
102 start cells and resized 61, 41 of the moved cells without a new size.
The stage was then rewritten so that repair runs first on global-route
wires, may change only the nets that the ECO touched and the cells on them,
and finds every start cell locked. That layout met +44.8 ps by the router's
timer. The first whole sign-off of the ECO then failed ``parasitics``: 28
nets on new registers had partial parasitics, because the new registers'
names had bare brackets, which the DEF reads as bus indices. New cells now
take the database's escaped names.

On the layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - After placement of the patch, before repair
     - -1,264.8 ps at the slow corner (unbuffered new nets)
   * - Repair on global-route wires
     - 80 buffers for slew, 129 for setup, 298 new cells resized, 1 hold
       buffer; +41.3 ps
   * - Detailed route of the touched nets
     - 1,509 nets, no router violation at the end, wiring check clean
   * - Repair on extracted wires
     - nothing to repair; +44.7 ps setup, +11.3 ps hold
   * - Start cells moved, resized
     - 0, 0
   * - Cells added, removed (fillers aside)
     - 751, 569
   * - Fillers
     - 2,266 of 462,555 removed where cells went, 1,547 new ones in the gaps
   * - Scan chains
     - 919 to 921 flops (918 and 919 before), flushed on the final netlist
   * - Hold buffers (``make hold_classes``)
     - 1,428 (1,427 in release 1.1)
   * - Design area
     - 33,268 um2 (33,243)

Comparison
----------

Release 1.1 figures are from its ``--release`` run and its record; release
1.2 figures are from the whole sign-off of the ECO'd layout (the layout that
the clean-checkout run of ``make signoff`` at commit 723b4c3 built again),
with the clock figures from ``make check_clock`` and the hold buffers from
``make hold_classes`` on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Setup WNS, func, slow
     - +47.2 ps
     - +45.3 ps
     - -1.8 ps
   * - Setup WNS, func, fast
     - +227.6 ps
     - +227.8 ps
     - +0.3 ps
   * - Setup WNS, bist, slow
     - +47.2 ps
     - +45.3 ps
     - -1.8 ps
   * - Setup WNS, bist, fast
     - +227.6 ps
     - +227.8 ps
     - +0.3 ps
   * - Setup WNS, shift, slow
     - +300.3 ps
     - +299.5 ps
     - -0.8 ps
   * - Setup WNS, shift, fast
     - +579.0 ps
     - +579.9 ps
     - +0.9 ps
   * - Hold WNS, func, slow
     - +36.6 ps
     - +36.6 ps
     - +0.0 ps
   * - Hold WNS, func, fast
     - +10.2 ps
     - +10.2 ps
     - +0.0 ps
   * - Hold WNS, bist, slow
     - +36.6 ps
     - +36.6 ps
     - +0.0 ps
   * - Hold WNS, bist, fast
     - +10.2 ps
     - +10.2 ps
     - +0.0 ps
   * - Hold WNS, shift, slow
     - +36.6 ps
     - +36.6 ps
     - +0.0 ps
   * - Hold WNS, shift, fast
     - +10.2 ps
     - +10.2 ps
     - +0.0 ps
   * - Hold buffers
     - 1,427
     - 1,428
     - +1
   * - Insertion delay, slow corner (limit 380 ps)
     - 237.8 to 327.3 ps
     - 237.9 to 328.9 ps
     - +1.6 ps at the latest sink
   * - Macro clock lead, slow
     - 47.6 to 70.6 ps
     - 47.8 to 71.0 ps
     - +0.4 ps
   * - Macro clock lead, fast
     - 30.7 to 51.7 ps
     - 30.9 to 51.9 ps
     - +0.2 ps
   * - Static IR drop, functional
     - 1.80%
     - 1.80%
     - none
   * - Static IR drop, BIST estimate
     - 1.70%
     - 1.70%
     - none
   * - Power, workload
     - 87.2 mW
     - 87.3 mW
     - +0.1 mW
   * - Cells placed (fillers and taps aside)
     - 62,456
     - 62,638
     - +182
   * - Registers
     - 14,703
     - 14,710
     - +7
   * - Wire length
     - 582,940 um
     - 598,746 um
     - +2.7%
   * - Router violations, sign-off routing faults
     - 0, 0
     - 0, 0
     - none
   * - Sign-off drc
     - pass, 58,819 stock markers
     - pass, 59,863 stock markers
     - +1,044 stock markers

No slack moved by more than 5 ps. The worst setup path is release 1.1's,
from ``s_axis_tdata[8]`` to ``u_parser.page_header_taken``, which the ECO
did not change. Its cells are the same, so the 1.9 ps it lost come from the
wires or loads around it; the path was not traced further.
The sign-off's ``frozen`` check found no change to ports, pin shapes, pin
order, outline, clock tree or placement beyond the 19 sinks and 569 cells
that the except list names, and counts 751 cells added, 569 removed, none
resized or moved, and 2,235 nets rerouted (the layout stage counts 1,509
touched nets before repair added its own).

What was not checked
--------------------

The sign-off's mutants draw gives three new survivors, all in the wait for
queued entries at acceptance (the start wait never holds when the marks are
lost, when voltage entries are not counted, or when ``step_loading`` is
stuck low). At the ports, no legal input keeps an entry queued long enough
after acceptance for the lanes to read its row first, so no port test can
tell these mutants apart. The parser's unit bench does, with the faults
``parser_loading``, ``parser_accepted_mark`` and ``parser_voltage_entry``.
Equal signatures are no proof of equivalence, so the patch rests on the
equivalence check of the final netlist and on the sign-off's ``equiv`` and
``rtl`` checks.

On release 1.7's RTL the statement above does not hold for two of these
mutants: a write to the step's page whose last words a ``bist_mode`` pulse
keeps queued, with the strobe on the first edge after its last beat, lets
them change the currents (the testbench notes, section Surviving mutants).
