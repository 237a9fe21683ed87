# Lampasas-LSV link solver

Lampasas-LSV is the FP32 link solver of a real-time EMT simulation
accelerator. Every time step it takes 64 projected Thevenin voltages and a
matrix page index from the area-solver tiles, solves the dense 64-branch
link system by six to ten Gauss-Seidel/Jacobi sweeps in IEEE binary32, and
returns 64 link currents. It is one flat ASAP7 block, `lsv`, with 36 SRAM
macros, full scan and memory BIST. One layout, built for 1.2 GHz, is signed
off at two speed grades, the specification's 1.1 GHz (909 ps) and 1.2 GHz
(833 ps). The design is described in the Lampasas-LSV link solver
specification and its ports, packets and registers in the Lampasas-LSV
interface description, both under `doc/`.

![Routed layout](runs/route.png)

## Targets and measured results

Figures come from the runs named beside them, on the layout of commit
8705fd0 (release 1.6), built and signed off at both grades in four modes
(functional, BIST, scan shift and scan capture) by `make signoff` from a
clean checkout. The 1.1 GHz grade is judged by `signoff/lsv.toml` and the
1.2 GHz grade by `signoff/lsv-1g2.toml`, which keeps every limit of the
1.1 GHz grade except the period of the functional and BIST modes and their
port budgets, and scales the macro power with the clock. Scan shift and
capture run at the tester's 10 ns clock at both grades. Timing through the
macros rests on their typical-only views.

| Target | Specification | Measured at 1.1 GHz | Measured at 1.2 GHz | Source |
|---|---|---|---|---|
| Clock period, functional and BIST modes | 909 ps at 1.1 GHz, 833 ps at 1.2 GHz | 909 ps | 833 ps | sign-off clocks, record |
| Setup, every mode and corner | met | +91.6 ps | +53.3 ps | sign-off slack and corners |
| Hold, every mode and corner | met | +7.9 ps | +7.9 ps | sign-off slack and corners |
| Scan capture timing, 10 ns | met at both grades | setup +8,748.0 ps, hold +7.9 ps | setup +8,748.0 ps, hold +7.9 ps | sign-off slack, mode `capture` |
| Scan capture simulation, final netlist | every captured bit as the logic computes it | 64 patterns, 933,328 bits compared, 8,112 masked behind unknown macro read data, none wrong | the same netlist | `make capture_sim` |
| Test-control settling (`scan_en`, `scan_mode`) | within the test description's 2.5 ns before and 0.5 ns after an edge | 1.75 ns and 0.16 ns (`scan_en`, slow corner) | the same layout | `make check_test_controls` |
| Clock routing rule | twice the spacing on M2 to M7 | no clock shape under the rule away from pins; 15,497 taper shapes at pin access listed, 78 of them beyond the access stub | the same layout | `make check_clock_rule` |
| Port budgets, worst port path | external delays of 410, 455, 500, 320 and 450 ps at 1.1 GHz, the same shares of the period at 1.2 GHz (45.2%, 50.1%, 55.1%, 35.3% and 49.6%) | +91.6 ps (`m_axis_tready` in), input stream +109.1 ps | +53.3 ps (`m_axis_tready` in), input stream +66.5 ps | `make worst_paths` with `GRADE=1g1` or `GRADE=1g2` |
| Insertion delay, slow corner | at most 380 ps | 223.8 to 306.6 ps | 223.8 to 306.6 ps | `make check_clock` |
| Macro clock lead | about 50 ps | 40.2 to 56.7 ps slow, 19.7 to 44.1 ps fast | 40.2 to 56.7 ps slow, 19.7 to 44.1 ps fast | `make check_clock` |
| SLVT share | at most 28% of cells | 1.9% | 1.9% | `make check_vt` |
| Static IR drop, functional | at most 3%, with 3 mW for an active and 0.3 mW for an idle macro at 1.1 GHz, 3.3 mW and 0.33 mW at 1.2 GHz | 1.78% | 1.94% | sign-off ir |
| Static IR drop, BIST | at most 3%, macro power as above | 1.68% (estimate) | 1.84% (estimate) | `make check_ir_bist` |
| Power, functional workload | (none set) | 86.9 mW | 94.9 mW | sign-off power |
| Hold buffers | (none set) | 1,607 | 1,607 | `make hold_classes` |
| Scan chains | 16, lengths within 10 | 16 of 919 to 920 flops, flushed on the final netlist | 16 of 919 to 920 flops, flushed on the final netlist | `make scan_flush` |
| Cells at LANES = 4 | about 55,000, at most 110,000 | 55,035 synthesized, 63,324 placed (800 of them spares) | 55,035 synthesized, 63,324 placed (800 of them spares) | sign-off size, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1, die at most 52,430 um2 | 62.03%, 62.23% with the spares, die 288.954 x 181.440 um (52,428 um2) | 62.03%, 62.23% with the spares, die 288.954 x 181.440 um (52,428 um2) | `make check_floorplan`, sign-off goals |
| Spare cells | about 1%, every row site within 30 um of every type | 800 cells in 40 clusters (1.27%), all unused, farthest site 29.5 um | 800 cells in 40 clusters (1.27%), all unused, farthest site 29.5 um | `make check_spares` |
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | 6,204 | testbench workload run, sign-off bench (`runs/signoff.csv`) |
| Ten-sweep solve | 10,500 cycles | 10,300 | 10,300 | testbench workload run, sign-off bench |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | 10,245 | testbench bist run, RTL and final netlist |
| Line and branch coverage | 90% | 99.6%, 98.7% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | proved | sign-off equiv and rtl, `make equiv` |
| Router violations, DRC, LVS | none | none (drc: 62,076 stock markers, not judged) | none (drc: 62,076 stock markers, not judged) | sign-off drc and lvs, `make check_flow` |

The cycle counts are those of the RTL, so they hold at either clock.

## Releases

| Release | Layout commit | Change | Verdict |
|---|---|---|---|
| 1.0 | 0aed6ae | First closed layout of the frozen outline | SIGNOFF PASS, with the BIST IR estimate open |
| 1.1 | a430f23 | Rail-end straps, which bring the BIST IR estimate from 3.02% to 1.70% | SIGNOFF PASS |
| 1.2 | 723b4c3 | Functional ECO on release 1.1 for two faults against the interface description | SIGNOFF PASS |
| 1.3 | ec46b17 | New layout of release 1.2's function with 800 spare cells | SIGNOFF PASS |
| 1.4 | 4ab366c | Metal-only ECO of release 1.3 on two spare cells, a strobe refused under `bist_mode` no longer an overrun | SIGNOFF PASS |
| 1.5 | 256bca0 | 1.2 GHz speed grade, one layout signed off at both grades, release 1.4's function in the main sources | SIGNOFF PASS at both grades, every project check passing; release runs PASS at both grades |
| 1.6 | 8705fd0 | Scan capture timed as a fourth mode and simulated on the final netlist, a clock rule the kit can draw, measured with the test-control trees | SIGNOFF PASS at both grades in four modes, every project check passing; release runs PASS at both grades |

Each release's change, runs and open items are given in `doc/releases.rst`.

## Open

- The testbench run `bist_strobe_last` fails on the RTL and is kept as a
  listed miss (`tests/misses.txt`, `tb/README.rst`). It expects an overrun
  for a strobe under `bist_mode` on the edge that takes a packet's last
  beat, which the block judges as after the packet, as it does without
  `bist_mode`. The interface description names that edge.
- The sign-off's mutant draw leaves survivors (`tb/README.rst` and
  `runs/eco.rst` list them).
- The sign-off neither names nor times the spare cells, so the project's
  spare check alone holds them.
- The sign-off does not judge the clock rule's wider spacing, which the
  project's clock rule check measures, and its drc reads 111 of the die's
  551 windows by default.
- Stuck-at fault coverage is not measured, since no fault simulator is
  installed, and the block comes with no production scan patterns. Capture
  at the functional clock is not supported.
- The capture simulation has no delays, and in its 64 patterns 100 flops
  only ever captured 0 (`tests/capture/README.rst`).
- The clock nets keep the least width, because the kit's width table allows
  no doubled width on M3 to M7. Their crosstalk is not analysed.
- The `scan_en` tree is 19 cells deep and holds a clock inverter, since
  repair buffered it for slew and load only. It settles in 1.75 ns at the
  slow corner, which the test description allows for.
- One set of timing models serves both grades. The models written from
  the 1.2 GHz constraints were compared with the 1.1 GHz ones on the first
  layout only (fb864a1), where they were equal (`views/README.rst`).
- Against release 1.5 the layout has 292 more hold buffers, all added by
  the hold repair after global routing, which sees the clock nets under
  their new rule, and setup at both grades is 7.7 ps lower, on the same
  `m_axis_tready` path, and the sign-off's drc gives 1,063 more stock
  markers. None of these is traced further (`runs/capture.rst`).
  Release 1.5 had 125 more hold buffers and 232 more stock drc markers than
  release 1.4, also untraced.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
testbench and its listed miss, mutants, coverage, the four-state reset
check, the unit benches, the vector copy checker, the whole flow through the
GDS, the floorplan, spare, flow, clock, Vt, collar, scan and document-table
checks, the scan capture simulation, the test-control settling check, the
clock rule check, `signoff run --early` on the placed design and the clock
check at both grades, and equivalence of the final netlist with the RTL.

`make` rebuilds every result from the committed files. `make signoff`
builds through the GDS and runs the whole sign-off at both grades side by
side, on `signoff/lsv.toml` for 1.1 GHz and `signoff/lsv-1g2.toml` for
1.2 GHz. It then runs the project's checks of the targets that the sign-off
does not measure. The checks that depend on the period (flow, clock, BIST
IR drop, worst paths and hold buffers) run once for each grade, with
`GRADE=1g1` or `GRADE=1g2`, and the others once. A single check is run at a
grade as, for example, `make check_clock GRADE=1g2`, and `GRADE` is `1g1`
when it is not given. The periods and port budgets of both grades are set in
`constraints/grade.tcl`. Only SIGNOFF PASS counts as signed off.

`make misses` holds the listed miss `bist_strobe_last`. It simulates that
run on the RTL and fails unless the run fails with exactly the lines of
`tests/misses.txt`. `make views check_views` builds the hand-off views (GDS,
LEF, Liberty, netlists, SPEF, SDC) and checks each one (`views/README.rst`).
The test description, the integration notes and the release notes are
under `doc/`.

The ECO stages in `eco/` are tools that the Makefile no longer includes
(`eco/README.rst`). Release 1.4 is built from its own commit. Check out
2709688 and run `make signoff`. Release 1.5's layout is built from 400917b
in the same way.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, `patch` (for the ECO tools),
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/`, which also gives their versions and which tool runs each step.

The block is flat, so flat timing across a hierarchy does not apply.
