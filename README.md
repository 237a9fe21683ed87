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
