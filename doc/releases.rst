Lampasas-LSV release notes
==========================

Each release is described as its own commit holds it. Some files and make
targets named below, such as the ECO inputs, the ECO targets and the
sign-off configuration of release 1.4, stand only in that commit.

After release 1.9
-----------------

The interface description's Reset section now says that the words of a
page-write beat taken on the first or second edge with ``rst_n`` low are
written, that strobes and ``bist_start`` sampled on the first two edges that
sample ``rst_n`` high are ignored and are acted on from the third, and that
``s_axis_tready`` stays low after a reset while ``bist_mode`` is 1. These
describe release 1.9's RTL, which is unchanged, as is its layout. The reset
testbench (``make reset_words``) now takes rows' last beats on each of the
three reset edges, and strobes and ``bist_start`` on each of the first three
edges after the reset. It passes on release 1.9's RTL and fails on release
1.8's with 36 lines. The locked testbench's run file changed only in the
comment above ``PULSE_EDGES``, which now gives the rule its checks hold.

Release 1.9
-----------

Release 1.9 mends two faults of release 1.8's RTL against the interface
description and is laid out again in the same outline, floorplan, power
grid, clock rule and spare clusters.

- A reset no longer drops the words of page-write beats taken before it.
  The parser's queue keeps page-write headers and words through the reset,
  turns every other entry into a blank, and is cleared only on the edge
  that frames the first beat after the reset. The load bus and the lanes'
  write registers have no reset. Beats taken before the third edge with
  ``rst_n`` low are written. ``make reset_words`` writes rows with resets
  one to eight edges after their last beat and fails with 18 rows on
  release 1.8's RTL.
- ``bist_mode`` goes to one register beside its pin, which every register
  that acts on the mode and the memory collars take, so a strobe is judged
  by ``bist_mode`` as sampled on its own edge and everything switches on
  one edge. The pin is timed with the south edge's budget in the functional
  and BIST modes and has setup and hold arcs in the timing models. The
  collars' tree hangs below the register, the control gates on a branch of
  their own, and ``make check_test_controls`` holds the pin's path to what
  the budget leaves of the 1.2 GHz period.
- The flow gives a pin that repair's buffer removal joined to another input
  of its cell a buffer of its own again (``flow/joined_inputs.tcl``).

The locked testbench's new parts of runs ``reset`` and ``bist_strobe`` fail
on release 1.8's RTL and pass; the cycle counts are unchanged. Four trial
layouts were needed for the new timed paths (the run record is
reset-bist.rst under ``runs/``).

Release 1.9 is the layout of commit 6de9210. Its clean-checkout ``make
signoff`` ended SIGNOFF PASS at both grades in four modes, 28 passed each
with the lock check and the power goals: setup +106.7 ps at 1.1 GHz and
+61.1 ps at 1.2 GHz, hold +8.1 ps, power 68.58 and 74.92 mW. Every project
check passed but the coefficient clock monitor, which armed at the first
edge with ``rst_n`` high and met the power-up words of the unreset write
path; it now starts 12 edges later and passes on the same RTL. Hold buffers
come to 788, the three test-control trees to 480 cells, and ``bist_mode``'s
pin settles into its register in 251 ps at the slow corner against the
419.83 ps that its budget leaves. A clone of 4509cb7, which holds the
record and changes no layout input, with that layout copied in, built and
checked every view at both grades (``bist_mode`` now has setup and hold
arcs in the functional and BIST models) and ran the release runs
(``--release``): SIGNOFF PASS at both grades, 29 passed each with the
record's 20 figures matching. The parser's ``queue_room`` assertion, which
fired in the unit benches on the edge of the clear after a random power-up
state, was corrected at 7ef6e3b, whose netlist is byte for byte that of
6de9210; CI on a fresh clone of 7ef6e3b passed all 37 parts in about 52 min.
The run records are reset-bist.rst, signoff.rst, handoff.rst and ci.rst
under ``runs/``.

Open after release 1.9:

- The coefficient clock monitor does not judge the first 12 edges after
  the first reset, while the write path still holds the unknown words of
  power-up. Those words reach random macro addresses in the pages, which
  are undefined until they are loaded.
- A mutant of the parser's reset counter survives: it steps 2, 3, 0 where
  the counter steps 2, 1, 0, and so clears the queue on the same edge. It
  was judged by reading; no port shows the difference.
- No project test checks the page-write words that a ``bist_mode`` pulse
  loses or the edges of ``s_axis_tready`` around it. The test description
  gives them from a simulation of the RTL with probes at the collars that
  is not kept.
- The macro-input hold buffers rose from 35 to 157 (address pins the most),
  within the target of 1,000 hold buffers in all; not traced.

Release 1.8
-----------

Release 1.8 takes back buffers and margins at their causes, with the RTL,
function, interface, cycle counts and outline of release 1.7.

- Synthesis takes no gate of 23 AND-OR and OR-AND families, with which it
  had covered smaller functions by putting one net on two inputs (1,329
  cells). ``make check_joined_inputs`` fails on any such cell in the final
  netlist.
- ``scan_en``, ``scan_mode`` and ``bist_mode`` are distributed by planned
  trees from their pins through a trunk and one buffer a region to leaves
  of at most 48 loads, held against repair: 464 cells in three trees of at
  most six levels, against 1,108 cells and 19 levels.
  ``make check_test_controls`` also judges depth and inverters.
- After the clock tree each chain walks each clock-gate domain of its flops
  once, the latest first, and enters each at an early-clocked flop. The
  chains keep their flops, and may start and end on any of them.
- Hold repair leaves nets with less than 90 ps of setup slack alone and may
  use the kit's hold buffer ``HB4xp67``. The flow's extra input hold, which
  was written as 0.008 ps, is taken out.
- The timing models are written with each gate input timed alone, as the
  sign-off times them, and every view check passes.

Hold buffers fall from 1,533 to 797 (scan-in hops 537 to 76), setup at
1.2 GHz rises from +39.5 to +59.5 ps and at 1.1 GHz from +79.1 to +97.9 ps,
hold is +10.2 ps, and the power stays at 68.8 and 75.1 mW. The first
layouts with the new chain order were not equivalent to the RTL, since the
order moved a buffer that also served functional loads; equivalence and
the capture simulation found it, and the order now moves only the part of
the path that serves ``scan_out`` alone. The run record is buffers.rst
under ``runs/``.

Release 1.8 is the layout of commit c10620b. Its clean-checkout ``make
signoff`` at c10620b ended SIGNOFF PASS at both grades in four modes, 28
passed each with the lock check and the power goals, and every project
check passed, the joined-input check, the test-control depth and inverter
limits and the drc markers by rule among them. A clone of a7a7c54, which
holds the record and the view hooks and changes no layout input, with that
layout copied in, built every view with ``make -k views check_views
check_views_bad``, passed every check at both grades and saw every bad copy
fail, and ran the release runs (``--release``) at both grades: SIGNOFF PASS,
29 passed each with the record's 20 figures matching. The views are
written from a7a7c54 and not from c10620b, because the model writer's
joined-input setting came after the clean run. CI on a fresh clone of
a7a7c54 passed all 36 parts in 30 min. The run records are buffers.rst, signoff.rst, handoff.rst
and ci.rst under ``runs/``.

Open after release 1.8:

- The functional D pin hold buffers (305) moved between domain pairs
  rather than falling: the packer's queue slots into its beat register fell
  from 143 to 2 while the lanes' load gate into the voltage gates rose from
  none to 107. They follow where the tree builder splits communicating gate
  domains near its root. Gates placed at their registers' centre and gates
  of communicating domains placed together were both tried on release 1.7's
  netlist and did not help (buffers.rst).
- The input-port hold buffers (333, 318 of them on ``s_axis_tdata``) delay
  each port into its own ``beat_data`` register, and one ``HB4xp67`` is a
  coarse step, so those endpoints keep a median of 44 ps of hold slack.
  Taking them would mean clocking those registers ahead of the mean
  arrival, which costs the ports' setup budget.
- ``bist_mode``'s tree holds eight inverters, one a region, for the
  collars' complement input. The check counts them apart from inverters in
  place of buffers, of which there are none.
- The scan hops are 10,300 um longer than in release 1.7's order, which
  about accounts for the 10,041 um of wire that the layout gained.
- The bist_strobe_last listed miss, the five mutant survivors, the
  unmeasured stuck-at coverage, the capture simulation without delays (110
  flops seen with one value), clock crosstalk and the drc's window sample
  stand as in release 1.7.

Release 1.7
-----------

Release 1.7 cuts the block's power in the solve window by about a fifth,
with the function, the interface, the cycle counts and the outline of
release 1.6.

- Each coefficient macro has its own clock gate, so a solve clocks only the
  macro that holds the row being read and a page write only the macro that
  it writes.
- A lane reads each coefficient word once for its two columns in the
  regular part of the column order and keeps the odd half in one of four
  reuse registers, so a row reads its macro 33 or 35 times instead of 64.
- The packer's answer queues and its beat and spare registers are clocked
  only when they load. Gating the collars' BIST bus copies was tried and
  taken out, since its small clock domains beside the macros added hold
  buffers.
- The global-route stage estimates wires from the kit's extraction rules,
  which removes most of the hold buffers that release 1.6 had added for the
  clock rule, and the flow asks 8 ps more input hold than the sign-off, for
  the port reference that its two-corner sessions take (written as 0.008 ps
  by a unit slip, so in effect none; release 1.8 takes it out).
- Both configurations carry a goal on ``power_mw``, 71.0 mW at 1.1 GHz and
  77.5 mW at 1.2 GHz. ``make macro_clocks`` checks the macros' clocks and
  reads with a monitor bound into the RTL, and ``make power_breakdown`` and
  ``make power_idle`` give the power by group and between steps.

The power in the sign-off's solve window falls from 86.9 to 68.7 mW at
1.1 GHz and from 94.9 to 75.1 mW at 1.2 GHz (20.9% at both), and between
steps from 18.5 to 17.6 mW and from 20.3 to 19.3 mW. Setup is +79.1 ps at
1.1 GHz and +39.5 ps at 1.2 GHz, against +91.6 and +53.3 ps in release 1.6,
on input paths whose hold buffers delay their long paths too. Hold is
+11.1 ps (release 1.6 +7.9 ps), with 1,533 hold buffers (1,607). The
cycle counts are release 1.6's, and the locked testbench passes, its
listed miss aside. Nothing at the ports changes, so the interface
description is unchanged.

Release 1.7 is the layout of commit e32a5ef. Its clean-checkout ``make
signoff`` at 8486ec4 ended SIGNOFF PASS at both grades in four modes, 28
passed each with the lock check and the power goals, and every project
check passed, the macro clock monitor, the power breakdown and the
quiet-window power among them. In the same checkout ``make -k views
check_views check_views_bad`` built every view and passed every check but
one (below), and every bad copy failed. The release runs (``--release`` at
e4e3806, which holds the record and changes no layout input) passed at both
grades, 29 passed each with the record's 20 figures matching. CI on a fresh
clone of 99e51ab passed all 34 parts in 32 min. The run records are
power.rst, signoff.rst, handoff.rst and ci.rst under ``runs/``.

The hand-off models' check fails on one arc, the hold requirement at
``m_axis_tready`` at the slow corner, 5.1 ps over the flat timing against
a tolerance of 5 ps (the router's timer, which writes the models, joins two
inputs of one gate that carry the same signal). The model asks for the more
hold.

Release 1.6
-----------

Release 1.6 signs scan capture off as a fourth mode at both grades and
measures what the sign-off leaves out of scan test and of the clock wiring.
The RTL is release 1.5's.

- Scan capture is timed from ``constraints/capture.sdc`` at the tester's
  10 ns clock, one file for both grades, with ``rst_n`` a tester input
  through the reset synchronizer's bypass. On release 1.5's layout its hold
  into the synchronizer's first stage missed by 20.4 ps, because the
  layout's constraints had cut the pin's hold. The flow now times that hold
  once the clock tree is built, and repair adds three delay buffers.
- The clock rule doubled the width on M3 to M7, which the kit's width table
  does not allow, so the router had written every clock wire there at the
  least width without the rule's spacing. The rule is now twice the spacing
  on M2 to M7 at the least width, and ``make check_clock_rule`` measures it
  on the final DEF.
- ``make capture_sim`` runs 64 scan patterns through the final netlist and
  compares every captured bit with the synthesized netlist before scan
  insertion, put in the same state and clocked once.
- ``make check_test_controls`` measures the ``scan_en`` and ``scan_mode``
  trees, and the test description gives the tester's settling time (2.5 ns)
  and wait after an edge (0.5 ns) from them in place of a full period.
- The hand-off views gain the capture mode's SDC at both grades and its
  timing models at the slow and fast corners.

Stuck-at fault coverage is not measured, since no fault simulator is
installed, and capture at the functional clock is not supported.

Release 1.6 is the layout of commit 8705fd0. Its clean-checkout ``make
signoff`` at 1974a2d ended SIGNOFF PASS at both grades in four modes, 28
passed each with the lock check, and every project check passed; the views
built there passed every check. The release runs (``--release`` at 351b088)
passed at both grades with the record's 20 figures matching. Setup is +91.6
ps at 1.1 GHz and +53.3 ps at 1.2 GHz, hold +7.9 ps at both, and capture
keeps +8,748.0 ps of setup. CI on a fresh clone of 351b088 passed all 32
parts in 27 min. The run records are capture.rst, signoff.rst, handoff.rst
and ci.rst under ``runs/``.

Release 1.5
-----------

Release 1.5 adds a 1.2 GHz speed grade. One layout, built for 1.2 GHz, is
signed off at the specification's 1.1 GHz (909 ps) on ``signoff/lsv.toml``
and at 1.2 GHz (833 ps) on ``signoff/lsv-1g2.toml``. The 1.2 GHz grade keeps
every limit of the 1.1 GHz one except the period of the functional and BIST
modes and their port budgets, which keep the shares of the period that they
take at 1.1 GHz. Its IR drop is judged with the macro power scaled with the
clock, 3.3 mW for an active macro and 0.33 mW for an idle one. Both grades'
periods and port budgets are set in ``constraints/grade.tcl``.

Release 1.4's function now stands in ``rtl/``, ``tb/``, ``tests/`` and
``model/``, so the flow lays it out as a whole and the run ``bist_strobe``
is part of the sign-off's testbench. The run ``bist_strobe_last`` stays a
listed miss, held on the RTL by ``make misses`` (``tests/misses.txt``). The
ECO stages stay in ``eco/`` as tools, and the Makefile no longer includes
them.

Release 1.5 is the layout of commit 256bca0. Its clean-checkout ``make
signoff`` ended SIGNOFF PASS at both grades with every project check
passing, and the release runs (``--release`` at a513b43) passed at both
grades with the record's 20 figures matching. Setup is +99.3 ps at 1.1 GHz
and +60.9 ps at 1.2 GHz, and hold +9.1 ps at both. CI on fresh clones of
e1115b4 and 6f48282 passed all 26 parts. The run records are speed-grade.rst (the gap,
the plan and the layouts tried), signoff.rst and ci.rst under ``runs/``.

Release 1.4
-----------

Release 1.4 is the layout of commit 4ab366c, a metal-only ECO on release
1.3's routed database: a strobe refused while ``bist_mode`` is 1 is now
ignored, not counted as an overrun, unless a solve or its current packet is
under way, so a memory test run while the tiles keep their strobes leaves no
error flag (the interface description, The step strobe; the design review,
row R21). As the specification's status asks, ``rtl/``, ``tb/``, ``tests/``,
``model/`` and the flow stay as release 1.3 has them, and ``make`` rebuilds
release 1.3's layout and checks it against the digests that its sign-off
read (``eco/base.sha256``). The RTL change and the new test cases are patches
in ``eco/``, applied to a copy of the sources. ``eco/spare_patch.py`` maps the
change onto spare cells: it found that the net ``_058644_``, read only by the
overrun counter and flag, can carry the whole change, and drives its five
readers through an AND2 and an OR2 of cluster c23 instead (``eco/patch.tcl``,
``eco/spares_used.csv``). The layout stage routes only the seven nets whose
pins change, with every other wire held as it was, and splices them into
release 1.3's DEF. No cell is added, removed, moved or resized, and twelve
masks change, M2 to M7 and V1 to V6 (``make eco_layers``). The new run
``bist_strobe`` fails on release 1.3's RTL with the recorded lines (``make
eco_fails_base``) and passes on the new RTL and the ECO'd netlist
(``eco/README.rst``, ``runs/metal-eco.rst``).

In one clean checkout with ``build/`` empty, ``make signoff SIGNOFF_FLAGS="-j 4
--record"`` rebuilt release 1.3, checked it, built the ECO to the GDS at
4ab366c and ended SIGNOFF PASS on ``signoff/lsv-eco.toml``, the ECO's own
configuration with the same limits, with every project check passing. Its
``[frozen]`` table keeps release 1.3's ports, pins, pin order, outline, clock
tree, placement and base layers, with M8, M9, V7 and V8 held, and its goals
hold cells added, removed, moved and resized at 0 (7 nets rerouted). Setup
is +48.8 ps, hold +9.4 ps, power 87.6 mW, functional IR drop 1.81% and the
BIST estimate 1.71%, each within 0.2 ps or 0.01 points of release 1.3; the
paths through the cut lost 65 ps and keep 111 ps. The spare check holds both
used spares to their list and the other 718 to every rule. In the same
checkout ``make -k views check_views check_views_bad`` built every view from
the ECO'd layout, passed every check and saw every bad copy fail. A clone
of commit 2709688, which changes no layout input since 4ab366c, with that
layout copied in, then ran ``signoff run signoff/lsv-eco.toml --release``:
SIGNOFF PASS, 29 passed, frozen, goals and the record's 20 figures among
them. CI on a fresh clone of 2709688 passed all 26 parts in 24 minutes
(``runs/ci.rst``).

Release 1.3 is built from its own commit, 7de8f39 (``git checkout 7de8f39``,
then ``make``), and signed off there by ``signoff/lsv.toml``, which this tree
keeps for release 1.3's layout in ``build/flow``.

Open: the testbench run ``bist_strobe_last`` fails on the new RTL and is kept
as a listed miss (``tb/README.rst``): it expects an overrun for a strobe under
``bist_mode`` on the edge that takes a packet's last beat, which the block
judges as after the packet, as it does without ``bist_mode``; the interface
description now names that edge. The unused spares leave 2.5% of the row
sites, around cluster c23, more than 30 um (at most 43.4 um) from an unused
AND2 or OR2. Still as in release 1.3: 27 of 30 and 17 of 20 mutants caught,
the macro clock lead's least value 39.0 ps, the sign-off's drc reading 111
of the die's 551 windows, the clock rule's wider spacing unjudged, and scan
capture neither simulated nor timed.

Release 1.3
-----------

Release 1.3 is the layout of commit ec46b17, a new all-layer layout of
release 1.2's function with spare cells for later metal-only fixes. The RTL
fix and the test cases of release 1.2 now stand in ``rtl/``, ``tb/``, ``tests/``
and ``model/``, so ``make`` builds them through the normal flow; the floorplan
keeps the frozen outline. Three port cases that release 1.2 left untested
are in the testbench, and their outcomes in the interface description: a
counter clear in the very cycle that a step, an overrun or a fallback is
counted (run ``clear_window``), ``bist_mode`` falling before a held current
packet resumes, and a configuration response waiting while ``bist_mode`` is
high (run ``bist_packet``). All pass.

The layout carries 40 clusters of 18 spare gates and scan flops, each with
its own tie-high and tie-low cell, 800 cells in all (1.26% of the placed
cells), so that every row site lies within 30 um of a spare of every type.
The specification's section Spare cells derives the mix, the grid, the tie
values and the choice of tied clocks for the spare flops; the integration
notes give the chip team the names and a cluster table. The global
placement stage creates them fixed and held from a generated table
(``flow/spare_clusters.tcl``, written by ``scripts/spare_grid.py`` from release
1.2's routing), and ``make check_spares`` holds the layout to the rules (in
``make signoff`` and in CI on the placed design), failing as it must on an
open spare input, a spare input on a functional net and a removed cluster.
The setup repair margins after the tree and after routing were raised to
25 and 15 ps, after the first layout with spares closed at +26.7 ps
(``runs/spares.rst``).

In one clean checkout with ``build/`` empty, ``make signoff SIGNOFF_FLAGS="-j 4
--record"`` built the layout to the GDS at ec46b17 and ended SIGNOFF PASS
(27 passed) with every project check passing. Setup is +48.7 ps (release
1.2 +45.3 ps), hold +9.4 ps, power 87.6 mW, functional IR drop 1.81% and
the BIST estimate 1.71%, with 1,190 hold buffers and insertion delay of
238.1 to 332.2 ps at the slow corner; the comparison with release 1.2 and
the causes of the three figures that fell by more than 5 ps are in
``runs/spares.rst``. In the same checkout ``make -k views check_views
check_views_bad`` built every view and passed every check, the Liberty arc at ``m_axis_tready`` that
releases 1.1 and 1.2 left 5.1 ps over the flat timing now 3.2 ps over and
within the check, so its pending row is closed; every bad copy failed as it
must. A clone of commit d6aa30c, which changes no layout input since ec46b17,
with that layout copied in, then ran ``signoff run signoff/lsv.toml
--release``: SIGNOFF PASS, 28 passed, the record's 20 figures matching. CI on a fresh clone of d6aa30c passed all 23 parts in 24 minutes
(``runs/ci.rst``).

Release 1.2 is built from its own commit, 9855b20 (``git checkout 9855b20``,
then ``make``, which rebuilds release 1.1's layout and applies the ECO).

Open: the sign-off's mutant draw still leaves 27 of 30 and 17 of 20
caught (``tb/README.rst`` and ``runs/eco.rst`` list the survivors). The macro
clock lead's least value is 39.0 ps at the slow corner, 1 ps under the lead
stage's aim of 40 ps, with hold met at every macro input. No ECO has been
tried on the spares yet, and the sign-off neither names nor times them, so
the project's spare check alone holds them. The sign-off does not judge the
clock rule's wider spacing, its drc reads 111 of the die's 551 windows by
default, and scan capture is neither simulated nor timed.

Release 1.2
-----------

Release 1.2 is the layout of commit 723b4c3, a functional ECO on the routed
database of release 1.1 for two faults against the interface description:
a strobe on the edge after the one that took the last step-data beat was
lost as an overrun, and a counter clear during a solve put 0 into that
step's packet header (the design review, rows R16 and R17). As the
specification's status asks, ``rtl/``, ``tb/``, ``tests/``, ``model/`` and the flow
stay as release 1.1 had them and rebuild its layout, which ``make`` checks
against the digests that release 1.1's sign-off read. The fix and its new
test cases are patches in ``eco/``, applied to a copy of the sources. The new
RTL is synthesized and compared with the released netlist register by
register, and ``eco/patch.tcl`` (computed by ``eco/eco_patch.py``) copies the
251 changed and 13 new registers' cones into the routed database and sweeps
569 dead cells. The layout stage places the new cells near their loads with
every start cell locked, routes the 1,509 touched nets again and repairs
only their paths (``eco/README.rst``, ``runs/eco.rst``). The new cases fail on
release 1.1's RTL with the recorded lines (``make eco_fails_base``) and pass
on the new RTL and the ECO'd netlist.

In one clean checkout with ``build/`` empty, ``make signoff SIGNOFF_FLAGS="-j 4
--record"`` built release 1.1's layout and the ECO to the GDS at 723b4c3 and
ended SIGNOFF PASS, with the ``[frozen]`` table (no change of ports, pins,
outline, clock tree or placement but the 19 sinks and 569 cells it names;
751 cells added, none resized or moved, 2,235 nets rerouted), ``equiv`` and
``rtl`` against the new RTL, and every project check passing. Setup is
+45.3 ps (release 1.1 +47.2 ps), hold +10.2 ps, power 87.3 mW, functional
IR drop 1.80% and the BIST estimate 1.70%; the comparison with release 1.1
is in ``runs/eco.rst``. ``make -k views check_views check_views_bad`` built every
view and passed every check but the one Liberty arc below, and every bad
copy failed as it must. A clone of commit 836f749, which changes no layout
input since 723b4c3, with that layout copied in, then ran ``signoff run
signoff/lsv.toml --release``: SIGNOFF PASS, 29 passed, the record's 20
figures matching. CI on a fresh clone of 836f749 passed all 22 parts in
26 minutes.

Open: the timing models' hold arc at ``m_axis_tready`` is still 5.1 ps over
the flat timing (model 173.4 ps, flat 168.3 ps) against the view check's
5 ps (``signoff/pending``). The ECO leaves three new survivors in the
sign-off's mutant draw (27 of 30 and 17 of 20 caught, against 28 and 19 in
release 1.1), all in the first sweep's wait for entries queued at
acceptance, which no legal port input can expose; the parser's unit bench
catches them (``runs/eco.rst``). The sign-off does not judge the clock rule's
wider spacing, its drc reads 111 of the die's 551 windows by default, and
scan capture is neither simulated nor timed.

Release 1.1
-----------

Release 1.1 is the layout of commit a430f23, with the RTL frozen at 6f3e2a2.
In one clean checkout with ``build/`` empty, ``make signoff SIGNOFF_FLAGS="-j 4
--record"`` built it to the GDS at a430f23 and ended SIGNOFF PASS, with every
project check passing. It closes the one item that release 1.0 left open,
the BIST IR estimate (3.02%, now 1.70%): rows that end at a macro's
keep-out get an M5 strap just inside the end, so that no rail end is fed
from one side only (``runs/rail-ends.rst``). On the way, the floorplan check
was found to read the macro halos wrongly: the rows had always kept 1 um
from every coefficient macro's pin edge, not the 3 um planned, so the plan
now says 1 um on every side and the check measures the rows. The hand-off
LEF now leaves its M9 supply pins open. The run records are
``runs/signoff.rst``, ``runs/rail-ends.rst``, ``runs/paths.rst`` and
``runs/handoff.rst``. A clone of commit 32fbe4d, which changes no layout input
since a430f23, with that layout copied in, then ran ``signoff run
signoff/lsv.toml --release``, which ended SIGNOFF PASS (28 passed, the
record's 20 figures matching), and ``make views check_views
check_views_bad``, in which every view was built and every check passed but
the one Liberty arc below (``views/README.rst``).

Open: the hand-off timing models' hold arc at ``m_axis_tready`` is 5.1 ps over
the flat timing at the slow corner, against the view check's 5 ps, because
the router's timer treats a gate whose inputs carry one signal differently
from the sign-off's (``signoff/pending``). The sign-off does not judge the
clock rule's wider spacing, its drc reads 111 of the die's 551 windows by
default, and scan capture is neither simulated nor timed.

Release 1.0 was the layout of commit 0aed6ae, signed off the same way with
the BIST IR estimate open.
