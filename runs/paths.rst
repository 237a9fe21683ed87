Worst paths of the signed-off layout
====================================

Release 1.5 (layout of commit 256bca0) is signed off at 1.1 and 1.2 GHz.
``make worst_paths`` ran at both grades in the clean-checkout ``make
signoff``, on the sign-off's parasitics of each grade; the excerpts are in
``paths-excerpts.rst`` (1.1 GHz) and ``paths-1g2-excerpts.rst`` (1.2 GHz).
Each group also gives its failing endpoints and their total negative slack,
and both are 0 in every group at both grades.

.. list-table:: Release 1.5, setup at the slow corner, functional mode (collars from the BIST mode)
   :header-rows: 1

   * - Group
     - Worst path
     - 909 ps
     - 833 ps
   * - Worst overall, output stream ready in
     - ``m_axis_tready`` to ``u_packer.m_axis_tdata[68]``
     - +99.3
     - +60.9
   * - Row update
     - ``u_scale.s3_carry[13]`` to ``s4_significand[47]`` (lane 1)
     - +140.5
     - +64.5
   * - Input stream
     - ``s_axis_tdata[18]`` to ``u_parser.page_good``
     - +115.7
     - +73.1
   * - Step strobe in
     - ``step_strobe`` to ``strobe``
     - +173.4
     - +138.4
   * - Exchange bus
     - ``u_exchange.write_copy[0]`` to a vector macro's ``wmask_in[32]``
     - +229.3
     - +153.3
   * - Clock-gate enables
     - ``load_addr[0]`` to a voltage gate's ``ENA`` (lane 2)
     - +234.3
     - +158.3
   * - Scan in, scan out (at speed)
     - ``scan_in[7]``, ``scan_out[0]``
     - +202.2, +214.4
     - +163.0, +175.2
   * - Output stream out
     - ``u_packer.m_axis_tvalid`` to ``m_axis_tvalid``
     - +194.2
     - +155.9
   * - Coefficient read
     - coefficient macro ``rd_out[58]`` to ``coefficient[26]`` (lane 3)
     - +276.1
     - +200.1
   * - BIST start, result
     - ``bist_start``, ``bist_pass``
     - +217.7, +254.4
     - +178.6, +215.2
   * - BIST collars
     - a collar's data register to ``wd_in[63]`` (lane 0, ``coef[2]``)
     - +317.7
     - +241.7
   * - Stream ready out
     - ``u_parser.s_axis_tready`` to ``s_axis_tready``
     - +282.7
     - +240.2
   * - Status out
     - ``status_error``
     - +402.9
     - +352.8
   * - Reset to the synchronizer
     - ``rst_n`` to ``u_sync.stages[0]``
     - +829.0
     - +753.0

Hold at the fast corner does not change with the grade: +9.1 ps in the
functional and BIST modes (a scan hop from ``u_product.s2_exponent[9]`` to
``s3_sign/SI`` in lane 0) and +12.8 ps in shift, macro inputs +12.0 ps
(func) and +14.5 ps (bist), functional D pins +15.8 ps. The sign-off's
worst setup and hold are the same figures (+99.28 and +60.93 ps, +9.14 ps).

Earlier releases
----------------

The layout of commit a430f23 (release 1.1) passes the whole sign-off from a
clean checkout (signoff.rst) with +47.2 ps of setup slack and +10.2 ps of
hold slack. This record keeps the worst path of each group, so that the
coefficient read, the row update, the exchange bus and the ports can be
seen side by side.

On the layout of release 1.2 (commit 723b4c3, the ECO of this layout),
the same ``make worst_paths`` passed in the clean-checkout ``make
signoff``. Its worst functional setup slacks at the slow corner were, for
the whole design and the input stream 45.33 ps, the coefficient read 244.94 ps, the row update
87.28 ps and the exchange bus 235.84 ps. On the layout of release 1.3
(commit ec46b17, laid out anew with spare cells) they are 48.73 ps,
248.58 ps, 104.36 ps and 210.53 ps. The groups below are release 1.1's;
the limiters named there were not read again on release 1.3's paths.

Release 1.4 (commit 4ab366c, the metal-only ECO of release 1.3) adds the
group ``eco_patch``, the paths through the OR2 spare that now drives the
overrun counter and flag. ``make worst_paths`` with that group, run on the
same layout and the parasitics of the rehearsal sign-off of that layout
(the same DEF by its sha256), gives it +118.43 ps of functional setup at the
slow corner (``u_parser.beat_data[0]`` to ``u_config.overrun_count[30]``),
+298.77 ps in the BIST mode, and +77.16 ps of hold at the fast corner in
all three modes (``strobe`` to ``u_config.overrun_count[0]``). The sessions
time setup only at the slow corner and hold only at the fast one; the
sign-off's slack check covers the rest. The whole design's figures are as in
release 1.3. The excerpts in ``paths-excerpts.rst`` and ``paths-1g2-excerpts.rst``
are now those of release 1.8 (layout of c10620b). The worst path runs from
``m_axis_tready`` into ``u_packer.reads_issued[4]`` (+97.9 ps at 1.1 GHz,
+59.5 ps at 1.2 GHz), the input stream keeps +110.8 ps (+68.3 ps) into the
parser's ``page_header_taken``, the row update +137.8 ps (+61.8 ps) and the
coefficient read +246.7 ps (+170.7 ps). On release 1.7 the input stream
was the worst group at 1.2 GHz with +39.5 ps, behind hold buffers on its
long paths.

``make worst_paths`` runs ``scripts/worst_paths.tcl`` in OpenROAD, whose
timer gives the sign-off's slacks on the same inputs, once for each corner and
mode: setup at the slow corner in the functional and BIST modes, and hold at
the fast corner in all three modes. Each session reads the final DEF, only its
own corner's libraries, the parasitics that the sign-off extracted from the
same layout and the mode's own constraints, and first checks that the DEF has
the sha256 that the sign-off report lists. The five sessions take about four
minutes. The excerpts it writes are kept in ``paths-excerpts.rst``; the lines
below on what limits each path were written from those excerpts.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

The functional and BIST modes give the same figures, apart from the groups
that only one of them has.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ps)
     - What limits it
   * - Worst overall, input stream
     - ``s_axis_tdata[8]`` to ``u_parser.page_header_taken``
     - +47.2
     - The 410 ps input budget, counted from the registers' mean clock
       arrival (308.3 ps), against a capture flop clocked at 262.7 ps; the
       page header's compare (a majority gate and a NAND5 tree) and one
       hold buffer that the port's 0 ps minimum budget needs
   * - Output stream ready in
     - ``m_axis_tready`` to ``u_packer.m_axis_tdata[124]``
     - +57.3
     - The 455 ps input budget ahead of the output register's load enable,
       which fans out to all 128 data bits
   * - Row update
     - ``u_product.s3_carry[11]`` to ``s4_significand[47]`` (lane 2)
     - +87.3
     - The multiplier's final carry-propagate stage, a chain of full adders
   * - Step strobe in
     - ``step_strobe`` to ``strobe``
     - +129.0
     - The 500 ps input budget and the wire from the north edge
   * - Scan chain inputs
     - ``scan_in[9]`` to ``bist_start_taken/SI``
     - +145.6
     - The 450 ps south-edge budget, at the functional clock in this mode
   * - BIST start in
     - ``bist_start`` to ``bist_start_taken``
     - +175.1
     - The 450 ps south-edge budget
   * - Output stream, scan and BIST outputs
     - ``m_axis_tvalid``, ``scan_out[4]``, ``bist_pass``
     - +195.3 to +253.8
     - The 455 and 450 ps output budgets
   * - Stream ready out
     - ``u_parser.s_axis_tready`` to ``s_axis_tready``
     - +222.7
     - The 410 ps output budget
   * - Exchange bus (functional)
     - ``u_exchange.write_copy[1]`` to a vector macro's ``wmask_in[26]``
     - +236.4
     - One copy bit drives 32 mask pins of every vector macro through a
       string of buffers with 150 ps slews, and the macro's clock is early
   * - Coefficient read
     - coefficient macro ``rd_out[3]`` to ``lane[1].u_lane.coefficient[3]``
     - +246.2
     - The macro's 240 ps read (typical view with its 10% derate) and the
       page select's AND4, after an early macro clock
   * - BIST collars (BIST only)
     - a collar's data register to ``wd_in[3]`` (lane 1, ``coef[3]``)
     - +281.9
     - The controller's write data across the stacks
   * - Status out
     - ``status_fallback``
     - +369.7
     - The 320 ps output budget
   * - Reset to the synchronizer
     - ``rst_n`` to ``u_sync.stages[0]``
     - +830.4
     - The one-period bound on the pin

Hold, fast corner
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group and mode
     - Worst path
     - Slack (ps)
     - What limits it
   * - Worst overall and scan-in hops, all three modes
     - ``coef_select[14]`` to ``coef_select[15]/SI`` (lane 0)
     - +10.2
     - A hop between two leaf nets whose clocks arrive 32 ps apart (10.7 ps
       after the common-path credit), with the 8 ps hold uncertainty and
       the SI pin's 7 ps hold against a 36 ps clock-to-output; the flow
       repairs to 10 ps
   * - Functional D pins, func and bist
     - ``load_data[127]`` to ``quad_voltage[3][31]`` (lane 2)
     - +13.5
     - A direct register-to-register copy across two leaf nets
   * - Macro inputs, func
     - ``u_exchange.write_row[8]`` to a vector macro's ``waddr_in[2]``
     - +18.1
     - The macros' 50 ps hold, less the macro's clock lead at this corner
   * - Macro inputs, bist
     - ``lane[2].u_lane.u_vec_ram.write_access`` to ``wen_in``
     - +23.2
     - As above
   * - Functional D pins, shift
     - ``pack_request_beat[2]`` to ``vec_raddr[4]`` (lane 0)
     - +17.2
     - A register-to-register path that stays live in the shift mode

The sign-off's worst setup and hold paths are the same paths with the same
slacks (+47.18 ps, +10.22 ps). In the shift mode ``scan_en`` holds every clock
gate's test enable at 1, and OpenROAD's timer then passes no edge through a
gate, so the macros and the gated registers are unclocked in that session and
have no macro group there. The sign-off times them, and its shift figures
(hold +10.2 ps at the fast corner, setup +300.3 ps at the slow corner) stand
in for them.

Not checked
-----------

The macro paths rest on the macros' typical-only views. Paths at the typical
corner are not excerpted.
