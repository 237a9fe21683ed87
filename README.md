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

## Release 1.0

Release 1.0 is the layout of commit 0aed6ae, with the RTL frozen at 6f3e2a2.
In one clean checkout with `build/` empty, `make signoff SIGNOFF_FLAGS="-j 4
--record"` built it to the GDS at 0aed6ae and ended SIGNOFF PASS. The same
checkout, brought forward to commits that change records and documents but
no input of the layout (its stages were not redone), then ran `make views
check_views check_views_bad`, which passed, and `signoff run
signoff/lsv.toml --release` at commit 9cdd0d9, which ended SIGNOFF PASS
(28 passed, the record's 20 figures matching). The run records are
`runs/signoff.rst`, `runs/closure.rst`, `runs/paths.rst` and
`runs/handoff.rst`.

Closed in this release: the frozen outline as a goal, the macro clock lead,
the scan order by leaf clock net (hold buffers from 5,755 to 1,400), the
clock nets' double width and spacing rule, the hand-off views with their
checks, and the test and integration descriptions. Open: the project's BIST
IR estimate is 3.02% against the 3% limit (`signoff/pending`). The sign-off
does not judge the clock rule's wider spacing, its drc reads 111 of the
die's 551 windows by default, and scan capture is neither simulated nor
timed.

## Targets and measured results

Figures come from the runs named beside them (see `runs/`), on the layout
of commit 0aed6ae, built and signed off by `make signoff` from a clean
checkout with the RTL frozen at 6f3e2a2 (the specification, section Status).
The whole sign-off passes on that layout (SIGNOFF PASS, all three modes).
Timing through the macros rests on their typical-only views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | testbench workload run |
| Ten-sweep solve | 10,500 cycles | 10,300 | testbench workload run |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | testbench bist run, RTL and final netlist |
| Cells at LANES = 4 | about 55,000, at most 110,000 | 54,715 synthesized, 62,387 routed | sign-off size, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1, die at most 52,430 um2 | 62.00%, core 284.634 x 177.120 um, die 288.954 x 181.440 um (52,428 um2) | floorplan log, sign-off goals |
| Insertion delay, slow corner | at most 380 ps | 262.9 to 353.7 ps | `make check_clock` |
| Macro clock lead | about 50 ps | 44.6 to 65.0 ps slow, 27.8 to 42.4 ps fast | `make check_clock`, `runs/closure.rst` |
| Hold buffers | (none set) | 1,400, down from 5,755 | `make hold_classes`, `runs/closure.rst` |
| SLVT share | at most 28% of cells | 1.3% | `make check_vt` |
| Scan chains | 16, lengths within 10 | 16 of 918 and 919 flops, flushed on the final netlist | `make scan_flush` |
| Setup and hold, all modes and corners | met | +35.9 ps, +9.8 ps | `runs/signoff.rst`, `runs/paths.rst` |
| Router violations, DRC, LVS | none | none | `runs/signoff.rst` |
| Static IR drop, functional | at most 3% | 1.78% | sign-off ir |
| Static IR drop, BIST | at most 3% | 3.02% (estimate, open) | `make check_ir_bist` |
| Line and branch coverage | 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | sign-off equiv, `make equiv` |

Open items stand in `signoff/pending`: the BIST IR estimate is 3.02%
against the 3% limit by the north-west corner of lane 0's west stack, and its
cause is not yet found.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, mutants, coverage, the four-state reset check, the unit benches,
the vector copy checker, the whole flow through the GDS, the flow,
floorplan, clock, Vt, collar, scan and document-table checks, `signoff run
--early` on the placed design and equivalence of the final netlist. `make` rebuilds every result from the committed files into
`build/`. `make signoff` builds through the GDS, runs the whole sign-off and
then every project check of a target that the sign-off does not measure.
`make views check_views` builds the hand-off views (GDS, LEF, Liberty,
netlists, SPEF, SDC) into `build/views/` and checks each one (`views/`).
The test description and the integration notes are under `doc/`.
Only SIGNOFF PASS counts as signed off.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, which
also gives their versions and which tool runs each step.

The block is flat, so flat timing across a hierarchy does not apply.
