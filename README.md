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
6de9210 (release 1.9), built and signed off at both grades in four modes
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
| Setup, every mode and corner | met, at 1.2 GHz at least release 1.6's +53.3 ps | +106.7 ps | +61.1 ps | sign-off slack and corners |
| Hold, every mode and corner | met | +8.1 ps | +8.1 ps | sign-off slack and corners |
| Scan capture timing, 10 ns | met at both grades | setup +8,815.3 ps, hold +8.1 ps | setup +8,815.3 ps, hold +8.1 ps | sign-off slack, mode `capture` |
| Scan capture simulation, final netlist | every captured bit as the logic computes it | 64 patterns, 977,901 bits compared, 8,851 masked behind unknown macro read data, none wrong | the same netlist | `make capture_sim` |
| Test-control settling | `scan_en` and `scan_mode` within the test description's 2.5 ns before and 0.5 ns after an edge, `scan_en` within 1.0 ns; `bist_mode` to its register within what the south budget leaves of the 1.2 GHz period (419.83 ps), no wait after an edge | `scan_en` 0.41 ns and 50 ps after, `scan_mode` 0.46 ns and 119 ps after, `bist_mode` 251 ps and none after (slow corner) | the same layout | `make check_test_controls` |
| Test-control trees | each at most 6 levels and without inverters in place of buffers, the three at most 507 cells | 389, 3 and 88 cells (480), 6, 3 and 5 levels, none in place of a buffer | the same layout | `make check_test_controls` |
| Page-write words across a reset, and its end | every word of a beat taken before the third edge with `rst_n` low written, none of one taken on it; strobes and `bist_start` ignored on the first two edges that sample `rst_n` high, acted on from the third | rows written with `rst_n` first low one to eight edges after their last beat, at 4, 5, 6 and 10 edges: all written; last beats on the first, second and third edge low at 4, 5 and 10 edges: written, written, left out; a strobe on U1, U1 + 1 ignored and on U1 + 2 an overrun, `bist_start` on U1, U1 + 1 starting nothing and on U1 + 2 a run (testbench of 714242b on this RTL) | RTL | `make reset_words`, testbench reset run |
| Clock routing rule | twice the spacing on M2 to M7 | no clock shape under the rule away from pins; 16,828 taper shapes at pin access listed, 62 of them beyond the access stub | the same layout | `make check_clock_rule` |
| Port budgets, worst port path | external delays of 410, 455, 500, 320 and 450 ps at 1.1 GHz, the same shares of the period at 1.2 GHz (45.2%, 50.1%, 55.1%, 35.3% and 49.6%) | +106.7 ps (`s_axis_tdata` in) | +64.2 ps (`s_axis_tdata` in) | sign-off slack, `make worst_paths` with `GRADE=1g1` or `GRADE=1g2` |
| Insertion delay, slow corner | at most 380 ps | 271.4 to 353.8 ps | 271.4 to 353.8 ps | `make check_clock` |
| Macro clock lead | about 50 ps | 35.6 to 60.6 ps slow, 18.1 to 38.8 ps fast | 35.6 to 60.6 ps slow, 18.1 to 38.8 ps fast | `make check_clock` |
| SLVT share | at most 28% of cells | 3.0% | 3.0% | `make check_vt` |
| Static IR drop, functional | at most 3%, with 3 mW for an active and 0.3 mW for an idle macro at 1.1 GHz, 3.3 mW and 0.33 mW at 1.2 GHz | 1.72% | 1.88% | sign-off ir |
| Static IR drop, BIST | at most 3%, macro power as above | 1.89% (estimate) | 2.06% (estimate) | `make check_ir_bist` |
| Power, functional workload, solve window | at most 71.0 mW at 1.1 GHz and 77.5 mW at 1.2 GHz (release 1.6 less 18%) | 68.6 mW | 74.9 mW | sign-off power and goals |
| Power between steps, quiet window | (a figure, no limit) | 17.8 mW | 19.5 mW | `make power_idle` |
| Hold buffers | at most 1,000 (release 1.7's 1,533 less 35%) | 788 | 788 | `make hold_classes` |
| Cells with two inputs on one net | none | none | none | `make check_joined_inputs` |
| Scan chains | 16, lengths within 10 | 16 of 963 to 964 flops, flushed on the final netlist | 16 of 963 to 964 flops, flushed on the final netlist | `make scan_flush` |
| Cells at LANES = 4 | about 55,000, at most 110,000 | 57,381 synthesized, 64,930 placed (800 of them spares) | 57,381 synthesized, 64,930 placed (800 of them spares) | sign-off size, `make check_vt` |
| Starting utilization, outline | 62%, 1.6:1, die at most 52,430 um2 | 62.62%, 62.82% with the spares, die 288.954 x 181.440 um (52,428 um2) | 62.62%, 62.82% with the spares, die 288.954 x 181.440 um (52,428 um2) | `make check_floorplan`, sign-off goals |
| Spare cells | about 1%, every row site within 30 um of every type | 800 cells in 40 clusters (1.23%), all unused, farthest site 29.5 um | 800 cells in 40 clusters (1.23%), all unused, farthest site 29.5 um | `make check_spares` |
| Six-sweep solve, strobe to first output beat | 6,400 cycles | 6,204 | 6,204 | testbench workload run, sign-off bench (`runs/signoff.csv`) |
| Ten-sweep solve | 10,500 cycles | 10,300 | 10,300 | testbench workload run, sign-off bench |
| Memory BIST, all 36 macros, nine at once | 12,000 cycles | 10,245 | 10,245 | testbench bist run, RTL and final netlist |
| Line and branch coverage | 90% | 99.6%, 98.7% | 99.6%, 98.7% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | sign-off mutants |
| Equivalence, final netlist against RTL | proved | proved | proved | sign-off equiv and rtl, `make equiv` |
| Router violations, DRC, LVS | none | none (drc: 65,116 stock markers, not judged) | none (drc: 65,116 stock markers, not judged) | sign-off drc and lvs, `make check_flow` |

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
| 1.8 | c10620b | Buffer recovery: planned test-control trees, chains ordered by clock-gate domain, hold repair off near-critical nets, no gate with two inputs on one net; 797 hold buffers (1,533), +59.5 ps at 1.2 GHz (+39.5) | SIGNOFF PASS at both grades in four modes with the power goals, every project check and every view check passing; release runs PASS at both grades |
| 1.9 | 6de9210 | Page-write words taken before a reset are written; one register of `bist_mode`, timed as an input, for every register and collar that acts on it | SIGNOFF PASS at both grades in four modes with the power goals; every project check passing, the coefficient clock monitor after a fix of its start (run record); every view check passing; release runs PASS at both grades |

Each release's change, runs and open items are given in `doc/releases.rst`.

## Open

Each item is described in `doc/releases.rst`.

- The testbench run `bist_strobe_last` fails on the RTL and is kept as a listed miss (`tests/misses.txt`).
- The sign-off's mutant draw leaves six survivors; two parser mutants change the currents in a legal case that the locked testbench lacks (`tb/README.rst`), and one, in the parser's reset counter, takes another state on the way to the same edge, which no port can see (judged by reading).
- The functional D pin hold buffers (349) follow where the clock tree builder splits communicating gate domains near its root, which no flow setting controls.
- The input-port hold buffers (168) are a coarse step each: on release 1.8 they left their endpoints a median 44 ps of hold slack (not measured again).
- The sign-off neither names nor times the spare cells, so the project's spare check alone holds them.
- The sign-off does not judge the clock rule's wider spacing, and its drc reads 111 of 551 windows by default (65,116 stock markers, not judged).
- Stuck-at fault coverage is not measured, and the capture simulation has no delays (89 flops only ever captured one value).
- The clock nets keep the least width; their crosstalk is not analysed.
- Two coefficient words a row on average are read twice (0.37 mW).
- The coefficient clock monitor does not judge the first 12 edges after the first reset, while the unreset write path still holds the words of power-up.
- No project test checks the page-write words that a `bist_mode` pulse loses or the edges of `s_axis_tready` around it; the test description gives them from a simulation that is not kept.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
testbench and its listed miss, mutants, coverage, the four-state reset
check, the unit benches, the reset testbench of page-write words, the vector copy checker, the whole flow through the
GDS, the floorplan, spare, flow, clock, Vt, collar, scan and document-table
checks, the scan capture simulation, the test-control check (settling,
depth and inverters), the clock rule check, the coefficient macro clock
monitor, the check for cells with two inputs on one net, `signoff run
--early` on the placed design and the clock check at both grades, and
equivalence of the final netlist with the RTL.

`make` rebuilds every result from the committed files. `make signoff`
builds through the GDS and runs the whole sign-off at both grades side by
side, on `signoff/lsv.toml` for 1.1 GHz and `signoff/lsv-1g2.toml` for
1.2 GHz. It then runs the project's checks of the targets that the sign-off
does not measure. The checks that depend on the period (flow, clock, BIST
IR drop, worst paths, hold buffers, power by group, power between steps and
drc markers by rule) run once for each grade, with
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
