ECO tools
=========

Release 1.2 was release 1.1's routed layout with a functional ECO for two
faults against the interface description (the design review, rows R16 and
R17). Since release 1.3 the fix is part of ``rtl/`` and the tests, and the
flow builds it as a whole layout. Release 1.2 itself is built from its own
commit (see the README).

The scripts here stay as the project's ECO tools. ``eco.mk`` holds the
stages that built release 1.2; the Makefile does not include it. An ECO on a
later release includes it and commits its own RTL and bench patches, the
digests of the released DEF and synthesized netlist (``base.sha256``) and
the computed patch (``patch.tcl``). ``fails-release-1.1.txt`` keeps the
lines with which the new cases of release 1.2 failed on release 1.1's RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Files
   * - ``src``
     - Copies the sources to ``build/eco/src`` and applies the RTL fix and
       the new test cases
     - ``rtl.patch``, ``bench.patch``
   * - ``base``
     - Checks that the rebuilt layout of release 1.1 is the released one,
       by the digests of the DEF and the synthesized netlist that release
       1.1's sign-off run read. Its GDS cannot be checked so, because the
       merge then wrote the time of writing into the GDS headers.
     - ``base.sha256``
   * - ``synth``
     - Synthesizes the new RTL with the flow's own script
     -
   * - ``patch``
     - Compares the new netlist with the released one register by register
       and writes the patch, which must equal the committed one. The
       ``[frozen]`` table of ``signoff/lsv.toml`` must list what the patch
       adds and removes.
     - ``eco_patch.py``, ``patch.tcl``, ``frozen_except.py``
   * - ``layout``
     - Applies the patch to the routed, filled database of release 1.1,
       places and routes the new cells and repairs the changed paths
     - ``layout.tcl``
   * - ``gds``
     - Merges the cells' layouts into the ECO'd GDS
     -

Release 1.2 also had its own ``eco/design.json``, naming the patched
sources for the sign-off, and ``make eco_fails_base``, which ran the new
cases of the two faults on release 1.1's RTL.

The patch
---------

``eco_patch.py`` simulates both netlists on 65,536 random patterns, with the
state of every register, port and macro output free and the same in both,
and compares every register's data input, macro input, clock-gate enable and
output port. A point whose signatures differ is changed. For each changed
point and new register it copies the fan-in cone from the new netlist, and
stops at register outputs, ports, macro outputs and at any net whose
signature equals a net of the released netlist (or its complement, through
an inverter). Gates that nothing reads afterwards are swept. Equal
signatures are no proof, so the ECO'd layout is proved equal to the new RTL
by the equivalence check and the sign-off's ``equiv`` and ``rtl`` checks.
The script then applies the patch to a copy of the released netlist and
requires every compare point to match on two sets of patterns.

After a change to the RTL fix, the committed patch is renewed by copying
``build/eco/patch.tcl`` over ``eco/patch.tcl`` and the except list by
``python3 eco/frozen_except.py eco/patch.tcl``.

The layout
----------

``layout.tcl`` reads ``build/flow/fill.odb``. New registers are scan flops,
clocked from the leaf net of the nearest flop under the same clock source,
given that flop's scan enable, and placed in its chain ahead of it. A
removed register leaves its chain, which is joined across it. The chain
table is written again as ``build/eco/scan_order.txt``. New cells go to the
mean place of the pins on their nets, and the fillers are taken out while
they are legalized with every start cell locked. The nets whose pins
changed lose their wires and are routed again, globally and then in
detail. Setup and hold repair, on global-route wires and again on extracted
ones, may change only those nets and the cells on them, with the start cells
locked. Each filler then comes back under its own name wherever its sites
are still free, and new fillers fill the rest.

Used spares
-----------

An ECO that takes spare cells commits its list of them,
``eco/spares_used.csv`` (the specification, section Spares used by an
ECO). The spare check then reads the ECO'd DEF with the list:

.. code-block:: sh

   make check_spares_eco ECO_DEF=build/eco/final.def
   make check_spares_bad ECO_DEF=build/eco/final.def

``ECO_SPARES`` names another list. The check holds the unused spares to the
rules of the base layout and each used spare to the nets of its line, and
prints the cover of each type over the unused spares as one line
(``cover type=nand2 worst_um=28.485 ... beyond_reach=0 reach_um=30 unused=79``).
With ``ECO_DEF`` set, ``check_spares_bad`` also runs ``check_spares_eco_bad``,
which puts one input of the first listed spare back on its cluster's low tie
net, in the DEF and in a copy of the list, and requires the check to fail.
Without ``ECO_DEF`` both ECO targets stop with an error.

Metal-only ECO
--------------

A metal-only ECO changes connections and wires, and no cell. The patch
connects spare cells (``spare_cNN_TYPE_K``) to functional nets and moves
reader pins onto their outputs, with two commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``eco_net NAME``
     - Creates a net
   * - ``eco_connect INST PIN NET``
     - Takes ``INST/PIN`` off its present net, if any, and puts it on ``NET``

The touched nets are the old and the new net of every ``eco_connect`` and
the created nets. Only they are routed again, and every other wire, via and
the supply nets stay exactly as released. For example, a NAND2 of cluster
c05 that reads two nets and drives an inverter and a cut pin:

.. code-block:: tcl

   eco_net eco_test_0
   eco_connect spare_c05_nand2_0 A _008743_
   eco_connect spare_c05_nand2_0 B _034606_
   eco_connect spare_c05_nand2_0 Y eco_test_0
   eco_connect spare_c05_inv_0 A eco_test_0
   eco_connect _076544_ A eco_test_0

The layout stage of ``eco.mk`` runs these steps in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Outputs
   * - ``metal.tcl``
     - Reads ``build/flow/fill.odb``, applies the patch and writes the
       netlist. Every net that is not touched is made special, with its
       wires and vias as special wires, so that the routers see them as
       fixed shapes. The touched nets lose their wires and are routed
       globally and in detail.
     - ``route.def``, ``final.v``, ``touched_nets.tsv``, ``eco_drc.rpt``,
       ``dont_touch.txt``
   * - ``splice_def.py``
     - Replaces the touched nets' entries in the released ``final.def`` with
       those of ``route.def`` and adds the new nets. Every other line stays
       as released.
     - ``final.def``
   * - ``metal_finish.tcl``
     - Runs twice, first on the released DEF (``ECO_SIDE=before``), then on
       the spliced one. Each run checks the wiring, the design rules of the
       whole layout and the antennas, and times the worst setup and hold
       path through each touched net at both corners. The second run puts
       back the base's ``dont_touch`` marks, which a DEF does not carry, and
       writes the database.
     - ``eco_nets.rpt``, ``final_drc.rpt``, ``antenna.rpt``, ``eco.odb``,
       ``before/``
   * - ``compare_def.py``
     - Compares the released and the spliced DEF and fails on any change
       outside the touched nets
     - ``compare.rpt``

``compare_def.py`` also serves alone, to list which nets two DEFs of the
design differ in and on which layers:

.. code-block:: sh

   python3 eco/compare_def.py build/flow/final.def build/eco/final.def \
       --expect build/eco/touched_nets.tsv

The header, vias, rules, regions, components (fillers among them), pins,
blockages, special nets and groups must be identical as text. Nets are
compared by their pins and by their metal as a set of segments, vias and
patches, so the same wire written in another order counts as unchanged.

A whole touched net is routed again, also a long one that only lost a
reader, so its slack can move by some ps either way: in the tests, a BIST
address net of 98 um that lost one reader came back 10 um shorter and 9 ps
worse in setup. The ``before`` column of ``eco_nets.rpt`` gives the
release's worst path through the same net, which is another path where the
patch changes the logic around it. A spare cell that was given to the
patch keeps its ``dont_touch`` mark, like every other cell and net of the
base. ``metal_tests/`` holds the patches with which the stage was tried.
