Continuous integration
======================

``make ci`` runs each part below in turn, also after one has failed, with its
output in ``build/ci-parts/PART.log``, and closes with the count of parts that
passed and failed. ``.ci/run`` installs the packages that the checks use and
calls it. The figures below come from one run of ``.ci/run`` in a fresh clone
of commit 7ef6e3b (release 1.9, the layout of 6de9210 with its sign-off
record and the parser's assertion fix, which leaves the netlist unchanged)
with an empty home folder, while another clone's simulations ran beside it
on the same machine.

.. list-table::
   :header-rows: 1

   * - Part
     - What it runs
     - Result
     - Wall time (s)
   * - ``bench``
     - sign-off lock, design and testbench runs
     - pass
     - 97
   * - ``misses``
     - the listed miss ``bist_strobe_last`` on the RTL, failing with its recorded lines
     - pass
     - 2
   * - ``mutants``
     - sign-off mutants
     - pass
     - 570
   * - ``coverage``
     - sign-off coverage
     - pass
     - 104
   * - ``xcheck``
     - four-state reset check
     - pass
     - 1
   * - ``copy_check``
     - the vector copy bound checker on the bench
     - pass
     - 3
   * - ``copy_check_bad``
     - the checker in lane 2 set to expect the other copy, which must fail there
     - pass
     - 1
   * - ``unit``
     - unit testbenches with their fault runs
     - pass
     - 491
   * - ``flow``
     - the whole flow through the GDS, synthesis and layout at the 1.2 GHz grade
     - pass
     - 311
   * - ``check_floorplan``
     - floorplan and scan targets, utilization with the spares, and its two fault runs
     - pass
     - 17
   * - ``check_spares_placed``
     - spare cells on the placed DEF
     - pass
     - 8
   * - ``check_spares_bad``
     - the spare check on three broken copies, which must fail
     - pass
     - 22
   * - ``check_flow``
     - routed design against the flow's rules at both corners, and its fault run
     - pass
     - 363
   * - ``early``
     - sign-off early run on the placed DEF
     - pass
     - 267
   * - ``early@1g2``
     - sign-off early run on the placed DEF at the 1.2 GHz grade
     - pass
     - 247
   * - ``equiv``
     - equivalence of the final netlist, and its fault run
     - pass
     - 118
   * - ``scan_flush``
     - scan shift simulation of all 16 chains on the final netlist
     - pass
     - 3
   * - ``scan_flush_broken``
     - the same on two broken copies, which must fail
     - pass
     - 10
   * - ``check_clock``
     - clock insertion and macro lead at both corners
     - pass
     - 13
   * - ``check_clock@1g2``
     - the clock check under the 1.2 GHz constraints
     - pass
     - 14
   * - ``check_clock_bad``
     - the same with the limit lowered to 200 ps, which must fail
     - pass
     - 7
   * - ``check_vt``
     - SLVT share of the routed cells
     - pass
     - 3
   * - ``check_vt_bad``
     - the same on a copy with the RVT cells swapped to SLVT, which must fail
     - pass
     - 4
   * - ``check_collar``
     - memory collar structure on the final netlist
     - pass
     - 16
   * - ``check_collar_bad``
     - the same on two broken copies, which must fail
     - pass
     - 33
   * - ``docs_bad``
     - pin, chain and spare table scripts on broken inputs, which must fail
     - pass
     - 10
   * - ``check_test_controls``
     - settling time and wait after an edge of the ``scan_en``, ``scan_mode`` and ``bist_mode`` trees at both corners, and each tree's depth and inverters
     - pass
     - 17
   * - ``check_test_controls_bad``
     - the same with 0.2 ns allowed, with a wait of 0.01 ns, with a depth limit of 3, on a copy with two stand-in inverters and on one with unmarked bypass gates, each of which must fail
     - pass
     - 44
   * - ``check_clock_rule``
     - the clock nets against their routing rule on the final DEF
     - pass
     - 38
   * - ``check_clock_rule_bad``
     - the same on four broken copies, which must fail
     - pass
     - 143
   * - ``capture_sim``
     - scan capture simulation of 64 patterns on the final netlist
     - pass
     - 33
   * - ``capture_sim_bad``
     - the same with one expected bit flipped and on a netlist with one data input cut, which must fail
     - pass
     - 68
   * - ``macro_clocks``
     - the coefficient macro clock monitor on the workload and bist runs
     - pass
     - 3
   * - ``macro_clocks_bad``
     - the monitor on two bad copies of the lane (page pair on one gate, no word reuse), each failing
     - pass
     - 4
   * - ``check_joined_inputs``
     - cells with two inputs on one net in the final netlist
     - pass
     - 3
   * - ``check_joined_inputs_bad``
     - the same check on a copy with one NAND2 input moved onto its other input's net, failing
     - pass
     - 3
   * - ``reset_words``
     - the reset testbench of page-write words (``tests/reset/``), with its flipped-bit run, which must fail
     - pass
     - 2

The whole run took about 52 min (its parts add up to 51 min 33 s), and the closing line was ``37 passed, 0
failed``. Release 1.9 added ``reset_words``. A rehearsal on a fresh clone of
0d6a4e0 failed ``unit`` (33 passed, 4 failed): the parser's ``queue_room``
assertion fired on the edge of the clear after the power-up reset in two of
the four random runs, and one fault copy no longer matched the line it
edits; 7ef6e3b fixes both (reset-bist.rst). The rehearsal was stopped
once the fix was in, in its part ``equiv``.

After release 1.9, a fresh clone of a6783b1, which adds the reset
testbench's cases of the reset's edges and its five new runs that must fail,
ended ``37 passed, 0 failed`` in about 46 min (its parts add up to 45 min
43 s) with nothing else running on the machine. ``reset_words`` took 5 s
there for its seven runs, ``bench`` 73 s with the locked run file's new
comment.

Release 1.8's runs, on fresh clones of a7a7c54 and dfbc648, ended ``36
passed, 0 failed`` in about 30 min. Release 1.8 added the joined-input check and its bad copy.

Release 1.7's runs, on fresh clones of 99e51ab and dcbf9dc, ended ``34
passed, 0 failed`` in 32 min 19 s and 31 min 15 s. Release 1.7 added the
macro clock monitor and its bad copies.

Release 1.6's runs, on fresh clones of 351b088 and e1e9a25, ended ``32
passed, 0 failed`` in 26 min 58 s and 27 min 8 s. Release 1.6 added the six
parts of the capture simulation, the test-control check and the clock rule
check, each with its bad input.

Release 1.5's runs, on fresh clones of e1115b4 and 6f48282, ended ``26
passed, 0 failed`` in 23 min 4 s and 22 min 26 s. Release 1.5 dropped release 1.4's ECO parts (``eco_fails_base``,
``eco_misses``, ``check_spares_eco``), added ``misses``, which holds the
listed miss on the main RTL, and ``early@1g2`` and ``check_clock@1g2``,
which read the 1.2 GHz grade's configuration and constraints (a part
``NAME@GRADE`` makes ``NAME`` with ``GRADE`` set).

Release 1.4's runs, on fresh clones of 4ab366c and 2709688, ended ``26
passed, 0 failed`` in 22 min 10 s and 24 min. Release 1.4 added
``eco_fails_base``, ``eco_misses`` and ``check_spares_eco``, and its ECO
stages to the ``flow`` part.

Release 1.3's runs, on fresh clones of d6aa30c and d659521, ended ``23
passed, 0 failed`` in 23 min 56 s and 24 min 11 s. Release 1.3 dropped the part ``eco_fails_base``, which
ran release 1.2's new cases on release 1.1's RTL (the testbench notes say
why), and added ``check_spares_placed`` and ``check_spares_bad``. A run on
a fresh clone of 9d4e428, the first release candidate, ended ``22 passed,
1 failed``: ``check_clock`` found no clock arrival on the 80 spare flops'
tied clock pins, and the check now leaves them out and counts them.

Release 1.2's runs: on fresh clones of 836f749 and 9016467, ``22 passed,
0 failed``, in 25 min 35 s and 21 min 21 s. The run before them, on commit
26df156, failed ``check_flow``
alone: the flow check names the router's violation report, and the ECO's
routed repair writes its report only when it routes again, so a fresh
build had none. The ECO stage now writes the report of its last detailed
route as ``eco_drc.rpt``.

The flow check (``scripts/check_flow.tcl``) reads the routed DEF in
OpenROAD at each corner. It found every endpoint constrained, the first
reset synchronizer flop being timed by the reset pin's ``set_max_delay``
alone, all 36 macros placed, every supply pin connected, all 70,614 signal
nets of release 1.7's layout routed and no router violation, with a routed
setup slack of +85.51 ps at the slow corner and a hold slack of +11.07 ps at
the fast corner under the 1.1 GHz constraints. On the
copy of the placed DEF with one coefficient macro moved to the die origin
the check failed, as it must (``FAIL macro ... lies outside the core``).

The parts leave out the whole sign-off, the views and their checks, the BIST
IR estimate, the worst paths and the hold classes, which ``make signoff`` and
``make views check_views`` run (signoff.rst, ``views/README.rst``).
