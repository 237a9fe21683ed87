Worst paths of the signed-off layout
====================================

The routed layout of ec9ae74 passes the whole sign-off (signoff.rst) with
+39.5 ps of setup slack and +9.0 ps of hold slack. This record keeps the worst
path of each group of paths on that layout, so that the coefficient read, the
row update, the exchange bus and the ports can be seen side by side. All
figures below come from that layout, with the RTL frozen at 6f3e2a2.

How they are made
-----------------

``make worst_paths`` runs ``scripts/worst_paths.tcl`` in the router's timer,
once for each corner and mode: setup at the slow corner in the functional and
BIST modes, and hold at the fast corner in all three modes. Each session reads
the final DEF with the kit's LEFs, only its own corner's libraries (the SS or
FF cells of all three Vt flavours, with the macros' typical views at both
corners), the parasitics that the sign-off extracted from the same layout, and
the mode's own constraints with the tree's clocks propagated. The slow and fast
parasitic files are one extraction under two names. The script first checks
that the DEF has the sha256 that the sign-off report lists for it, because the
parasitics belong to that layout alone. A session takes 2 to 4 s, and the five
take 15 s.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - Coefficient read
     - From a coefficient macro's read data (``rd_out``) to a lane's
       ``coefficient`` capture register
   * - Row update
     - Into the registers of the lanes' multipliers and adders
       (``u_product``, ``u_scale``, ``u_accumulate``, ``u_row_add``) and of
       the partial sums
   * - Exchange bus (functional mode)
     - From the ``u_exchange`` registers to the vector macros' inputs
   * - BIST collars (BIST mode)
     - Into any macro input, which the collars drive in this mode
   * - Ports
     - From the named input ports or to the named output ports, in the
       groups of the interface description (section Ports)
   * - Hold
     - Into the macro inputs, into SI pins (scan-in hops) and into D pins

The exchange bus has no path in the BIST mode, where the collars select the
controller's inputs, so the collar group stands in for it there. The static
test controls (``scan_en``, ``scan_mode``, ``bist_mode``) are constants in
every mode and have no paths. Configuration packets arrive on the input
stream, so its group also covers them. A group whose worst path is the worst
overall, or the same path with the same slack as in the functional mode, is
listed without a second excerpt.

Against the sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Check and mode
     - This run (ps)
     - Sign-off (ps)
     - Difference (ps)
     - Worst path
   * - Setup, slow corner, functional
     - 38.55
     - 39.51
     - -0.96
     - another path
   * - Setup, slow corner, BIST
     - 38.55
     - 39.51
     - -0.96
     - another path
   * - Hold, fast corner, all three modes
     - 9.04
     - 9.03
     - +0.01
     - the same path

The sign-off figures are its own timing items for each mode and corner. For
setup the sign-off's worst path is the page-write header check from
``s_axis_tdata[16]`` to ``u_parser.page_good``, while the router's timer puts
the row adder's rounding path (``s4_normal[2]`` to ``sum[30]``) 0.8 ps below
it. To find out why, we ran the same script in OpenROAD, whose timer the
sign-off uses (``PATHS_TOOL``, 49 to 62 s a session). It reproduces the
sign-off's figures exactly, so the script reads the design as the sign-off
does, and the differences below come from the two timers.

.. list-table::
   :header-rows: 1

   * - Group, slow corner, functional mode
     - Router's timer (ps)
     - Sign-off's timer (ps)
   * - Row update
     - 38.55 (``sum[30]``)
     - 50.94 (``sum[24]``)
   * - Input stream in
     - 39.32
     - 39.51
   * - Coefficient read
     - 151.89
     - 151.93
   * - Exchange bus
     - 134.83
     - 130.70
   * - Output stream out
     - 165.20
     - 208.73
   * - Status out
     - 361.03
     - 404.64
   * - Scan chain outputs
     - 148.61 (``scan_out[13]``)
     - 185.24 (``scan_out[2]``)
   * - Hold, fast corner: worst, macro inputs, D pins
     - 9.04, 16.95, 13.44
     - 9.03, 16.89, 13.14

There are two causes. First, the router's timer treats the inputs of a gate
that carry one signal as switching together, which slows multi-input gates
where the sign-off's timer does not. On the rounding path the AOI322 in front
of ``sum[30]`` takes 60.4 ps against 49.7 ps, and the path loses 12.5 ps in
all. A scratch run with those inputs timed one at a time gives 39.32 ps on the
sign-off's own worst path and 50.94 ps for the row update. Second, every
output budget counts from a reference register's clock arrival. The router's
timer takes that register's early arrival with the common path credited,
while the sign-off takes its late arrival, so every register-to-output path
comes out 37 to 44 ps worse in the router's timer. The other groups agree
within 0.5 ps, except the exchange bus, which is 4.1 ps better in the router's
timer, through a different output slew at one NAND2. Both effects make the
router's figures the more pessimistic, apart from that one path.

What limits each path
---------------------

These lines describe the paths of this run. When the excerpts are refreshed,
they must be checked against the new paths.

.. list-table::
   :header-rows: 1

   * - Group
     - What limits it
   * - Worst overall and row update
     - The round bit ``s4_normal[2]`` ripples through the rounding increment
       (a chain of OR2 and OR3 gates), then the exponent check's OA211 and the
       AOI322 of the result select feed ``sum[30]``
   * - Coefficient read
     - The macro's clock-to-read (239.8 ps with the 10% derate of its typical
       view), then the page select's AOI22, two rebuffer inverters, an AND4
       and a NAND5 before the capture flop, with 152 ps to spare
   * - Exchange bus
     - One ``write_copy`` bit drives 32 mask pins of lane 1's vector macro
       through a NAND2 and four buffers in series (126 to 135 ps each at 37 to
       46 fF)
   * - BIST collars
     - The collar's data bit fans out to the vector macro's write-data pins
       through three buffers and the OAI21 test mux
   * - Input stream in
     - The page-write header check adds first row and row count in a ripple
       of full adders and compares the end with 64, in the cycle the header
       arrives after its 410 ps budget
   * - Output stream ready in
     - ``m_axis_tready`` after its 455 ps budget reaches the load select of
       the output data registers, ending in an OAI331
   * - Step strobe, scan chain inputs, BIST start
     - The input budget (500 or 450 ps), then the hold buffers that the fast
       corner needed, behind an AND2 on the strobe and on BIST start
   * - Outputs (stream, ready, status, BIST result)
     - Register, inverter and output buffer, then the output budget
   * - Scan chain outputs
     - The last flop of chain 13 also drives 9.7 fF of functional load, so its
       clock-to-output is 152 ps
   * - Reset pin
     - One buffer to the first synchronizer stage against its 909 ps bound
   * - Hold, worst overall and scan-in hops
     - Two neighbouring flops of one chain in a collar (``address[3]`` to
       ``access``) with only wire between them, where 38 ps of
       clock-to-output covers 8 ps of hold, 8 ps of uncertainty and 13 ps of
       skew
   * - Hold, macro inputs
     - The address register through the collar's OAI22 test mux against the
       macro's 50 ps hold time, with the macro's clock arriving together with
       the register's (the planned 50 ps lead is still open)
   * - Hold, D pins
     - ``s_axis_tlast`` with its 0 ps minimum delay, through two hold buffers
       and a rebuffer into ``beat_last``

Checks of the script
--------------------

A session fails when a group pattern matches nothing, when a group has no
constrained path, when a report line is not understood, when an excerpt
lacks its start, end, arrival, required time or slack, when the printed slack
differs from the one found, when the DEF is not the one that the sign-off
read, or when a sign-off item is missing. ``make worst_paths_bad`` runs the
slow functional session on a copy of the DEF with the coefficient capture
registers renamed, which must fail:

.. code-block:: text

   FAIL build/paths/renamed/final.def is not the layout that the last sign-off read, so its parasitics do not belong to it
   FAIL group coefficient_read: pins lane*.u_lane.coefficient*/D match nothing
   FAIL section coefficient_read is missing from the excerpts
   worst_paths: 3 failed

The first copy added a suffix (``coefficient_copy``), which the pattern's
closing ``*`` still matched, so only the DEF check failed. The copy now uses
another name. In scratch copies of the script, the exchange group turned on in
the BIST mode failed with ``group exchange matches no constrained path``, and
a report with a fanout column failed on every path line.

Not covered
-----------

Setup at the fast corner, the typical corner, setup in scan shift and hold on
the ports one by one were not reported. Six full-adder carry outputs that
drive nothing have no parasitics in the file. An excerpt keeps the first and
last stage and the three slowest between them, and the whole paths are in
``build/paths`` (one ``.rpt`` for each session). Every path through a macro
rests on the macros' typical-only views, so those figures are estimates.

Excerpts
--------

This section is the output of ``make worst_paths``
(``build/paths/excerpts.rst``) and is replaced by a new run at release.

Made on the final DEF with sha256 7b3fbb01071e, the layout that the last whole sign-off read.

Setup at the slow corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_/QN``
     - ``lane[0].u_lane.u_row_add.sum[30]$_DFF_P_/D``
     - 38.55
   * - Coefficient read through the page select
     - ``lane[0].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27]``
     - ``lane[0].u_lane.coefficient[27]$_DFF_P_/D``
     - 151.89
   * - Row update (multipliers, adders, partial sums)
     - ``lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_/QN``
     - ``lane[0].u_lane.u_row_add.sum[30]$_DFF_P_/D``
     - 38.55
   * - Exchange bus into the vector macros
     - ``u_exchange.write_copy[1]$_DFF_P_/QN``
     - ``lane[1].u_lane.u_vec_ram.u_macro/wmask_in[55]``
     - 134.83
   * - Input stream in (s_axis_tdata, tvalid, tlast)
     - ``s_axis_tdata[16]``
     - ``u_parser.page_good$_DFF_P_/D``
     - 39.32
   * - Input stream ready out (s_axis_tready)
     - ``u_parser.s_axis_tready$_SDFF_PP0_/QN``
     - ``s_axis_tready``
     - 156.47
   * - Output stream out (m_axis_tdata, tvalid, tlast)
     - ``u_packer.m_axis_tdata[86]$_DFFE_PP_/QN``
     - ``m_axis_tdata[86]``
     - 165.20
   * - Output stream ready in (m_axis_tready)
     - ``m_axis_tready``
     - ``u_packer.m_axis_tdata[98]$_DFFE_PP_/D``
     - 61.34
   * - Step strobe in (step_strobe)
     - ``step_strobe``
     - ``strobe$_DFF_P_/D``
     - 134.14
   * - Status out (status_*)
     - ``status_fallback$_DFF_P_/QN``
     - ``status_fallback``
     - 361.03
   * - Scan chain inputs (scan_in)
     - ``scan_in[0]``
     - ``u_parser.queue_data[2][16]$_DFFE_PP_/SI``
     - 182.09
   * - Scan chain outputs (scan_out)
     - ``lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/QN``
     - ``scan_out[13]``
     - 148.61
   * - BIST start in (bist_start)
     - ``bist_start``
     - ``bist_start_taken$_DFF_P_/D``
     - 185.99
   * - BIST result out (bist_done, bist_pass)
     - ``u_bist.bist_done$_SDFFE_PP0P_/QN``
     - ``bist_done``
     - 182.88
   * - Reset pin to the synchronizer (rst_n)
     - ``rst_n``
     - ``u_sync.stages[0]$_DFF_P_/D``
     - 822.17

The sign-off's worst path of this mode and corner runs from ``s_axis_tdata[16]`` to ``u_parser.page_good$_DFF_P_/D`` with 39.51 ps of slack. This session finds 38.55 ps (-0.96 ps) on another path.

Worst overall:

.. code-block:: text

   Startpoint: lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_
   Endpoint: lane[0].u_lane.u_row_add.sum[30]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    328.42  328.42   clock network delay (propagated)
      1.70   43.32   98.10  426.52 v lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
      2.77   40.39   63.32  813.60 v _073745_/Y (OR3x1_ASAP7_75t_R)
                                     ...
      7.29   54.51   85.18 1060.98 v _087239_/Y (OA211x2_ASAP7_75t_R)
      0.57   64.44   60.39 1121.37 ^ _087250_/Y (AOI322xp5_ASAP7_75t_R)
             64.44    0.04 1121.41 ^ lane[0].u_lane.u_row_add.sum[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1121.41   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    276.34 1185.34   clock network delay (propagated)
                    -30.00 1155.34   clock uncertainty
                     45.15 1200.49   clock reconvergence pessimism
                    -40.54 1159.95   library setup time
                           1159.95   data required time
                             38.55   slack (MET)

Coefficient read through the page select:

.. code-block:: text

   Startpoint: lane[0].u_lane.coef[7].u_coef_ram.u_macro
   Endpoint: lane[0].u_lane.coefficient[27]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    331.16  331.16   clock network delay (propagated)
      3.04    8.14  239.80  570.96 v lane[0].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27] (fakeram_256x64)
                                     ...
     18.24  160.54  105.08  769.98 ^ rebuffer10561/Y (INVx2_ASAP7_75t_R)
      8.73  143.35  148.14  918.13 ^ _094267_/Y (AND4x1_ASAP7_75t_R)
      0.85   70.89   67.30  985.43 v _094546_/Y (NAND5xp2_ASAP7_75t_R)
             70.89    0.09  985.52 v lane[0].u_lane.coefficient[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            985.52   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.16 1184.16   clock network delay (propagated)
                    -30.00 1154.16   clock uncertainty
                     12.87 1167.03   clock reconvergence pessimism
                    -29.62 1137.41   library setup time
                           1137.41   data required time
                            151.89   slack (MET)

Row update (multipliers, adders, partial sums): the worst path overall.

Exchange bus into the vector macros:

.. code-block:: text

   Startpoint: u_exchange.write_copy[1]$_DFF_P_
   Endpoint: lane[1].u_lane.u_vec_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    329.01  329.01   clock network delay (propagated)
      2.47   51.63  107.70  436.71 v u_exchange.write_copy[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
     42.68  144.80  126.37  711.00 ^ rebuffer10865/Y (BUFx5_ASAP7_75t_R)
     41.90  140.56  135.00  846.00 ^ rebuffer6748/Y (BUFx5_ASAP7_75t_R)
     45.60  151.93  126.45  972.45 ^ rebuffer1888/Y (BUFx5_ASAP7_75t_R)
            115.55   10.64  983.09 ^ lane[1].u_lane.u_vec_ram.u_macro/wmask_in[55] (fakeregfile_64x64)
                            983.09   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    276.05 1185.05   clock network delay (propagated)
                    -30.00 1155.05   clock uncertainty
                     12.87 1167.92   clock reconvergence pessimism
                    -50.00 1117.92   library setup time
                           1117.92   data required time
                            134.83   slack (MET)

Input stream in (s_axis_tdata, tvalid, tlast):

.. code-block:: text

   Startpoint: s_axis_tdata[16] (input port clocked by clk)
   Endpoint: u_parser.page_good$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    327.09  327.09   clock network delay (propagated)
                    410.00  737.09 v input external delay
      4.08   29.04   12.78  749.87 v s_axis_tdata[16] (in)
                                     ...
      0.58   39.43   33.44  962.93 ^ _067665_/SN (FAx1_ASAP7_75t_SL)
      0.89   65.62   44.95 1007.88 v _067669_/Y (NAND5xp2_ASAP7_75t_R)
                                     ...
      0.61   11.82   35.88 1065.04 ^ hold13008/Y (BUFx2_ASAP7_75t_R)
                                     ...
             13.40    0.04 1097.82 ^ u_parser.page_good$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1097.82   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    285.66 1194.66   clock network delay (propagated)
                    -30.00 1164.66   clock uncertainty
                    -27.52 1137.15   library setup time
                           1137.15   data required time
                             39.32   slack (MET)

Input stream ready out (s_axis_tready):

.. code-block:: text

   Startpoint: u_parser.s_axis_tready$_SDFF_PP0_
   Endpoint: s_axis_tready (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    328.98  328.98   clock network delay (propagated)
      5.86   69.16   95.53  424.51 v u_parser.s_axis_tready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     17.63  117.99   70.29  494.80 ^ _069501_/Y (INVx2_ASAP7_75t_L)
      9.63   66.52   61.67  556.47 ^ rebuffer2049/Y (BUFx2_ASAP7_75t_L)
     13.36   54.88   45.63  602.10 ^ output9065/Y (BUFx3_ASAP7_75t_SL)
             57.48    6.78  608.88 ^ s_axis_tready (out)
                            608.88   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.75 1184.75   clock network delay (propagated)
                    -30.00 1154.75   clock uncertainty
                     20.60 1175.35   clock reconvergence pessimism
                   -410.00  765.35   output external delay
                            765.35   data required time
                            156.47   slack (MET)

Output stream out (m_axis_tdata, tvalid, tlast):

.. code-block:: text

   Startpoint: u_packer.m_axis_tdata[86]$_DFFE_PP_
   Endpoint: m_axis_tdata[86] (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    329.69  329.69   clock network delay (propagated)
      1.66   33.78   71.97  401.66 v u_packer.m_axis_tdata[86]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      9.81  152.59   80.19  481.85 ^ _078564_/Y (INVx1_ASAP7_75t_R)
     14.96   62.44   53.68  535.53 ^ output9047/Y (BUFx3_ASAP7_75t_SL)
             64.56    6.58  542.12 ^ m_axis_tdata[86] (out)
                            542.12   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.75 1184.75   clock network delay (propagated)
                    -30.00 1154.75   clock uncertainty
                      7.57 1162.32   clock reconvergence pessimism
                   -455.00  707.32   output external delay
                            707.32   data required time
                            165.20   slack (MET)

Output stream ready in (m_axis_tready):

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_packer.m_axis_tdata[98]$_DFFE_PP_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    327.09  327.09   clock network delay (propagated)
                    455.00  782.09 ^ input external delay
      2.81   26.79   10.37  792.46 ^ m_axis_tready (in)
      7.45   31.83   28.80  821.25 ^ input8786/Y (BUFx3_ASAP7_75t_SL)
                                     ...
      8.10   70.48   42.82  995.26 v rebuffer10965/Y (INVx1_ASAP7_75t_SL)
      0.78   85.58   68.85 1064.11 ^ _095222_/Y (OAI331xp33_ASAP7_75t_R)
             85.58    0.08 1064.20 ^ u_packer.m_axis_tdata[98]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                           1064.20   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    279.75 1188.75   clock network delay (propagated)
                    -30.00 1158.75   clock uncertainty
                    -33.22 1125.54   library setup time
                           1125.54   data required time
                             61.34   slack (MET)

Step strobe in (step_strobe):

.. code-block:: text

   Startpoint: step_strobe (input port clocked by clk)
   Endpoint: strobe$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    327.09  327.09   clock network delay (propagated)
                    500.00  827.09 v input external delay
      1.73   16.61    5.77  832.86 v step_strobe (in)
                                     ...
      0.97   15.76   35.44  891.01 v _092229_/Y (AND2x2_ASAP7_75t_R)
      0.57   14.96   40.98  931.99 v hold12998/Y (BUFx4_ASAP7_75t_R)
      0.59   15.02   40.63  972.62 v hold12999/Y (BUFx4_ASAP7_75t_R)
                                     ...
             10.68    0.04 1002.50 v strobe$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1002.50   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    277.02 1186.02   clock network delay (propagated)
                    -30.00 1156.02   clock uncertainty
                    -19.38 1136.64   library setup time
                           1136.64   data required time
                            134.14   slack (MET)

Status out (status_*):

.. code-block:: text

   Startpoint: status_fallback$_DFF_P_
   Endpoint: status_fallback (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    324.27  324.27   clock network delay (propagated)
      3.02   45.79   78.18  402.46 v status_fallback$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      2.53   47.56   37.89  440.34 ^ _074559_/Y (INVx1_ASAP7_75t_R)
     11.26   45.76   37.06  477.40 ^ output9085/Y (BUFx3_ASAP7_75t_SL)
             46.75    3.90  481.29 ^ status_fallback (out)
                            481.29   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.75 1184.75   clock network delay (propagated)
                    -30.00 1154.75   clock uncertainty
                      7.57 1162.32   clock reconvergence pessimism
                   -320.00  842.32   output external delay
                            842.32   data required time
                            361.03   slack (MET)

Scan chain inputs (scan_in):

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_parser.queue_data[2][16]$_DFFE_PP_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    327.09  327.09   clock network delay (propagated)
                    450.00  777.09 v input external delay
      0.80   11.69    2.71  779.80 v scan_in[0] (in)
                                     ...
      0.58   14.98   42.98  843.80 v hold12231/Y (BUFx4_ASAP7_75t_R)
                                     ...
      0.69   15.24   40.94  925.54 v hold12233/Y (BUFx4_ASAP7_75t_R)
      0.62   15.09   40.82  966.36 v hold15891/Y (BUFx4_ASAP7_75t_R)
             15.09    0.04  966.40 v u_parser.queue_data[2][16]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                            966.40   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    282.35 1191.35   clock network delay (propagated)
                    -30.00 1161.35   clock uncertainty
                    -12.85 1148.49   library setup time
                           1148.49   data required time
                            182.09   slack (MET)

Scan chain outputs (scan_out):

.. code-block:: text

   Startpoint: lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_
   Endpoint: scan_out[13] (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    322.46  322.46   clock network delay (propagated)
      9.73  159.91  151.59  474.05 ^ lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      1.79   40.11   52.63  526.68 ^ _101193_/Y (HB1xp67_ASAP7_75t_L)
     10.36   41.47   35.17  561.85 ^ output9070/Y (BUFx3_ASAP7_75t_SL)
             41.71    1.86  563.71 ^ scan_out[13] (out)
                            563.71   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.75 1184.75   clock network delay (propagated)
                    -30.00 1154.75   clock uncertainty
                      7.57 1162.32   clock reconvergence pessimism
                   -450.00  712.32   output external delay
                            712.32   data required time
                            148.61   slack (MET)

BIST start in (bist_start):

.. code-block:: text

   Startpoint: bist_start (input port clocked by clk)
   Endpoint: bist_start_taken$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    327.09  327.09   clock network delay (propagated)
                    450.00  777.09 v input external delay
      1.74   16.64    5.79  782.88 v bist_start (in)
                                     ...
      0.66   12.90   34.98  841.30 v _092262_/Y (AND2x2_ASAP7_75t_R)
      0.53   14.88   39.78  881.09 v hold14074/Y (BUFx4_ASAP7_75t_R)
      0.64   15.13   40.71  921.80 v hold14075/Y (BUFx4_ASAP7_75t_R)
                                     ...
             10.84    0.04  951.86 v bist_start_taken$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            951.86   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    279.82 1188.82   clock network delay (propagated)
                    -30.00 1158.82   clock uncertainty
                    -20.97 1137.85   library setup time
                           1137.85   data required time
                            185.99   slack (MET)

BIST result out (bist_done, bist_pass):

.. code-block:: text

   Startpoint: u_bist.bist_done$_SDFFE_PP0P_
   Endpoint: bist_done (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    325.89  325.89   clock network delay (propagated)
      8.67  117.64  108.19  434.08 ^ u_bist.bist_done$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      2.62   55.17   51.60  485.68 v _065188_/Y (INVx1_ASAP7_75t_R)
     11.23   37.05   39.91  525.59 v output8933/Y (BUFx3_ASAP7_75t_SL)
             38.26    3.84  529.43 v bist_done (out)
                            529.43   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    275.75 1184.75   clock network delay (propagated)
                    -30.00 1154.75   clock uncertainty
                      7.57 1162.32   clock reconvergence pessimism
                   -450.00  712.32   output external delay
                            712.32   data required time
                            182.88   slack (MET)

Reset pin to the synchronizer (rst_n):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_sync.stages[0]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                      0.00    0.00 ^ input external delay
      1.93   20.35    7.30    7.30 ^ rst_n (in)
      7.89   54.19   40.75   48.05 ^ rebuffer8650/Y (BUFx2_ASAP7_75t_L)
             54.20    0.43   48.48 ^ u_sync.stages[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             48.48   data arrival time
                    909.00  909.00   max_delay
                    -38.35  870.65   library setup time
                            870.65   data required time
                            822.17   slack (MET)

Setup at the slow corner, BIST mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_/QN``
     - ``lane[0].u_lane.u_row_add.sum[30]$_DFF_P_/D``
     - 38.55
   * - Coefficient read through the page select
     - ``lane[0].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27]``
     - ``lane[0].u_lane.coefficient[27]$_DFF_P_/D``
     - 151.89
   * - Row update (multipliers, adders, partial sums)
     - ``lane[0].u_lane.u_row_add.s4_normal[2]$_DFF_P_/QN``
     - ``lane[0].u_lane.u_row_add.sum[30]$_DFF_P_/D``
     - 38.55
   * - BIST collars into the macro inputs
     - ``lane[0].u_lane.u_vec_ram.data$_DFF_P_/QN``
     - ``lane[0].u_lane.u_vec_ram.u_macro/wdata_in[30]``
     - 291.84
   * - Input stream in (s_axis_tdata, tvalid, tlast)
     - ``s_axis_tdata[16]``
     - ``u_parser.page_good$_DFF_P_/D``
     - 39.32
   * - Input stream ready out (s_axis_tready)
     - ``u_parser.s_axis_tready$_SDFF_PP0_/QN``
     - ``s_axis_tready``
     - 156.47
   * - Output stream out (m_axis_tdata, tvalid, tlast)
     - ``u_packer.m_axis_tdata[86]$_DFFE_PP_/QN``
     - ``m_axis_tdata[86]``
     - 165.20
   * - Output stream ready in (m_axis_tready)
     - ``m_axis_tready``
     - ``u_packer.m_axis_tdata[98]$_DFFE_PP_/D``
     - 61.34
   * - Step strobe in (step_strobe)
     - ``step_strobe``
     - ``strobe$_DFF_P_/D``
     - 134.14
   * - Status out (status_*)
     - ``status_fallback$_DFF_P_/QN``
     - ``status_fallback``
     - 361.03
   * - Scan chain inputs (scan_in)
     - ``scan_in[0]``
     - ``u_parser.queue_data[2][16]$_DFFE_PP_/SI``
     - 182.09
   * - Scan chain outputs (scan_out)
     - ``lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/QN``
     - ``scan_out[13]``
     - 148.61
   * - BIST start in (bist_start)
     - ``bist_start``
     - ``bist_start_taken$_DFF_P_/D``
     - 185.99
   * - BIST result out (bist_done, bist_pass)
     - ``u_bist.bist_done$_SDFFE_PP0P_/QN``
     - ``bist_done``
     - 182.88
   * - Reset pin to the synchronizer (rst_n)
     - ``rst_n``
     - ``u_sync.stages[0]$_DFF_P_/D``
     - 822.17

The sign-off's worst path of this mode and corner runs from ``s_axis_tdata[16]`` to ``u_parser.page_good$_DFF_P_/D`` with 39.51 ps of slack. This session finds 38.55 ps (-0.96 ps) on another path.

Worst overall: the same path and slack as in the functional mode.

Coefficient read through the page select: the same path and slack as in the functional mode.

Row update (multipliers, adders, partial sums): the worst path overall.

BIST collars into the macro inputs:

.. code-block:: text

   Startpoint: lane[0].u_lane.u_vec_ram.data$_DFF_P_
   Endpoint: lane[0].u_lane.u_vec_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    332.73  332.73   clock network delay (propagated)
      1.87   45.66   98.87  431.60 ^ lane[0].u_lane.u_vec_ram.data$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
     24.71  131.30   90.34  615.75 ^ rebuffer10799/Y (BUFx3_ASAP7_75t_R)
     14.51  118.00  104.96  720.71 ^ rebuffer4149/Y (BUFx2_ASAP7_75t_R)
     11.16  130.71  106.95  827.67 v _095575_/Y (OAI21x1_ASAP7_75t_R)
             98.14    2.66  830.33 v lane[0].u_lane.u_vec_ram.u_macro/wdata_in[30] (fakeregfile_64x64)
                            830.33   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    280.30 1189.30   clock network delay (propagated)
                    -30.00 1159.30   clock uncertainty
                     12.87 1172.16   clock reconvergence pessimism
                    -50.00 1122.16   library setup time
                           1122.16   data required time
                            291.84   slack (MET)

Input stream in (s_axis_tdata, tvalid, tlast): the same path and slack as in the functional mode.

Input stream ready out (s_axis_tready): the same path and slack as in the functional mode.

Output stream out (m_axis_tdata, tvalid, tlast): the same path and slack as in the functional mode.

Output stream ready in (m_axis_tready): the same path and slack as in the functional mode.

Step strobe in (step_strobe): the same path and slack as in the functional mode.

Status out (status_*): the same path and slack as in the functional mode.

Scan chain inputs (scan_in): the same path and slack as in the functional mode.

Scan chain outputs (scan_out): the same path and slack as in the functional mode.

BIST start in (bist_start): the same path and slack as in the functional mode.

BIST result out (bist_done, bist_pass): the same path and slack as in the functional mode.

Reset pin to the synchronizer (rst_n): the same path and slack as in the functional mode.

Hold at the fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Macro inputs
     - ``lane[0].u_lane.coef_addr[3][5]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[6].u_coef_ram.u_macro/addr_in[5]``
     - 16.95
   * - Scan-in hops (SI pins)
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Functional D pins
     - ``s_axis_tlast``
     - ``u_parser.beat_last$_DFF_P_/D``
     - 13.44

The sign-off's worst path of this mode and corner runs from ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN`` to ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI`` with 9.03 ps of slack. This session finds 9.04 ps (+0.01 ps) on the same path.

Worst overall:

.. code-block:: text

   Startpoint: lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_
   Endpoint: lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    177.35  177.35   clock network delay (propagated)
      1.07   15.06   37.97  215.32 v lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
             15.06    0.06  215.37 v lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                            215.37   data arrival time
                    213.19  213.19   clock network delay (propagated)
                      8.00  221.19   clock uncertainty
                    -22.98  198.20   clock reconvergence pessimism
                      8.13  206.33   library hold time
                            206.33   data required time
                              9.04   slack (MET)

Macro inputs:

.. code-block:: text

   Startpoint: lane[0].u_lane.coef_addr[3][5]$_DFF_P_
   Endpoint: lane[0].u_lane.coef[6].u_coef_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    180.38  180.38   clock network delay (propagated)
      3.13   27.79   46.00  226.38 ^ lane[0].u_lane.coef_addr[3][5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      9.59   43.49   22.71  249.09 v _082920_/Y (OAI22x1_ASAP7_75t_R)
             34.81    5.72  254.81 v lane[0].u_lane.coef[6].u_coef_ram.u_macro/addr_in[5] (fakeram_256x64)
                            254.81   data arrival time
                    198.07  198.07   clock network delay (propagated)
                      8.00  206.07   clock uncertainty
                    -18.21  187.85   clock reconvergence pessimism
                     50.00  237.85   library hold time
                            237.85   data required time
                             16.95   slack (MET)

Scan-in hops (SI pins): the worst path overall.

Functional D pins:

.. code-block:: text

   Startpoint: s_axis_tlast (input port clocked by clk)
   Endpoint: u_parser.beat_last$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    171.38  171.38   clock network delay (propagated)
                      0.00  171.38 v input external delay
      4.96   17.45    5.61  176.99 v s_axis_tlast (in)
      0.52    6.49   23.34  200.33 v hold13120/Y (BUFx4_ASAP7_75t_R)
      2.79   10.74   14.91  215.24 v rebuffer6614/Y (BUFx2_ASAP7_75t_R)
      0.63    6.57   18.40  233.64 v hold15268/Y (BUFx4_ASAP7_75t_R)
              6.57    0.04  233.68 v u_parser.beat_last$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            233.68   data arrival time
                    204.42  204.42   clock network delay (propagated)
                      8.00  212.42   clock uncertainty
                      7.82  220.24   library hold time
                            220.24   data required time
                             13.44   slack (MET)

Hold at the fast corner, BIST mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Macro inputs
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[3].u_coef_ram.u_macro/addr_in[3]``
     - 13.64
   * - Scan-in hops (SI pins)
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Functional D pins
     - ``s_axis_tlast``
     - ``u_parser.beat_last$_DFF_P_/D``
     - 13.44

The sign-off's worst path of this mode and corner runs from ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN`` to ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI`` with 9.03 ps of slack. This session finds 9.04 ps (+0.01 ps) on the same path.

Worst overall: the same path and slack as in the functional mode.

Macro inputs:

.. code-block:: text

   Startpoint: lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_
   Endpoint: lane[0].u_lane.coef[3].u_coef_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    177.35  177.35   clock network delay (propagated)
      1.07   14.82   39.00  216.34 ^ lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      1.06    7.14   18.39  234.73 ^ hold12924/Y (BUFx4_ASAP7_75t_R)
      6.94   29.74   14.39  249.13 v _082894_/Y (OAI22x1_ASAP7_75t_R)
             22.61    1.85  250.98 v lane[0].u_lane.coef[3].u_coef_ram.u_macro/addr_in[3] (fakeram_256x64)
                            250.98   data arrival time
                    197.20  197.20   clock network delay (propagated)
                      8.00  205.20   clock uncertainty
                    -17.86  187.34   clock reconvergence pessimism
                     50.00  237.34   library hold time
                            237.34   data required time
                             13.64   slack (MET)

Scan-in hops (SI pins): the worst path overall.

Functional D pins: the same path and slack as in the functional mode.

Hold at the fast corner, scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Macro inputs
     - ``lane[0].u_lane.coef_addr[3][5]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[6].u_coef_ram.u_macro/addr_in[5]``
     - 16.95
   * - Scan-in hops (SI pins)
     - ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN``
     - ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI``
     - 9.04
   * - Functional D pins
     - ``s_axis_tlast``
     - ``u_parser.beat_last$_DFF_P_/D``
     - 13.44

The sign-off's worst path of this mode and corner runs from ``lane[0].u_lane.coef[3].u_coef_ram.address[3]$_DFF_P_/QN`` to ``lane[0].u_lane.coef[2].u_coef_ram.access$_DFF_P_/SI`` with 9.03 ps of slack. This session finds 9.04 ps (+0.01 ps) on the same path.

Worst overall: the same path and slack as in the functional mode.

Macro inputs: the same path and slack as in the functional mode.

Scan-in hops (SI pins): the worst path overall.

Functional D pins: the same path and slack as in the functional mode.

