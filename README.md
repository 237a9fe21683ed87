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

![Placed layout](runs/placement.png)

## Targets and measured results

Figures come from the runs named beside them (see `runs/`). Timing figures
rest on the macros' typical-only views and are estimates. The design is not
signed off: no whole sign-off run has been made yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | testbench workload run |
| Ten-sweep solve | 10,500 cycles | 10,300 | testbench workload run |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | testbench bist run |
| Cells at LANES = 4 | about 80,000 | 52,551 synthesized | `runs/synthesis-trial.rst`, RTL 04db1a1 |
| Starting utilization, outline | 62%, 1.6:1 | 62.00%, 279.67 x 174.96 um | `runs/placement.rst` |
| Placed setup slack, slow corner, ideal clocks | within 45 ps of 909 ps | -9.43 ps | `runs/placement-repair.rst` |
| SLVT share | at most 28% of cells | 12.6% at placement | `runs/placement-repair.rst` |
| Scan chains | 16, lengths within 10 | 16 of 732 and 733 flops | `runs/placement.rst` |
| Insertion delay, slow corner | at most 380 ps | 385 to 411 ps, first tree (not met) | `runs/route.rst` |
| Line and branch coverage | 90% | 99.6%, 98.4% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 17 of 20 | sign-off mutants |
| Equivalence, placed netlist against RTL | proved | proved | `runs/equivalence.rst` |
| Static IR drop, routing, DRC, LVS, hold at FF | per specification | not run yet | |

Open items stand in `signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. `make` rebuilds every
result from the committed files into `build/`. `make signoff` runs the whole
sign-off.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, which
also gives their versions and which tool runs each step.

The block is flat, so flat timing across a hierarchy does not apply.
