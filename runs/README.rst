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

Overflow is the global placer's final density overflow. Area is the design
area after detailed placement, macros included.
