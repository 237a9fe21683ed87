# Lampasas-LSV link solver

Lampasas-LSV is the FP32 link solver of a real-time EMT simulation
accelerator. Every time step it takes 64 projected Thevenin voltages and a
matrix page index from the area-solver tiles, solves the dense 64-branch
link system by six to ten Gauss-Seidel/Jacobi sweeps in IEEE binary32, and
returns 64 link currents. It is one flat ASAP7 block, `lsv`, at 1.1 GHz
(909 ps), with 36 SRAM macros, full scan and memory BIST. The design is
described in the Lampasas-LSV link solver specification and its ports,
packets and registers in the Lampasas-LSV interface description, both under
`doc/`.

![Routed layout](runs/route.png)

## Release 1.4

Release 1.4 is the layout of commit 4ab366c, a metal-only ECO on release
1.3's routed database: a strobe refused while `bist_mode` is 1 is now
ignored, not counted as an overrun, unless a solve or its current packet is
under way, so a memory test run while the tiles keep their strobes leaves no
error flag (the interface description, The step strobe; the design review,
row R21). As the specification's status asks, `rtl/`, `tb/`, `tests/`,
`model/` and the flow stay as release 1.3 has them, and `make` rebuilds
release 1.3's layout and checks it against the digests that its sign-off
read (`eco/base.sha256`). The RTL change and the new test cases are patches
in `eco/`, applied to a copy of the sources. `eco/spare_patch.py` maps the
change onto spare cells: it found that the net `_058644_`, read only by the
overrun counter and flag, can carry the whole change, and drives its five
readers through an AND2 and an OR2 of cluster c23 instead (`eco/patch.tcl`,
`eco/spares_used.csv`). The layout stage routes only the seven nets whose
pins change, with every other wire held as it was, and splices them into
release 1.3's DEF. No cell is added, removed, moved or resized, and twelve
masks change, M2 to M7 and V1 to V6 (`make eco_layers`). The new run
`bist_strobe` fails on release 1.3's RTL with the recorded lines (`make
eco_fails_base`) and passes on the new RTL and the ECO'd netlist
(`eco/README.rst`, `runs/metal-eco.rst`).

In one clean checkout with `build/` empty, `make signoff SIGNOFF_FLAGS="-j 4
--record"` rebuilt release 1.3, checked it, built the ECO to the GDS at
4ab366c and ended SIGNOFF PASS on `signoff/lsv-eco.toml`, the ECO's own
configuration with the same limits, with every project check passing. Its
`[frozen]` table keeps release 1.3's ports, pins, pin order, outline, clock
tree, placement and base layers, with M8, M9, V7 and V8 held, and its goals
hold cells added, removed, moved and resized at 0 (7 nets rerouted). Setup
is +48.8 ps, hold +9.4 ps, power 87.6 mW, functional IR drop 1.81% and the
BIST estimate 1.71%, each within 0.2 ps or 0.01 points of release 1.3; the
paths through the cut lost 65 ps and keep 111 ps. The spare check holds both
used spares to their list and the other 718 to every rule. In the same
checkout `make -k views check_views check_views_bad` built every view from
the ECO'd layout, passed every check and saw every bad copy fail. A clone
of commit 2709688, which changes no layout input since 4ab366c, with that
layout copied in, then ran `signoff run signoff/lsv-eco.toml --release`:
SIGNOFF PASS, 29 passed, frozen, goals and the record's 20 figures among
them. CI on a fresh clone of 2709688 passed all 26 parts in 24 minutes
(`runs/ci.rst`).

Release 1.3 is built from its own commit, 7de8f39 (`git checkout 7de8f39`,
then `make`), and signed off there by `signoff/lsv.toml`, which this tree
keeps for release 1.3's layout in `build/flow`.

Open: the testbench run `bist_strobe_last` fails on the new RTL and is kept
as a listed miss (`tb/README.rst`): it expects an overrun for a strobe under
`bist_mode` on the edge that takes a packet's last beat, which the block
judges as after the packet, as it does without `bist_mode`; the interface
description now names that edge. The unused spares leave 2.5% of the row
sites, around cluster c23, more than 30 um (at most 43.4 um) from an unused
AND2 or OR2. Still as in release 1.3: 27 of 30 and 17 of 20 mutants caught,
the macro clock lead's least value 39.0 ps, the sign-off's drc reading 111
of the die's 551 windows, the clock rule's wider spacing unjudged, and scan
capture neither simulated nor timed.

## Release 1.3

Release 1.3 is the layout of commit ec46b17, a new all-layer layout of
release 1.2's function with spare cells for later metal-only fixes. The RTL
fix and the test cases of release 1.2 now stand in `rtl/`, `tb/`, `tests/`
and `model/`, so `make` builds them through the normal flow; the floorplan
keeps the frozen outline. Three port cases that release 1.2 left untested
are in the testbench, and their outcomes in the interface description: a
counter clear in the very cycle that a step, an overrun or a fallback is
counted (run `clear_window`), `bist_mode` falling before a held current
packet resumes, and a configuration response waiting while `bist_mode` is
high (run `bist_packet`). All pass.

The layout carries 40 clusters of 18 spare gates and scan flops, each with
its own tie-high and tie-low cell, 800 cells in all (1.26% of the placed
cells), so that every row site lies within 30 um of a spare of every type.
The specification's section Spare cells derives the mix, the grid, the tie
values and the choice of tied clocks for the spare flops; the integration
notes give the chip team the names and a cluster table. The global
placement stage creates them fixed and held from a generated table
(`flow/spare_clusters.tcl`, written by `scripts/spare_grid.py` from release
1.2's routing), and `make check_spares` holds the layout to the rules (in
`make signoff` and in CI on the placed design), failing as it must on an
open spare input, a spare input on a functional net and a removed cluster.
The setup repair margins after the tree and after routing were raised to
25 and 15 ps, after the first layout with spares closed at +26.7 ps
(`runs/spares.rst`).

In one clean checkout with `build/` empty, `make signoff SIGNOFF_FLAGS="-j 4
--record"` built the layout to the GDS at ec46b17 and ended SIGNOFF PASS
(27 passed) with every project check passing. Setup is +48.7 ps (release
1.2 +45.3 ps), hold +9.4 ps, power 87.6 mW, functional IR drop 1.81% and
the BIST estimate 1.71%, with 1,190 hold buffers and insertion delay of
238.1 to 332.2 ps at the slow corner; the comparison with release 1.2 and
the causes of the three figures that fell by more than 5 ps are in
`runs/spares.rst`. In the same checkout `make -k views check_views
check_views_bad` built every view and passed every check, the Liberty arc at `m_axis_tready` that
releases 1.1 and 1.2 left 5.1 ps over the flat timing now 3.2 ps over and
within the check, so its pending row is closed; every bad copy failed as it
must. A clone of commit d6aa30c, which changes no layout input since ec46b17,
with that layout copied in, then ran `signoff run signoff/lsv.toml
--release`: SIGNOFF PASS, 28 passed, the record's 20 figures matching. CI on a fresh clone of d6aa30c passed all 23 parts in 24 minutes
(`runs/ci.rst`).

Release 1.2 is built from its own commit, 9855b20 (`git checkout 9855b20`,
then `make`, which rebuilds release 1.1's layout and applies the ECO).

Open: the sign-off's mutant draw still leaves 27 of 30 and 17 of 20
caught (`tb/README.rst` and `runs/eco.rst` list the survivors). The macro
clock lead's least value is 39.0 ps at the slow corner, 1 ps under the lead
stage's aim of 40 ps, with hold met at every macro input. No ECO has been
tried on the spares yet, and the sign-off neither names nor times them, so
the project's spare check alone holds them. The sign-off does not judge the
clock rule's wider spacing, its drc reads 111 of the die's 551 windows by
default, and scan capture is neither simulated nor timed.

## Release 1.2

Release 1.2 is the layout of commit 723b4c3, a functional ECO on the routed
database of release 1.1 for two faults against the interface description:
a strobe on the edge after the one that took the last step-data beat was
lost as an overrun, and a counter clear during a solve put 0 into that
step's packet header (the design review, rows R16 and R17). As the
specification's status asks, `rtl/`, `tb/`, `tests/`, `model/` and the flow
stay as release 1.1 had them and rebuild its layout, which `make` checks
against the digests that release 1.1's sign-off read. The fix and its new
test cases are patches in `eco/`, applied to a copy of the sources. The new
RTL is synthesized and compared with the released netlist register by
register, and `eco/patch.tcl` (computed by `eco/eco_patch.py`) copies the
251 changed and 13 new registers' cones into the routed database and sweeps
569 dead cells. The layout stage places the new cells near their loads with
every start cell locked, routes the 1,509 touched nets again and repairs
only their paths (`eco/README.rst`, `runs/eco.rst`). The new cases fail on
release 1.1's RTL with the recorded lines (`make eco_fails_base`) and pass
on the new RTL and the ECO'd netlist.

In one clean checkout with `build/` empty, `make signoff SIGNOFF_FLAGS="-j 4
--record"` built release 1.1's layout and the ECO to the GDS at 723b4c3 and
ended SIGNOFF PASS, with the `[frozen]` table (no change of ports, pins,
outline, clock tree or placement but the 19 sinks and 569 cells it names;
751 cells added, none resized or moved, 2,235 nets rerouted), `equiv` and
`rtl` against the new RTL, and every project check passing. Setup is
+45.3 ps (release 1.1 +47.2 ps), hold +10.2 ps, power 87.3 mW, functional
IR drop 1.80% and the BIST estimate 1.70%; the comparison with release 1.1
is in `runs/eco.rst`. `make -k views check_views check_views_bad` built every
view and passed every check but the one Liberty arc below, and every bad
copy failed as it must. A clone of commit 836f749, which changes no layout
input since 723b4c3, with that layout copied in, then ran `signoff run
signoff/lsv.toml --release`: SIGNOFF PASS, 29 passed, the record's 20
figures matching. CI on a fresh clone of 836f749 passed all 22 parts in
26 minutes.

Open: the timing models' hold arc at `m_axis_tready` is still 5.1 ps over
the flat timing (model 173.4 ps, flat 168.3 ps) against the view check's
5 ps (`signoff/pending`). The ECO leaves three new survivors in the
sign-off's mutant draw (27 of 30 and 17 of 20 caught, against 28 and 19 in
release 1.1), all in the first sweep's wait for entries queued at
acceptance, which no legal port input can expose; the parser's unit bench
catches them (`runs/eco.rst`). The sign-off does not judge the clock rule's
wider spacing, its drc reads 111 of the die's 551 windows by default, and
scan capture is neither simulated nor timed.

## Release 1.1

Release 1.1 is the layout of commit a430f23, with the RTL frozen at 6f3e2a2.
In one clean checkout with `build/` empty, `make signoff SIGNOFF_FLAGS="-j 4
--record"` built it to the GDS at a430f23 and ended SIGNOFF PASS, with every
project check passing. It closes the one item that release 1.0 left open,
the BIST IR estimate (3.02%, now 1.70%): rows that end at a macro's
keep-out get an M5 strap just inside the end, so that no rail end is fed
from one side only (`runs/rail-ends.rst`). On the way, the floorplan check
was found to read the macro halos wrongly: the rows had always kept 1 um
from every coefficient macro's pin edge, not the 3 um planned, so the plan
now says 1 um on every side and the check measures the rows. The hand-off
LEF now leaves its M9 supply pins open. The run records are
`runs/signoff.rst`, `runs/rail-ends.rst`, `runs/paths.rst` and
`runs/handoff.rst`. A clone of commit 32fbe4d, which changes no layout input
since a430f23, with that layout copied in, then ran `signoff run
signoff/lsv.toml --release`, which ended SIGNOFF PASS (28 passed, the
record's 20 figures matching), and `make views check_views
check_views_bad`, in which every view was built and every check passed but
the one Liberty arc below (`views/README.rst`).

Open: the hand-off timing models' hold arc at `m_axis_tready` is 5.1 ps over
the flat timing at the slow corner, against the view check's 5 ps, because
the router's timer treats a gate whose inputs carry one signal differently
from the sign-off's (`signoff/pending`). The sign-off does not judge the
clock rule's wider spacing, its drc reads 111 of the die's 551 windows by
default, and scan capture is neither simulated nor timed.

Release 1.0 was the layout of commit 0aed6ae, signed off the same way with
the BIST IR estimate open.

## Targets and measured results

Figures come from the runs named beside them (see `runs/`), on the layout
of commit 4ab366c (release 1.4, the metal-only ECO of release 1.3), built
and signed off by `make signoff` from a clean checkout. The whole sign-off
passes on that layout (SIGNOFF PASS, all three modes). Timing through the macros rests on their typical-only
views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | testbench workload run |
| Ten-sweep solve | 10,500 cycles | 10,300 | testbench workload run |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | testbench bist run, RTL and final netlist |
| Cells at LANES = 4 | about 55,000, at most 110,000 | 54,695 synthesized from release 1.4's RTL, 63,517 placed (800 of them spares) | sign-off size, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1, die at most 52,430 um2 | 61.99%, 62.20% with the spares, core 284.634 x 177.120 um, die 288.954 x 181.440 um (52,428 um2) | `make check_floorplan`, sign-off goals |
| Spare cells | about 1%, every row site within 30 um of every type | 800 cells in 40 clusters (1.26%), farthest site 29.5 um; 2 used by release 1.4, whose unused spares leave 2.5% of the sites up to 43.4 um from an AND2 or OR2 | `make check_spares_eco`, `runs/metal-eco.rst` |
| Insertion delay, slow corner | at most 380 ps | 238.1 to 332.3 ps | `make check_clock` |
| Macro clock lead | about 50 ps | 39.0 to 79.0 ps slow, 22.3 to 61.3 ps fast | `make check_clock`, `runs/metal-eco.rst` |
| Hold buffers | (none set) | 1,190 | `make hold_classes` |
| SLVT share | at most 28% of cells | 1.3% | `make check_vt` |
| Scan chains | 16, lengths within 10 | 16 of 919 to 920 flops, flushed on the final netlist | `make scan_flush` |
| Setup and hold, all modes and corners | met | +48.8 ps, +9.4 ps | `runs/signoff.rst`, `runs/metal-eco.rst` |
| Router violations, DRC, LVS | none | none | `runs/signoff.rst` |
| Static IR drop, functional | at most 3% | 1.81% | sign-off ir |
| Static IR drop, BIST | at most 3% | 1.71% (estimate) | `make check_ir_bist` |
| Line and branch coverage | 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | sign-off equiv and rtl, `make equiv` |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, mutants, coverage, the four-state reset check, the unit benches,
the vector copy checker, release 1.4's new cases on release 1.3's RTL and
its listed miss, the whole flow and the ECO through the GDS, the floorplan,
spare, flow, clock, Vt, collar, scan and document-table checks, `signoff
run --early` on the placed design and equivalence of the final netlist with
the RTL. `make` rebuilds every result from the committed files into
`build/`. `make signoff` builds through the GDS, runs the whole sign-off and
then every project check of a target that the sign-off does not measure.
`make views check_views` builds the hand-off views (GDS, LEF, Liberty,
netlists, SPEF, SDC) into `build/views/` and checks each one (`views/`).
The test description and the integration notes are under `doc/`. The ECO
stages (`eco/eco.mk`) build release 1.4 on release 1.3's rebuilt layout,
and `make eco_layers` lists the masks that it changed.
Only SIGNOFF PASS counts as signed off.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, `patch` (for the ECO stages), and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, which
also gives their versions and which tool runs each step.

The block is flat, so flat timing across a hierarchy does not apply.
