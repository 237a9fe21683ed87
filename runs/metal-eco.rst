Release 1.4: metal-only ECO on the spares
=========================================

Release 1.4 changes one behaviour of release 1.3: a strobe refused while
``bist_mode`` is 1 is ignored, unless a solve or its current packet is under
way (the design review, row R21). It is the block's first metal-only ECO. The
change is mapped onto two spare cells of the routed release 1.3 database, and
only the nets whose pins change are routed again. Figures below are from the
clean-checkout run of ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` at
commit 4ab366c unless a line names another run.

The cases
---------

The RTL change is one term of the sequencer's overrun event
(``eco/rtl.patch``). The testbench's new run ``bist_strobe`` (``eco/bench.patch``)
fails on release 1.3's RTL with 36 failed checks, the first::

    BENCH FAIL bist_strobe cycle 14918 no new step data, strobe on R - 1: status_error rose where nothing may set an error flag

and passes on the new RTL, in the simulator and in the sign-off's bench and
gate-level runs on the ECO'd netlist. ``make eco_fails_base`` compares the
lines with ``eco/fails-release-1.3.txt``. The run ``bist`` now expects no
overrun for its strobe under ``bist_mode``.

One case came out against its author's reading. The run ``bist_strobe_last``
raises ``bist_mode`` while a packet waits and strobes on the edge that takes
the packet's last beat. It was written when the interface description said
only that a strobe until the last beat is an overrun, and it expects one. The
block counts the packet as sent from that edge, as it does without
``bist_mode``, so the strobe is ignored and the run fails with three lines.
The description now names that edge, the RTL was left as it is, and the run
stays as written, a listed miss that ``make eco_misses`` holds to its lines
(``eco/misses-release-1.4.txt``). The sign-off's bench takes at most 12 runs,
so it is not in the bench list.

The patch
---------

``eco/spare_patch.py`` compared release 1.3's routed netlist, spares left
out, with the new RTL's synthesized netlist on 65,536 patterns::

    Changed compare points: 34 (overrun_count[0..31], flag_overrun, error_any)
    cut points that can carry the whole change: _013936_, _058644_, net7283
    Cut net: _058644_ (5 functional readers, 0 unchanged compare points behind it)
    Cluster c23, reach to the cut's pins 13.1 um
    Self-check: every compare point equal to the new netlist with seeds 1 and 2

``_013936_`` and ``net7283`` are the strobe register's inverted output and
its buffer. A fix there would also lie on the path into strobe acceptance,
so the script took ``_058644_``, which feeds only the overrun counter and
flag. The value it needs is ``_058644_ OR (net10407 AND net5919)``, where
``net5919`` is a net of the ``bist_mode`` buffer tree and ``net10407`` carries
the inverse of the sequencer's busy state (both equal to those signals on
every pattern). No net of the old netlist carries the complement of the cut
or of ``net10407``, so the smallest network of spare types is an AND2 and an
OR2 (``eco/patch.tcl``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Pins after the ECO
     - Distance to the nets it joins
   * - ``spare_c23_and2_0``
     - ``AND2x2_ASAP7_75t_R``
     - A ``net10407``, B ``net5919``, Y ``eco_overrun_0``
     - 11.1 um
   * - ``spare_c23_or2_0``
     - ``OR2x2_ASAP7_75t_R``
     - A ``_058644_``, B ``eco_overrun_0``, Y ``eco_overrun_1``
     - 12.1 um

The five readers of ``_058644_`` moved to ``eco_overrun_1``. The equivalence
check proved the ECO'd netlist equal to the new RTL (``make equiv``), as did
the sign-off's ``equiv`` and ``rtl``, and it found the difference in the
copy with the ``bist_pass`` port buffer turned into an inverter.

Routing
-------

The route session reads release 1.3's database, applies the patch, turns
every other net's wires and vias into fixed special wires and routes the
seven touched nets, globally and in detail. Their wiring is then spliced
into release 1.3's DEF (``eco/README.rst``). From ``build/eco/compare.rpt``::

    COMPONENTS        524226 entries, 457186 fillers: identical
    SPECIALNETS            2 entries: identical
    NETS               69602 entries before, 69604 after: 69597 identical in text, 7 changed

    _058644_          pins,metal   6>2    3.672>14.412    M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
    net10407          pins,metal   4>5   96.939>76.374    M2 M3 M4 M5 M6 M7 VIA12 ... VIA67
    net5919           pins,metal  17>18  93.762>102.337   M2 M3 M4 M5 M6 M7 VIA12 ... VIA67
    spare_c23_hi      pins,metal  34>32   7.632>7.235     M2 M3 VIA12 VIA23
    spare_c23_lo      pins,metal  13>11   3.149>2.609     M2 M3 VIA12 VIA23
    eco_overrun_0     added        0>2    0.000>0.711     M2 M3 VIA12 VIA23
    eco_overrun_1     added        0>6    0.000>13.056    M2 M3 M4 M5 M6 VIA12 ... VIA56

    nets that may change: 7; changed outside them: 0

The router left no violation, and the rule check of the whole layout, the
wiring check and the antenna check found none. A touched net is routed again
whole: ``net10407`` and ``net5919`` gained one reader each and took new paths
up to M7. Worst slack through the touched nets, by the router's timer on its
extraction (``build/eco/eco_nets.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, slow
     - Hold, fast
     - Release 1.3, setup and hold
   * - ``_058644_``, ``eco_overrun_1``
     - +111.4 ps
     - +77.9 ps
     - +176.0 ps, +52.6 ps
   * - ``eco_overrun_0``
     - +291.8 ps
     - +95.6 ps
     - new
   * - ``net10407``
     - +120.5 ps
     - +87.9 ps
     - +172.3 ps, +81.8 ps

``net5919`` and the tie nets carry no constrained path, since ``bist_mode``
is held by case analysis in every mode. The paths through the cut lost
65 ps against release 1.3, to the OR2 and the detour to cluster c23 (27.5 um
of wire from the cut's driver through the OR2 to its readers, against
3.7 um), and keep 111 ps.

On the sign-off's parasitics, ``make worst_paths`` (its group
``eco_patch``, paths.rst) gives the paths through the OR2 +118.4 ps of
functional setup at the slow corner and +77.2 ps of hold at the fast one.

``eco-nets.png`` (``make build/eco/eco_nets.png``) shows the seven nets
highlighted in a 40 um square around cluster c23, with the other nets'
wires hidden. The two long branches are the literal nets, which reach
their far readers as before.

.. image:: eco-nets.png

Masks
-----

``make eco_layers`` compares release 1.3's GDS with release 1.4's, layer by
layer (XOR of the flattened layouts, ``build/eco/layers.txt``). Twelve masks
changed: M2 to M7 and V1 to V6. Every front-end layer, M1, V7, M8, V8 and M9
are unchanged. M1 holds four more shapes, at the spares' pins, which lie on
the cells' own M1 and leave the mask as it was.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes that differ
     - Area that differs (um2)
   * - M2, V1
     - 53, 46
     - 0.153, 0.015
   * - M3, V2
     - 36, 72
     - 0.357, 0.023
   * - M4, V3
     - 32, 28
     - 1.215, 0.012
   * - M5, V4
     - 34, 37
     - 1.393, 0.021
   * - M6, V5
     - 30, 34
     - 5.642, 0.026
   * - M7, V6
     - 13, 29
     - 2.304, 0.030

Sign-off
--------

``signoff/lsv-eco.toml`` has the locked limits, ``equiv`` and ``rtl`` against
the new RTL and a ``[frozen]`` table on release 1.3's DEF. Its frozen check
and goals::

    PASS  frozen   11 of 11 items passed (ports, pins, pin_order, outline, clock_tree,
                   placement, base_layers, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes)
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7
    PASS  goals    8 of 8 items passed

The spare check on the ECO'd layout (``make check_spares_eco``) finds both
used spares on the nets of ``eco/spares_used.csv`` with no input on a tie
net, and the 718 others as placed. The cover that the unused spares leave::

    cover type=and2 worst_um=43.443 x_um=175.797 y_um=120.285 beyond_reach=40219 reach_um=30 unused=39
    cover type=or2 worst_um=43.443 x_um=176.013 y_um=120.015 beyond_reach=40308 reach_um=30 unused=39

Every other type keeps its 30 um cover. Around cluster c23, 40,219 and
40,308 of the 1,581,388 row sites (2.5%) now lie farther than 30 um from an
unused AND2 or OR2, at most 43.4 um. A later fix there can build those
functions from the NAND2, NOR2 and inverters of c23, which keep two each.
The check's fourth bad copy (``spare_c23_and2_0`` A back on
``spare_c23_lo``) fails as it must.

Comparison
----------

Release 1.3 figures are from its clean sign-off (``spares.rst``); release
1.4 figures from the clean run above, with the clock figures from ``make
check_clock``, the BIST estimate from ``make check_ir_bist`` and the hold
buffers from ``make hold_classes`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Setup WNS, func and bist, slow
     - +48.7 ps
     - +48.8 ps
     - +0.03 ps
   * - Setup WNS, func and bist, fast
     - +242.3 ps
     - +242.5 ps
     - +0.2 ps
   * - Setup WNS, shift, slow
     - +252.3 ps
     - +252.3 ps
     - none
   * - Setup WNS, shift, fast
     - +578.6 ps
     - +578.6 ps
     - none
   * - Hold WNS, every mode, slow
     - +29.0 ps
     - +29.0 ps
     - none
   * - Hold WNS, every mode, fast
     - +9.4 ps
     - +9.4 ps
     - none
   * - Insertion delay, slow corner (limit 380 ps)
     - 238.1 to 332.2 ps
     - 238.1 to 332.3 ps
     - +0.1 ps at the latest sink
   * - Macro clock lead, slow
     - 39.0 to 79.0 ps
     - 39.0 to 79.0 ps
     - none
   * - Macro clock lead, fast
     - 22.3 to 61.3 ps
     - 22.3 to 61.3 ps
     - none
   * - Static IR drop, functional
     - 1.81%
     - 1.81%
     - none
   * - Static IR drop, BIST estimate
     - 1.71%
     - 1.71%
     - none
   * - Power, workload (typical corner)
     - 87.6 mW
     - 87.6 mW
     - none
   * - Hold buffers
     - 1,190
     - 1,190
     - none
   * - Wire length
     - 612,129 um
     - 612,140 um
     - +11 um
   * - Router violations, sign-off routing faults
     - 0, 0
     - 0, 0
     - none
   * - Sign-off drc
     - pass, 60,776 stock markers
     - pass, 60,781 stock markers
     - +5 stock markers
   * - Spares used, left
     - 0, 720
     - 2, 718
     - AND2 and OR2 of c23

No slack fell by more than 5 ps at the block's worst paths. The paths
through the cut lost 65 ps and stay 111 ps clear. The five more stock drc
markers lie in rules that stock blocks break too, which the sign-off does
not judge; they were not traced to the rerouted nets.

What was not checked
--------------------

A strobe under ``bist_mode`` while a solve runs is not tested, since raising
``bist_mode`` during a solve is not allowed. The edges at which ``bist_mode``
decides hold in the RTL and for a ``bist_mode`` driven from a register on
``clk``: the mode input is untimed. The sign-off's drc reads 111 of the die's
551 windows, so the rerouted nets' windows may not all have been read. The
rule check of the whole layout by the router's own checker found nothing.
