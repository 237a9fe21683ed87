ECO tools
=========

Release 1.4 was release 1.3's routed layout with a metal-only ECO: a strobe
refused while ``bist_mode`` is 1 is no longer an overrun unless a solve or
its packet is under way (the design review, row R21). The change was
mapped onto spare cells of the routed netlist, and only the nets whose pins
changed were routed again. Since release 1.5 the fix is part of ``rtl/``
and the tests, and the flow builds it as a whole layout. Release 1.4 itself
is built from its own commit (see the README).

The scripts here stay as the project's ECO tools. ``eco.mk`` holds the
stages that built release 1.4; the Makefile does not include it. An ECO on
a later release includes it and commits its own inputs: the RTL and bench
patches, the digests of the released DEF, routed netlist and synthesized
netlist (``base.sha256``), the computed patch (``patch.tcl``) and the list
of spares that it uses (``spares_used.csv``); the commit of release 1.4
holds those of release 1.4, with its own ``eco/design.json`` and the
sign-off configuration ``signoff/lsv-eco.toml``.
``fails-release-1.3.txt`` keeps the lines with which the new cases of
release 1.4 failed on release 1.3's RTL; the listed miss
``bist_strobe_last`` is now held on the main RTL by ``make misses``
(``tests/misses.txt``). ``fails-release-1.1.txt``, ``eco_patch.py``'s cone
copy, ``frozen_except.py`` and ``layout.tcl`` are the tools of release
1.2's functional ECO, which added cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Files
   * - ``src``
     - Copies the sources to ``build/eco/src`` and applies the RTL change
       and the new test cases
     - ``rtl.patch``, ``bench.patch``
   * - ``base``
     - Checks that the rebuilt layout of release 1.3 is the released one,
       by the digests of the DEF and the synthesized netlist that release
       1.3's sign-off run read, and of the routed netlist written with that
       DEF. Its GDS cannot be checked so, because the merge writes the time
       of writing into the GDS headers.
     - ``base.sha256``
   * - ``synth``
     - Synthesizes the new RTL with the flow's own script
     -
   * - ``patch``
     - Maps the change onto spare cells and writes the patch and the list
       of spares used, which must equal the committed ones
     - ``spare_patch.py``, ``eco_patch.py``, ``patch.tcl``,
       ``spares_used.csv``
   * - ``layout``
     - Connects the spares and routes the touched nets on release 1.3's
       database, with every other wire held, and splices them into the
       released DEF (the section Metal-only ECO below)
     - ``metal.tcl``, ``splice_def.py``, ``metal_finish.tcl``,
       ``compare_def.py``
   * - ``gds``
     - Merges the cells' layouts into the ECO'd GDS
     -

``make eco_layers`` compares release 1.3's GDS with the ECO'd one, layer by
layer, and lists the masks that changed.

Weaknesses of release 1.4's patch
---------------------------------

- The two literal nets, ``net10407`` and ``net5919``, were routed again
  whole, since the layout stage routes every touched net from scratch. They
  took new paths up to M7, and 12 masks changed (M2 to M7 and V1 to V6). A
  branch from their existing wiring to the spares' pins could have changed
  fewer masks; the stage has no way to keep a touched net's old wiring and
  add to it.

The spare patch
---------------

``spare_patch.py`` reads release 1.3's routed netlist without its spares and
the new synthesized netlist, and simulates both on 65,536 random patterns
with the state of every register, port and macro output free and the same in
both (the machinery of ``eco_patch.py``). Every register's data input, macro
input, clock-gate enable and output port is compared, and a metal-only patch
may add no register. For each net in the fan-in of the changed points, the
script forces the net to 0 and then to 1 and keeps it as a cut point if, on
every pattern, one of the two values makes every compare point right. That
gives the value the net must carry, where it matters. It then looks for a
function of the cut net and two literal nets (nets of the old netlist whose
signature also appears in the new netlist's cone of the change) that gives
that value, and maps the function onto the smallest network of spare types,
with the cut net's path through the fewest gates. A cut whose fan-out
reaches no unchanged compare point is preferred. The spares come from the
cluster nearest the cut's pins that holds every type needed, and each
literal is taken from the net of its class nearest that cluster. Scan inputs
keep their nets. The patch moves the cut net's readers onto the network's
output, and the script repeats the comparison on the patched netlist, spares
included, with two pattern sets. Equal signatures are no proof, so the ECO'd
layout is proved equal to the new RTL by the equivalence check and the
sign-off's ``equiv`` and ``rtl`` checks.

For release 1.4 the cut is ``_058644_``, an OR2 of the strobe register's
inverted output and another acceptance term, read by five cells of the
overrun counter and flag logic, and the network is an AND2 and an OR2 of
cluster c23. ``net5919`` is one of the 50 nets of the ``bist_mode`` buffer
tree, and ``net10407`` carries the inverse of the sequencer's busy state on
every pattern:

.. code-block:: text

   eco_overrun_0 = AND2(net10407, net5919)
   eco_overrun_1 = OR2(_058644_, eco_overrun_0), read by the five readers of _058644_

Functional patch of release 1.2
-------------------------------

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

Functional layout of release 1.2
--------------------------------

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
