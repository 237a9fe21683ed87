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
e32a5ef (release 1.7), built and signed off at both grades in four modes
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
| Setup, every mode and corner | met | +79.1 ps | +39.5 ps | sign-off slack and corners |
| Hold, every mode and corner | met | +11.1 ps | +11.1 ps | sign-off slack and corners |
| Scan capture timing, 10 ns | met at both grades | setup +8,724.0 ps, hold +11.1 ps | setup +8,724.0 ps, hold +11.1 ps | sign-off slack, mode `capture` |
| Scan capture simulation, final netlist | every captured bit as the logic computes it | 64 patterns, 976,940 bits compared, 9,556 masked behind unknown macro read data, none wrong | the same netlist | `make capture_sim` |
| Test-control settling (`scan_en`, `scan_mode`) | within the test description's 2.5 ns before and 0.5 ns after an edge | 1.26 ns and 0.24 ns (`scan_en`, slow corner) | the same layout | `make check_test_controls` |
| Clock routing rule | twice the spacing on M2 to M7 | no clock shape under the rule away from pins; 17,109 taper shapes at pin access listed, 59 of them beyond the access stub | the same layout | `make check_clock_rule` |
| Port budgets, worst port path | external delays of 410, 455, 500, 320 and 450 ps at 1.1 GHz, the same shares of the period at 1.2 GHz (45.2%, 50.1%, 55.1%, 35.3% and 49.6%) | +79.1 ps (`m_axis_tready` in), input stream +82.0 ps | +39.5 ps (input stream, `s_axis_tdata` in), `m_axis_tready` +40.7 ps | `make worst_paths` with `GRADE=1g1` or `GRADE=1g2` |
| Insertion delay, slow corner | at most 380 ps | 246.8 to 332.2 ps | 246.8 to 332.2 ps | `make check_clock` |
| Macro clock lead | about 50 ps | 36.2 to 66.3 ps slow, 18.8 to 43.6 ps fast | 36.2 to 66.3 ps slow, 18.8 to 43.6 ps fast | `make check_clock` |
| SLVT share | at most 28% of cells | 2.0% | 2.0% | `make check_vt` |
| Static IR drop, functional | at most 3%, with 3 mW for an active and 0.3 mW for an idle macro at 1.1 GHz, 3.3 mW and 0.33 mW at 1.2 GHz | 1.74% | 1.90% | sign-off ir |
| Static IR drop, BIST | at most 3%, macro power as above | 1.91% (estimate) | 2.08% (estimate) | `make check_ir_bist` |
| Power, functional workload, solve window | at most 71.0 mW at 1.1 GHz and 77.5 mW at 1.2 GHz (release 1.6 less 18%) | 68.7 mW | 75.1 mW | sign-off power and goals |
| Power between steps, quiet window | (a figure, no limit) | 17.6 mW | 19.3 mW | `make power_idle` |
| Hold buffers | (none set) | 1,533 | 1,533 | `make hold_classes` |
| Scan chains | 16, lengths within 10 | 16 of 963 to 964 flops, flushed on the final netlist | 16 of 963 to 964 flops, flushed on the final netlist | `make scan_flush` |
| Cells at LANES = 4 | about 55,000, at most 110,000 | 56,470 synthesized, 64,529 placed (800 of them spares) | 56,470 synthesized, 64,529 placed (800 of them spares) | sign-off size, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1, die at most 52,430 um2 | 62.55%, 62.76% with the spares, die 288.954 x 181.440 um (52,428 um2) | 62.55%, 62.76% with the spares, die 288.954 x 181.440 um (52,428 um2) | `make check_floorplan`, sign-off goals |
| Spare cells | about 1%, every row site within 30 um of every type | 800 cells in 40 clusters (1.24%), all unused, farthest site 29.5 um | 800 cells in 40 clusters (1.24%), all unused, farthest site 29.5 um | `make check_spares` |
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | 6,204 | testbench workload run, sign-off bench (`runs/signoff.csv`) |
| Ten-sweep solve | 10,500 cycles | 10,300 | 10,300 | testbench workload run, sign-off bench |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | 10,245 | testbench bist run, RTL and final netlist |
| Line and branch coverage | 90% | 99.6%, 98.7% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | proved | sign-off equiv and rtl, `make equiv` |
| Router violations, DRC, LVS | none | none (drc: 64,620 stock markers, not judged) | none (drc: 64,620 stock markers, not judged) | sign-off drc and lvs, `make check_flow` |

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
| 1.7 | e32a5ef | Power 21% lower: a clock gate for each coefficient macro, one read for most coefficient words, gated packer registers; power goals | SIGNOFF PASS at both grades in four modes with the power goals; every project check passing but the views' Liberty check (one hold arc 5.1 ps over its 5 ps tolerance); release runs PASS at both grades |

Each release's change, runs and open items are given in `doc/releases.rst`.

## Open

- The testbench run `bist_strobe_last` fails on the RTL and is kept as a
  listed miss (`tests/misses.txt`, `tb/README.rst`). It expects an overrun
  for a strobe under `bist_mode` on the edge that takes a packet's last
  beat, which the block judges as after the packet, as it does without
  `bist_mode`. The interface description names that edge.
- The sign-off's mutant draw leaves five survivors (`tb/README.rst`). Two
  of them, in the parser's wait for entries queued at acceptance, change
  the currents when a `bist_mode` pulse keeps a write's last words queued
  at the strobe, a case that the locked testbench does not have; the
  parser's unit test `queued` catches all three of the parser's.
- The hand-off models' check (`check_view_liberty`) fails on the hold arc
  at `m_axis_tready` at the slow corner, 5.1 ps over the flat timing against
  a tolerance of 5.0 ps, in every mode and at both grades: the data pass an
  `AO32` with two inputs on one net, which the router's timer, that writes
  the models, joins (`views/README.rst`, and the project's row in
  `signoff/pending`). The model asks for the more hold. Every other view
  check passes.
- The sign-off neither names nor times the spare cells, so the project's
  spare check alone holds them.
- The sign-off does not judge the clock rule's wider spacing, which the
  project's clock rule check measures, and its drc reads 111 of the die's
  551 windows by default. Its stock drc markers rose from 62,076 to 64,620
  against release 1.6, not traced.
- Stuck-at fault coverage is not measured, since no fault simulator is
  installed, and the block comes with no production scan patterns. Capture
  at the functional clock is not supported.
- The capture simulation has no delays, and in its 64 patterns 96 flops
  only ever captured one value (`tests/capture/README.rst`).
- The clock nets keep the least width, because the kit's width table allows
  no doubled width on M3 to M7. Their crosstalk is not analysed.
- The `scan_en` tree is 19 cells deep and holds a clock inverter, since
  repair buffered it for slew and load only. It settles in 1.26 ns at the
  slow corner, which the test description allows for.
- Setup at 1.2 GHz is 39.5 ps against release 1.6's 53.3 ps. The worst
  paths run from `m_axis_tready` and `s_axis_tdata` to registers whose D
  pins carry hold buffers for the ports' short paths, which delay the long
  paths too. The trial layouts of this release gave between 28 and 70 ps
  on these paths (the power recovery record, section Setup and DRC).
- Most scan-in hop hold buffers (537 of 1,533) sit between clock-gate
  domains. A chain order that crosses from a later domain into an earlier
  one was not tried.
- Two coefficient words a row on average are read twice, one in an even
  local row and three in an odd one (0.37 mW).
- The macro clock lead ranges from 36.2 ps to 66.3 ps at the slow corner
  around its design figure of 50 ps. Three macros stay under the flow's
  40 ps (36.2 to 38.6 ps), since the tree levels that their gates can hang
  on give no nearer lead; on a trial layout of this release one more
  level changed nothing.
- The wire length rose from 575,790 to 657,640 um, about what the reuse
  path's 1,024 read-data wires a layout (the odd half of eight macros a
  lane) take along the 80 um stacks. It was not measured net by net.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
testbench and its listed miss, mutants, coverage, the four-state reset
check, the unit benches, the vector copy checker, the whole flow through the
GDS, the floorplan, spare, flow, clock, Vt, collar, scan and document-table
checks, the scan capture simulation, the test-control settling check, the
clock rule check, the coefficient macro clock monitor, `signoff run
--early` on the placed design and the clock check at both grades, and
equivalence of the final netlist with the RTL.

`make` rebuilds every result from the committed files. `make signoff`
builds through the GDS and runs the whole sign-off at both grades side by
side, on `signoff/lsv.toml` for 1.1 GHz and `signoff/lsv-1g2.toml` for
1.2 GHz. It then runs the project's checks of the targets that the sign-off
does not measure. The checks that depend on the period (flow, clock, BIST
IR drop, worst paths, hold buffers, power by group and power between
steps) run once for each grade, with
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
