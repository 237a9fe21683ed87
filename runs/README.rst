Runs
====

Each run that decided something has a record beside this table. Slack is
functional setup at the slow corner; ``n/r`` marks a figure that the stage
reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Placement, RTL 0b4b92f, no regions (placement.rst)
     - detailed placement
     - -360.83
     - -52.9
     - n/r
     - 0.099
     - 0 on the power grid
     - 31,959
   * - Placement, RTL 0b4b92f, port registers held (placement.rst)
     - detailed placement
     - -226.82
     - -29.9
     - n/r
     - not kept
     - 0 on the power grid
     - 31,992
   * - Placement, RTL 04db1a1 (placement.rst)
     - detailed placement
     - -334.11
     - -59.8
     - n/r
     - 0.098
     - 0 on the power grid
     - 32,189
   * - Placement with repair and SLVT, RTL 04db1a1 (placement-repair.rst)
     - detailed placement
     - -9.43
     - -0.01
     - n/r
     - n/r
     - not run
     - 31,984
   * - First tree and global route, RTL 04db1a1, RVT tree (route.rst)
     - global route
     - -36.15
     - -0.05
     - +15.86
     - 21 edges
     - not run
     - 33,751
   * - First full pass, layout 76ff9a4 (route.rst, signoff.rst)
     - GDS, whole sign-off
     - +95.28
     - 0
     - +10.98
     - none over real tracks
     - router 0, sign-off drc 2 rules
     - 33,645
   * - First full pass, layout d843c1f (route.rst, signoff.rst)
     - GDS, whole sign-off
     - +58.34
     - 0
     - +9.26
     - none over real tracks
     - router 0
     - 33,616
   * - First full pass, layout 6f3e2a2 (route.rst, signoff.rst)
     - GDS, whole sign-off
     - +83.56
     - 0
     - +8.01
     - none over real tracks
     - router 0
     - 33,615
   * - First full pass, layout ec9ae74 (route.rst, signoff.rst)
     - GDS, whole sign-off
     - +31.00
     - 0
     - +9.46
     - none over real tracks
     - router 0
     - 33,630
   * - Closure, layout 0aed6ae from a clean checkout (closure.rst, signoff.rst)
     - GDS, whole sign-off
     - +34.87
     - 0
     - +10.68
     - none over real tracks
     - router 0
     - 33,264
   * - Rail-end straps, layout c7cb21a (rail-ends.rst)
     - GDS, power and IR
     - +43.26
     - 0
     - +10.08
     - not read
     - router 0
     - 33,304
   * - Release 1.1, layout a430f23 from a clean checkout (rail-ends.rst, signoff.rst)
     - GDS, whole sign-off
     - +43.94
     - 0
     - +11.25
     - 49 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,243

   * - ECO of release 1.1, repair free to move start cells (eco.rst)
     - detailed route, routed repair
     - +7.02
     - 0
     - +11.25
     - not read
     - router 0
     - n/r
   * - ECO of release 1.1, start cells locked, release 1.2 at 723b4c3 from a
       clean checkout (eco.rst, signoff.rst)
     - GDS, whole sign-off
     - +44.71
     - 0
     - +11.25
     - 4 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,268
   * - Release 1.2's function through the flow, no spares (spares.rst)
     - GDS, sign-off slack
     - +47.81
     - 0
     - +8.96
     - 49 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,271
   * - Spare cells, setup repair margins 10 and 5 ps (spares.rst, signoff.rst)
     - GDS, whole sign-off
     - +32.77
     - 0
     - +10.64
     - 53 edges over the reduced capacity, real tracks not read
     - router 0
     - 33,382
   * - Release 1.3, spares, margins 25 and 15 ps, ec46b17 from a clean
       checkout (spares.rst, signoff.rst)
     - GDS, whole sign-off
     - +56.03
     - 0
     - +9.00
     - 48 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,404
   * - Release 1.4, metal-only ECO of release 1.3 on two spares, 4ab366c
       from a clean checkout (metal-eco.rst, signoff.rst)
     - GDS, whole sign-off
     - +56.03
     - 0
     - +9.00
     - n/r (7 nets routed again, every other net held)
     - router 0
     - 33,404
   * - Release 1.5, laid out for 1.2 GHz, 256bca0 from a clean checkout
       (speed-grade.rst, signoff.rst); slacks at 833 ps
     - GDS, whole sign-off at both grades
     - +51.22
     - 0
     - +9.42
     - 49 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,325
   * - Capture hold fix alone, rst_n's hold timed after the tree, 37aab50
       (capture.rst); slacks at 833 ps
     - GDS, timing sign-off at both grades
     - +55.50
     - 0
     - +10.21
     - 36 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,326
   * - Clock rule with widths from the kit's table, scratch checkout
       (capture.rst); slacks at 833 ps
     - detailed route, not closed
     - +22.66
     - 0
     - +4.42
     - 116 edges over the reduced capacity, none over real tracks
     - router 10,524
     - 33,429
   * - Release 1.6, capture hold fix and clock rule of twice the spacing,
       8705fd0 (capture.rst, signoff.rst); slacks at 833 ps
     - GDS, whole sign-off at both grades in four modes
     - +49.27
     - 0
     - +8.80
     - 45 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,344
   * - Release 1.7, a clock gate for each coefficient macro, word reuse,
       gated packer registers, wire estimates from the extraction rules,
       e32a5ef (power.rst, signoff.rst); slacks at 833 ps
     - GDS, whole sign-off at both grades in four modes
     - +39.20
     - 0
     - +9.47
     - 57 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,661
   * - Release 1.8, synthesis without joined-input gates, planned
       test-control trees, chains ordered by clock-gate domain, hold repair
       off near-critical nets with HB4xp67, c10620b (buffers.rst,
       signoff.rst); slacks at 833 ps
     - GDS, whole sign-off at both grades in four modes
     - +47.67
     - 0
     - +10.55
     - 40 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,653
   * - Release 1.9, page-write words kept across a reset, one register for
       ``bist_mode`` with its collar tree below it, joined inputs split
       after repair, 6de9210 (reset-bist.rst, signoff.rst); slacks at
       833 ps
     - GDS, whole sign-off at both grades in four modes
     - +48.96
     - 0
     - +9.01
     - 49 edges over the reduced capacity, none over real tracks
     - router 0
     - 33,752

Overflow is the global placer's final density overflow up to placement and
the global router's after that. Routed slacks are the router's own on its
extraction; sign-off's are in signoff.rst. Area is the design area at the
last stage, macros included.
