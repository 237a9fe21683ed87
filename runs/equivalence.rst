Equivalence of the placed netlist
=================================

The last netlist of the flow is the detailed-placement database, with the scan
flops swapped in and the 16 chains stitched. ``make equiv`` writes its Verilog
(``flow/write_netlist.tcl``) and proves it equal to the RTL with ``scan_en``
held at 0. The RTL ties ``scan_out`` low while the netlist drives it from the
last flop of each chain, so the port is taken off the reference and off a copy
of the netlist, where it becomes an internal wire. Tap cells are left out of
that copy. Registers are compared free, not one to one, because placement
repair buffers and resizes around them, and the 36 macros are compared at
their pins. The commands are in ``tools/`` (see its README).

Results
-------

Both runs come from ``make equiv`` inside ``make ci`` in a fresh clone, on the
placement that the same run built, at four threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Compare points
     - Wall time
   * - placed, scan stitched
     - equivalent (exit 0)
     - 3,317 (137 outputs, 2,976 macro pins, 204 register inputs)
     - 12 s in the prover
   * - same, first ``NAND2xp33_ASAP7_75t_R`` turned into ``AND2x2_ASAP7_75t_R``
     - not equivalent (exit 1)
     - difference found at ``status_busy``
     - 58 s in the prover

The passing run holds under three assumptions, which its verdict names:
``scan_en`` at 0, registers free, and the 36 macros compared at their pins.
The run on the changed gate found the difference at ``status_busy`` and
named the cells that it suspected. The whole target took 72 s. Excerpts of
both logs are kept with the tool settings under ``tools/logs/``.

Both runs are part of ``make equiv``, which fails unless the first exits 0
and the second exits 1. An undecided proof (exit 2) or a refused job fails the
target.

What is not covered
-------------------

The proof holds for ``scan_en`` at 0 only, so the shift path through the
chains is not covered here. The reference has one unknown constant, which the
job leaves free (the netlist must agree for either value). The macros are black boxes, so their contents and the
behaviour behind their pins are the simulation models' concern.
