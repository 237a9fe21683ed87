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
of commit ec9ae74 with the RTL frozen at 6f3e2a2 (the specification,
section Status). The whole sign-off passes on that layout (SIGNOFF PASS, all
three modes). Timing through the macros rests on their typical-only views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | testbench workload run |
| Ten-sweep solve | 10,500 cycles | 10,300 | testbench workload run |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | testbench bist run |
| Cells at LANES = 4 | about 80,000 | 54,751 synthesized, 66,709 routed | synthesis log, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1 | 62.00%, core 284.634 x 177.120 um, die 288.954 x 181.440 um | floorplan log |
| Insertion delay, slow corner | at most 380 ps | 312.3 to 339.7 ps | `make check_clock`, `runs/route.rst` |
| Macro clock lead | about 50 ps | -9.5 to +3.8 ps (open) | `make check_clock` |
| SLVT share | at most 28% of cells | 1.2% | `make check_vt` |
| Scan chains | 16, lengths within 10 | 16 of 918 and 919 flops, flushed on the final netlist | `make scan_flush` |
| Setup and hold, all modes and corners | met | +39.5 ps, +9.0 ps | `runs/signoff.rst` |
| Router violations, DRC, LVS | none | none | `runs/signoff.rst` |
| Static IR drop, functional and BIST | at most 3% | 1.78%, 2.30% | sign-off ir, `make check_ir_bist` |
| Line and branch coverage | 90% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | `make equiv` |

Open items stand in `signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, mutants, coverage, the four-state reset check, the unit benches,
the whole flow through the GDS, the flow, floorplan, clock, Vt, collar and
scan checks, `signoff run --early` on the placed design and equivalence of
the final netlist. `make` rebuilds every result from the committed files into
`build/`. `make signoff` builds through the GDS, runs the whole sign-off and
then every project check of a target that the sign-off does not measure.
Only SIGNOFF PASS counts as signed off.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, which
also gives their versions and which tool runs each step.

The block is flat, so flat timing across a hierarchy does not apply.
