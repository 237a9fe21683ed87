Worst paths of the signed-off layout
====================================

The layout of commit 0aed6ae passes the whole sign-off from a clean checkout
(signoff.rst) with +35.9 ps of setup slack and +9.8 ps of hold slack. This
record keeps the worst path of each group, so that the coefficient read, the
row update, the exchange bus and the ports can be seen side by side.

``make worst_paths`` runs ``scripts/worst_paths.tcl`` in OpenROAD, whose
timer gives the sign-off's slacks on the same inputs, once for each corner and
mode: setup at the slow corner in the functional and BIST modes, and hold at
the fast corner in all three modes. Each session reads the final DEF, only its
own corner's libraries, the parasitics that the sign-off extracted from the
same layout and the mode's own constraints, and first checks that the DEF has
the sha256 that the sign-off report lists. The five sessions take about four
minutes. The excerpts it writes are kept in ``paths-excerpts.rst``; the lines
below on what limits each path are ours.

Setup, slow corner
------------------

The functional and BIST modes give the same figures, apart from the groups
that only one of them has.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ps)
     - What limits it
   * - Worst overall, input stream
     - ``s_axis_tdata[16]`` to ``u_parser.page_good``
     - +35.9
     - The 410 ps input budget leaves 500 ps for the page header's range
       check, a full-adder compare and a NAND5 tree, plus one hold buffer
       that the port's 0 ps minimum budget needs
   * - Row update
     - ``u_product.s3_sum[2]`` to ``s4_significand[39]`` (lane 3)
     - +63.4
     - The multiplier's final carry-propagate stage, a chain of full adders
   * - Output stream ready in
     - ``m_axis_tready`` to ``u_packer.reads_issued[4]``
     - +75.7
     - The 455 ps input budget ahead of the packer's read counter
   * - Step strobe in
     - ``step_strobe`` to ``strobe``
     - +130.2
     - The 500 ps input budget and the wire from the north edge
   * - Scan chain inputs
     - ``scan_in[10]`` to its first flop
     - +137.6
     - The 450 ps south-edge budget, at the functional clock in this mode
   * - Exchange bus (functional)
     - ``u_exchange.write_copy[0]`` to a vector macro's ``wmask_in[9]``
     - +169.2
     - One copy bit drives 32 mask pins of every vector macro through a
       string of BUFx5 with 150 ps slews, and the macro's clock is 50 ps
       early
   * - BIST start in
     - ``bist_start`` to ``bist_start_taken``
     - +179.7
     - The 450 ps south-edge budget
   * - Stream ready out
     - ``u_parser.s_axis_tready`` to ``s_axis_tready``
     - +191.7
     - The 410 ps output budget
   * - Coefficient read
     - coefficient macro ``rd_out[27]`` to ``lane[0].u_lane.coefficient[27]``
     - +195.0
     - The macro's 240 ps read (typical view with its 10% derate) and the
       page select's AND4 and NAND5, after an early macro clock
   * - Output stream, scan and BIST outputs
     - ``m_axis_tdata[7]``, ``scan_out[13]``, ``bist_done``
     - +202.1 to +211.9
     - The 455 and 450 ps output budgets
   * - BIST collars (BIST only)
     - a collar's data register to ``wd_in[56]`` (lane 3, ``coef[4]``)
     - +264.5
     - The controller's write data fan-out across the stacks
   * - Status out
     - ``status_done``
     - +406.5
     - The 320 ps output budget
   * - Reset to the synchronizer
     - ``rst_n`` to ``u_sync.stages[0]``
     - +822.2
     - The one-period bound on the pin

Hold, fast corner
-----------------

.. list-table::
   :header-rows: 1

   * - Group and mode
     - Worst path
     - Slack (ps)
     - What limits it
   * - Worst overall and scan-in hops, func and bist
     - ``partial_previous[31]`` to ``partial_previous[27]/SI`` (lane 2)
     - +9.8
     - A hop inside one leaf net, with the 8 ps hold uncertainty and the
       SI pin's 7 ps hold against a 36 ps clock-to-output; the flow
       repairs to 10 ps
   * - Functional D pins, func and bist
     - ``load_data[115]`` to ``quad_voltage[3][19]`` (lane 1)
     - +14.2
     - A direct register-to-register copy across two leaf nets
   * - Macro inputs, func
     - ``u_exchange.write_row[21]`` to a vector macro's ``waddr_in[3]``
     - +17.7
     - The macros' 50 ps hold, less the 35 ps clock lead at this corner
   * - Macro inputs, bist
     - ``lane[0].u_lane.u_vec_ram.address[0]`` to ``waddr_in[0]``
     - +17.9
     - As above
   * - Worst overall, shift
     - ``u_packer.beats_sent[1]`` to ``lane[2].u_lane.load_half/SI``
     - +14.1
     - A scan hop across leaf nets; the sign-off's own shift figure is
       +9.8 ps on the lane 2 hop above

The sign-off's worst setup and hold paths are the same paths with the same
slacks (+35.86 ps, +9.80 ps). In the shift mode ``scan_en`` holds every clock
gate's test enable at 1, and OpenROAD's timer then passes no edge through a
gate, so the macros and the gated registers are unclocked in that session and
have no macro group there. The sign-off times them, and its shift figures
(hold +9.8 ps, setup +233.7 ps) stand in for them.

Not checked
-----------

The macro paths rest on the macros' typical-only views. Paths at the typical
corner are not excerpted.
