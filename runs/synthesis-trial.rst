Trial synthesis at four lanes
=============================

The complete RTL of commit 0b4b92f was synthesized at ``LANES = 4`` with
``make synth``, which maps to the slow-corner RVT and LVT libraries under
``constraints/flow.sdc`` (909 ps, test controls free) and writes
``build/synth/lsv.v``. The same script at ``LANES = 2`` ran with
``make synth LANES=2 SYNTH_DIR=build/synth-lanes2``. The tool's own lines are
kept in ``tools/logs/synthesis-trial.log``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - Cells, macros included
     - 53,456
     - 34,629
   * - Flops (all ``DFFHQNx*``)
     - 11,351
     - 7,774
   * - Clock gates (``ICGx1``)
     - 64
     - 40
   * - Macros
     - 32 + 4
     - 32 + 2
   * - Area (um2)
     - 29,869.5
     - 26,995.2
   * - Standard-cell area (um2)
     - 6,937.1
     - 4,521.4
   * - LVT share of standard cells
     - 29.2%
     - 23.9%
   * - Estimated worst setup slack (ps)
     - +5
     - +3

No SLVT cell is used, and every flop is a ``DFFHQNx1`` to ``x3`` with an
``SDFHx*`` twin. The clock gates are the instantiated ``lsv_clock_gate``
cells, none inferred. Timing is the synthesis estimate with ideal clocks and
rests on the macros' typical-only views, so it is an estimate only.

.. list-table:: Cells by type, LANES = 4
   :header-rows: 1

   * - Type
     - Cells
     - Area (um2)
   * - Other logic
     - 30,679
     - 2,523.5
   * - Flops
     - 11,351
     - 3,312.4
   * - Inverters
     - 6,144
     - 283.2
   * - Full adders and majority gates
     - 2,522
     - 457.0
   * - XOR and XNOR
     - 2,519
     - 331.9
   * - Buffers
     - 140
     - 12.3
   * - Clock gates
     - 64
     - 16.8
   * - Tie cells
     - 1
     - 0.0
   * - Macros
     - 36
     - 22,932.4

About 3,200 of the inverters sit right behind a flop, because ``DFFHQNx*``
has only an inverted output and every register keeps the RTL's polarity.

Size against the plan
---------------------

At four lanes the block has 53,456 cells, 67% of the planned 80,000. Each lane
costs about 9,400 cells (the difference between the two runs, halved), so by
extrapolation five lanes would give about 62,900 and six about 72,300. Neither
was synthesized. Both would break the BIST limit (45 and 54 macros, March C-
nine at a time in 12,800 and 15,360 cycles against 12,000) and need a new
memory map, so ``LANES`` stays at 4. Layout will add clock, repair and hold
buffers to the count.

The standard cells take 6,937 um2, against the 9,000 um2 that the first
floorplan assumed. At 62% utilization the core is then
(23,408 + 6,937) / 0.62 = 48,945 um2, or about 280 x 175 um at 1.6:1, which
leaves about 7 um beside a 168 um stack of four coefficient macros.

Critical path
-------------

The latest path of every lane runs from the row adder's sum register
(``u_row_add.sum``) through the first stage of the row-end scale multiplier
(``u_scale``, an ``lsv_fp_mul``) to its carry-save register ``s1_sum``. That
stage forms four 24 x 6 partial products and two carry-save levels in one
cycle, about 790 ps from the clock edge. The sum register also drives about 20 loads,
which gives it a slow edge. The lane's coefficient multiplier (``u_product``)
has the same first stage and is the latest path at two lanes.

The first run met 909 ps with 1 ps to spare by the estimate. Since layout
loses time to wires and repair that the estimate does not see, synthesis now
builds under a further 5% late derate beside the SDC's 5%.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Standard-cell area (um2)
     - LVT share
     - Worst slack (ps)
   * - SDC derate only
     - 52,607
     - 6,855.8
     - 27.2%
     - +1 at 5% derate
   * - 5% further late derate
     - 53,456
     - 6,937.1
     - 29.2%
     - +5 at about 10% derate

Other paths with little slack are the output stream and ``s_axis_tready``
registers to their ports (6 to 9 ps, by the port budgets) and ``bist_mode``
to the vector macros' collar muxes and the configuration counters (23 ps
and more).

Unchecked
---------

No layout was run on this netlist, so the slack above is only the synthesis
estimate. A plain timing report of the netlist, with loads by fan-out and no
buffers on wide nets, shows -3.3 ns on the vector macros' write mask, where
one gate drives 32 macro pins. Synthesis leaves such nets for the layout to
buffer. Equivalence with the RTL was not run. The early sign-off check of the
constraints (sdc, constrained and exceptions in the func, shift and bist
modes) passed on this netlist.
