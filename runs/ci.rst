Continuous integration
======================

``make ci`` runs each part below in turn, also after one has failed, with its
output in ``build/ci-parts/PART.log``, and closes with the count of parts that
passed and failed. ``.ci/run`` installs the packages that the checks use and
calls it. The figures below come from one run of ``.ci/run`` in a fresh clone
(commit df302da) with an empty home folder, held to four processor cores.

.. list-table::
   :header-rows: 1

   * - Part
     - What it runs
     - Result
     - Wall time (s)
   * - ``bench``
     - sign-off lock, design and testbench (7 runs)
     - pass
     - 30
   * - ``mutants``
     - sign-off mutants
     - pass, open on the pending row (25 of 30 caught)
     - 296
   * - ``coverage``
     - sign-off coverage
     - pass
     - 31
   * - ``xcheck``
     - four-state reset check
     - pass
     - 1
   * - ``unit``
     - unit testbenches with their fault runs (26 in all)
     - pass
     - 150
   * - ``flow``
     - synthesis, floorplan to detailed placement, placed timing report
     - pass
     - 21
   * - ``check_floorplan``
     - floorplan and scan targets, and its fault run
     - pass
     - 6
   * - ``check_flow``
     - placed design against the flow's rules, and its fault run
     - pass, open on the pending row (-334.29 ps)
     - 55
   * - ``early``
     - sign-off early run on the placed DEF
     - pass
     - 153
   * - ``equiv``
     - equivalence of the placed netlist, and its fault run
     - pass
     - 72

The whole run took 816 s. The closing line was ``10 passed, 0 failed``.

The flow check (``scripts/check_flow.tcl``) reads the placed DEF in OpenROAD.
On the placed design it found every endpoint constrained, the first reset
synchronizer flop being timed by the reset pin's ``set_max_delay`` alone, all
36 macros placed inside the core, and all 132,952 supply pins connected. No
net is routed yet, so unrouted nets were not judged. The worst functional
setup slack was -334.29 ps, which stands in the pending list. On the copy of
the DEF with one coefficient macro moved to the die origin the check failed,
as it must::

   FAIL check_placement: DPL-0033
   FAIL macro lane\[0\].u_lane.coef\[0\].u_coef_ram.u_macro lies outside the core
   check_flow: 2 failed
