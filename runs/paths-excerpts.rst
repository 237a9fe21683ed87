Made on the final DEF with sha256 730458b199a1, the layout that the last whole sign-off read.

Setup at the slow corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``s_axis_tdata[16]``
     - ``u_parser.page_header_taken$_SDFF_PP0_/D``
     - 48.75
   * - Coefficient read through the page select
     - ``lane[2].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27]``
     - ``lane[2].u_lane.coefficient[27]$_DFF_P_/D``
     - 248.59
   * - Row update (multipliers, adders, partial sums)
     - ``lane[3].u_lane.u_scale.s3_carry[2]$_DFF_P_/QN``
     - ``lane[3].u_lane.u_scale.s4_significand[39]$_DFF_P_/D``
     - 104.36
   * - Exchange bus into the vector macros
     - ``u_exchange.write_copy[3]$_DFF_P_/QN``
     - ``lane[3].u_lane.u_vec_ram.u_macro/wmask_in[9]``
     - 210.53
   * - Input stream in (s_axis_tdata, tvalid, tlast)
     - ``s_axis_tdata[16]``
     - ``u_parser.page_header_taken$_SDFF_PP0_/D``
     - 48.75
   * - Input stream ready out (s_axis_tready)
     - ``u_parser.s_axis_tready$_SDFF_PP0_/QN``
     - ``s_axis_tready``
     - 251.39
   * - Output stream out (m_axis_tdata, tvalid, tlast)
     - ``u_packer.m_axis_tdata[1]$_DFFE_PP_/QN``
     - ``m_axis_tdata[1]``
     - 223.31
   * - Output stream ready in (m_axis_tready)
     - ``m_axis_tready``
     - ``u_packer.out_response$_DFFE_PP_/D``
     - 89.05
   * - Step strobe in (step_strobe)
     - ``step_strobe``
     - ``strobe$_DFF_P_/D``
     - 104.64
   * - Status out (status_*)
     - ``status_error$_DFF_P_/QN``
     - ``status_error``
     - 417.55
   * - Scan chain inputs (scan_in)
     - ``scan_in[10]``
     - ``lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/SI``
     - 120.67
   * - Scan chain outputs (scan_out)
     - ``lane[1].u_lane.u_product.s2_carry[1][11]$_DFF_P_/QN``
     - ``scan_out[4]``
     - 191.13
   * - BIST start in (bist_start)
     - ``bist_start``
     - ``bist_start_taken$_DFF_P_/D``
     - 146.96
   * - BIST result out (bist_done, bist_pass)
     - ``u_bist.bist_pass$_SDFFE_PP0P_/QN``
     - ``bist_pass``
     - 235.38
   * - Reset pin to the synchronizer (rst_n)
     - ``rst_n``
     - ``u_sync.stages[0]$_DFF_P_/D``
     - 829.39
   * - Release 1.4's patch (through the OR2 spare)
     - ``u_parser.beat_data[0]$_DFF_P_/QN``
     - ``u_config.overrun_count[30]$_DFF_P_/D``
     - 118.43

The sign-off's worst path of this mode and corner runs from ``s_axis_tdata[16]`` to ``u_parser.page_header_taken$_SDFF_PP0_/D`` with 48.75 ps of slack. This session finds 48.75 ps (+0.00 ps) on the same path.

Worst overall:

.. code-block:: text

   Startpoint: s_axis_tdata[16] (input port clocked by clk)
   Endpoint: u_parser.page_header_taken$_SDFF_PP0_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    318.66  318.66   clock network delay (propagated)
                    410.00  728.66 v input external delay
      3.73   27.11   12.91  741.57 v s_axis_tdata[16] (in)
      0.72   11.50   34.83  776.40 v hold12739/Y (BUFx2_ASAP7_75t_R)
                                     ...
      2.11   18.27   35.20  882.50 v remap11986/Y (MAJx2_ASAP7_75t_SL)
                                     ...
      0.69   88.03   49.33 1045.49 ^ _100667_/Y (NOR5xp2_ASAP7_75t_R)
             88.03    0.06 1045.55 ^ u_parser.page_header_taken$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                           1045.55   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    262.54 1171.54   clock network delay (propagated)
                    -30.00 1141.54   clock uncertainty
                    -47.23 1094.31   library setup time
                           1094.31   data required time
                             48.75   slack (MET)

Coefficient read through the page select:

.. code-block:: text

   Startpoint: lane[2].u_lane.coef[7].u_coef_ram.u_macro
   Endpoint: lane[2].u_lane.coefficient[27]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    272.35  272.35   clock network delay (propagated)
      2.92    8.09  239.80  512.15 v lane[2].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27] (fakeram_256x64)
                                     ...
     11.70   98.27   70.90  613.56 ^ rebuffer2430/Y (BUFx2_ASAP7_75t_R)
      6.08  101.31  118.85  732.41 ^ _064231_/Y (AND4x1_ASAP7_75t_R)
      1.29   34.16   83.57  815.98 ^ remap10723/Y (AND5x1_ASAP7_75t_R)
                                     ...
            113.19    5.78  886.07 v lane[2].u_lane.coefficient[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            886.07   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    270.53 1179.53   clock network delay (propagated)
                    -30.00 1149.53   clock uncertainty
                     19.36 1168.89   clock reconvergence pessimism
                    -34.23 1134.66   library setup time
                           1134.66   data required time
                            248.59   slack (MET)

Row update (multipliers, adders, partial sums):

.. code-block:: text

   Startpoint: lane[3].u_lane.u_scale.s3_carry[2]$_DFF_P_
   Endpoint: lane[3].u_lane.u_scale.s4_significand[39]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    316.57  316.57   clock network delay (propagated)
      6.81   95.81  133.81  450.38 v lane[3].u_lane.u_scale.s3_carry[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.45   80.62   67.75  518.13 ^ _065702_/Y (OAI322xp33_ASAP7_75t_R)
                                     ...
      2.87   97.38   53.32  716.62 ^ _083569_/CON (FAx1_ASAP7_75t_L)
                                     ...
      0.60   46.31   76.87 1021.05 v _097533_/SN (FAx1_ASAP7_75t_R)
                                     ...
             22.35    0.04 1041.76 ^ lane[3].u_lane.u_scale.s4_significand[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1041.76   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    262.85 1171.85   clock network delay (propagated)
                    -30.00 1141.85   clock uncertainty
                     36.40 1178.25   clock reconvergence pessimism
                    -32.14 1146.11   library setup time
                           1146.11   data required time
                            104.36   slack (MET)

Exchange bus into the vector macros:

.. code-block:: text

   Startpoint: u_exchange.write_copy[3]$_DFF_P_
   Endpoint: lane[3].u_lane.u_vec_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    314.50  314.50   clock network delay (propagated)
      2.34   52.13   99.03  413.53 ^ u_exchange.write_copy[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
     38.28  129.61  104.83  597.00 ^ rebuffer8827/Y (BUFx5_ASAP7_75t_R)
     66.41  142.45  133.53  730.54 ^ rebuffer8828/Y (BUFx8_ASAP7_75t_R)
     50.53  164.98  136.11  866.65 ^ rebuffer2045/Y (BUFx5_ASAP7_75t_R)
            124.55    8.05  874.70 ^ lane[3].u_lane.u_vec_ram.u_macro/wmask_in[9] (fakeregfile_64x64)
                            874.70   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    230.90 1139.90   clock network delay (propagated)
                    -30.00 1109.90   clock uncertainty
                     25.32 1135.22   clock reconvergence pessimism
                    -50.00 1085.22   library setup time
                           1085.22   data required time
                            210.53   slack (MET)

Input stream in (s_axis_tdata, tvalid, tlast): the worst path overall.

Input stream ready out (s_axis_tready):

.. code-block:: text

   Startpoint: u_parser.s_axis_tready$_SDFF_PP0_
   Endpoint: s_axis_tready (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    304.44  304.44   clock network delay (propagated)
      6.38   73.37   96.17  400.60 v u_parser.s_axis_tready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     13.99  117.53   76.29  476.89 ^ _074622_/Y (INVx2_ASAP7_75t_R)
     12.45   54.32   50.20  527.08 ^ output9267/Y (BUFx3_ASAP7_75t_SL)
             59.37    9.19  536.27 ^ s_axis_tready (out)
                            536.27   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    318.66 1227.66   clock network delay (propagated)
                    -30.00 1197.66   clock uncertainty
                   -410.00  787.66   output external delay
                            787.66   data required time
                            251.39   slack (MET)

Output stream out (m_axis_tdata, tvalid, tlast):

.. code-block:: text

   Startpoint: u_packer.m_axis_tdata[1]$_DFFE_PP_
   Endpoint: m_axis_tdata[1] (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    319.14  319.14   clock network delay (propagated)
      2.25   39.39   73.39  392.53 v u_packer.m_axis_tdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.53   20.46   19.59  412.12 ^ _064975_/Y (INVx1_ASAP7_75t_R)
      8.95   73.31   56.42  468.55 ^ rebuffer2163/Y (BUFx2_ASAP7_75t_R)
     12.79   53.19   44.23  512.78 ^ output9176/Y (BUFx3_ASAP7_75t_SL)
             55.71    6.57  519.34 ^ m_axis_tdata[1] (out)
                            519.34   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    318.66 1227.66   clock network delay (propagated)
                    -30.00 1197.66   clock uncertainty
                   -455.00  742.66   output external delay
                            742.66   data required time
                            223.31   slack (MET)

Output stream ready in (m_axis_tready):

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_packer.out_response$_DFFE_PP_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    318.66  318.66   clock network delay (propagated)
                    455.00  773.66 v input external delay
      2.80   22.23   10.11  783.77 v m_axis_tready (in)
                                     ...
      1.29   16.57   42.30  848.78 v hold13606/Y (BUFx4_ASAP7_75t_R)
                                     ...
      2.62  126.98   64.68  957.28 ^ _094780_/Y (NOR2xp33_ASAP7_75t_R)
                                     ...
      0.61   63.82   35.66 1018.44 ^ _094808_/Y (OAI32xp33_ASAP7_75t_R)
             63.82    0.05 1018.49 ^ u_packer.out_response$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                           1018.49   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    270.61 1179.61   clock network delay (propagated)
                    -30.00 1149.61   clock uncertainty
                    -42.07 1107.54   library setup time
                           1107.54   data required time
                             89.05   slack (MET)

Step strobe in (step_strobe):

.. code-block:: text

   Startpoint: step_strobe (input port clocked by clk)
   Endpoint: strobe$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    318.66  318.66   clock network delay (propagated)
                    500.00  818.66 v input external delay
      1.79   16.85    6.35  825.01 v step_strobe (in)
                                     ...
      1.36   16.25   35.65  882.62 v _095949_/Y (AND2x2_ASAP7_75t_R)
                                     ...
      0.65   15.18   39.20  980.57 v hold13106/Y (BUFx4_ASAP7_75t_R)
      0.55   14.92   40.65 1021.23 v hold13622/Y (BUFx4_ASAP7_75t_R)
             14.92    0.02 1021.24 v strobe$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1021.24   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    267.27 1176.27   clock network delay (propagated)
                    -30.00 1146.27   clock uncertainty
                    -20.39 1125.88   library setup time
                           1125.88   data required time
                            104.64   slack (MET)

Status out (status_*):

.. code-block:: text

   Startpoint: status_error$_DFF_P_
   Endpoint: status_error (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    312.38  312.38   clock network delay (propagated)
      1.46   31.77   67.42  379.80 v status_error$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      3.31   55.51   37.79  417.59 ^ _078990_/Y (INVx1_ASAP7_75t_R)
     11.36   46.52   38.41  456.01 ^ output9286/Y (BUFx3_ASAP7_75t_SL)
             47.61    4.10  460.11 ^ status_error (out)
                            460.11   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    318.66 1227.66   clock network delay (propagated)
                    -30.00 1197.66   clock uncertainty
                   -320.00  877.66   output external delay
                            877.66   data required time
                            417.55   slack (MET)

Scan chain inputs (scan_in):

.. code-block:: text

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    318.66  318.66   clock network delay (propagated)
                    450.00  768.66 v input external delay
      1.41   14.71    4.95  773.61 v scan_in[10] (in)
                                     ...
      0.71   15.30   40.86  903.83 v hold12589/Y (BUFx4_ASAP7_75t_R)
      0.78   15.48   41.18  945.01 v hold12590/Y (BUFx4_ASAP7_75t_R)
      0.65   15.17   41.00  986.01 v hold13108/Y (BUFx4_ASAP7_75t_R)
                                     ...
             10.89    0.05 1016.16 v lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                           1016.16   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    269.41 1178.41   clock network delay (propagated)
                    -30.00 1148.41   clock uncertainty
                    -11.58 1136.83   library setup time
                           1136.83   data required time
                            120.67   slack (MET)

Scan chain outputs (scan_out):

.. code-block:: text

   Startpoint: lane[1].u_lane.u_product.s2_carry[1][11]$_DFF_P_
   Endpoint: scan_out[4] (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    320.33  320.33   clock network delay (propagated)
      9.84  163.66  153.43  473.76 ^ lane[1].u_lane.u_product.s2_carry[1][11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.66   22.17   49.16  522.92 ^ _101065_/Y (HB1xp67_ASAP7_75t_L)
     10.20   40.20   32.09  555.01 ^ output9278/Y (BUFx3_ASAP7_75t_SL)
             40.35    1.51  556.53 ^ scan_out[4] (out)
                            556.53   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    318.66 1227.66   clock network delay (propagated)
                    -30.00 1197.66   clock uncertainty
                   -450.00  747.66   output external delay
                            747.66   data required time
                            191.13   slack (MET)

BIST start in (bist_start):

.. code-block:: text

   Startpoint: bist_start (input port clocked by clk)
   Endpoint: bist_start_taken$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    318.66  318.66   clock network delay (propagated)
                    450.00  768.66 v input external delay
      1.69   16.26    5.99  774.65 v bist_start (in)
                                     ...
      0.59   12.65   32.32  828.19 v _094789_/Y (AND2x2_ASAP7_75t_R)
                                     ...
      0.66   15.20   39.25  896.51 v hold12767/Y (BUFx4_ASAP7_75t_R)
      0.65   10.94   30.14  926.65 v hold13104/Y (BUFx2_ASAP7_75t_R)
                                     ...
             11.20    0.05  983.34 v bist_start_taken$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            983.34   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    271.86 1180.86   clock network delay (propagated)
                    -30.00 1150.86   clock uncertainty
                    -20.57 1130.30   library setup time
                           1130.30   data required time
                            146.96   slack (MET)

BIST result out (bist_done, bist_pass):

.. code-block:: text

   Startpoint: u_bist.bist_pass$_SDFFE_PP0P_
   Endpoint: bist_pass (output port clocked by clk)
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    316.12  316.12   clock network delay (propagated)
      7.80  107.22  104.01  420.13 ^ u_bist.bist_pass$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      2.50   51.67   49.12  469.25 v _074639_/Y (INVx1_ASAP7_75t_R)
     11.19   36.85   39.21  508.46 v output9136/Y (BUFx3_ASAP7_75t_SL)
             38.05    3.81  512.27 v bist_pass (out)
                            512.27   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    318.66 1227.66   clock network delay (propagated)
                    -30.00 1197.66   clock uncertainty
                   -450.00  747.66   output external delay
                            747.66   data required time
                            235.38   slack (MET)

Reset pin to the synchronizer (rst_n):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_sync.stages[0]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                      0.00    0.00 ^ input external delay
      1.49   17.06    5.98    5.98 ^ rst_n (in)
     11.45   46.52   30.08   36.05 ^ input8986/Y (BUFx3_ASAP7_75t_SL)
             48.35    5.33   41.38 ^ u_sync.stages[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             41.38   data arrival time
                    909.00  909.00   max_delay
                    -38.23  870.77   library setup time
                            870.77   data required time
                            829.39   slack (MET)

Release 1.4's patch (through the OR2 spare):

.. code-block:: text

   Startpoint: u_parser.beat_data[0]$_DFF_P_
   Endpoint: u_config.overrun_count[30]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    304.49  304.49   clock network delay (propagated)
      2.40   53.01   99.81  404.31 ^ u_parser.beat_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
      5.20   37.97   55.89  750.06 v spare_c23_or2_0/Y (OR2x2_ASAP7_75t_R)
                                     ...
      5.16   45.11   57.19  883.34 ^ remap12264/Y (AND4x2_ASAP7_75t_L)
                                     ...
      0.67   20.53   66.24 1017.81 v _100581_/Y (OA211x2_ASAP7_75t_R)
             20.53    0.05 1017.87 v u_config.overrun_count[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1017.87   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    268.49 1177.49   clock network delay (propagated)
                    -30.00 1147.49   clock uncertainty
                     11.49 1158.98   clock reconvergence pessimism
                    -22.68 1136.30   library setup time
                           1136.30   data required time
                            118.43   slack (MET)

Setup at the slow corner, BIST mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``s_axis_tdata[16]``
     - ``u_parser.page_header_taken$_SDFF_PP0_/D``
     - 48.75
   * - Coefficient read through the page select
     - ``lane[2].u_lane.coef[7].u_coef_ram.u_macro/rd_out[27]``
     - ``lane[2].u_lane.coefficient[27]$_DFF_P_/D``
     - 248.59
   * - Row update (multipliers, adders, partial sums)
     - ``lane[3].u_lane.u_scale.s3_carry[2]$_DFF_P_/QN``
     - ``lane[3].u_lane.u_scale.s4_significand[39]$_DFF_P_/D``
     - 104.36
   * - BIST collars into the macro inputs
     - ``lane[2].u_lane.coef[2].u_coef_ram.data$_DFF_P_/QN``
     - ``lane[2].u_lane.coef[2].u_coef_ram.u_macro/wd_in[11]``
     - 257.05
   * - Input stream in (s_axis_tdata, tvalid, tlast)
     - ``s_axis_tdata[16]``
     - ``u_parser.page_header_taken$_SDFF_PP0_/D``
     - 48.75
   * - Input stream ready out (s_axis_tready)
     - ``u_parser.s_axis_tready$_SDFF_PP0_/QN``
     - ``s_axis_tready``
     - 251.39
   * - Output stream out (m_axis_tdata, tvalid, tlast)
     - ``u_packer.m_axis_tdata[1]$_DFFE_PP_/QN``
     - ``m_axis_tdata[1]``
     - 223.31
   * - Output stream ready in (m_axis_tready)
     - ``m_axis_tready``
     - ``u_packer.out_response$_DFFE_PP_/D``
     - 89.05
   * - Step strobe in (step_strobe)
     - ``step_strobe``
     - ``strobe$_DFF_P_/D``
     - 104.64
   * - Status out (status_*)
     - ``status_error$_DFF_P_/QN``
     - ``status_error``
     - 417.55
   * - Scan chain inputs (scan_in)
     - ``scan_in[10]``
     - ``lane[2].u_lane.u_product.s1_a[0][1]$_DFF_P_/SI``
     - 120.67
   * - Scan chain outputs (scan_out)
     - ``lane[1].u_lane.u_product.s2_carry[1][11]$_DFF_P_/QN``
     - ``scan_out[4]``
     - 191.13
   * - BIST start in (bist_start)
     - ``bist_start``
     - ``bist_start_taken$_DFF_P_/D``
     - 146.96
   * - BIST result out (bist_done, bist_pass)
     - ``u_bist.bist_pass$_SDFFE_PP0P_/QN``
     - ``bist_pass``
     - 235.38
   * - Reset pin to the synchronizer (rst_n)
     - ``rst_n``
     - ``u_sync.stages[0]$_DFF_P_/D``
     - 829.39
   * - Release 1.4's patch (through the OR2 spare)
     - ``u_sequencer.packet_open$_DFFE_PP_/QN``
     - ``u_config.overrun_count[30]$_DFF_P_/D``
     - 298.77

The sign-off's worst path of this mode and corner runs from ``s_axis_tdata[16]`` to ``u_parser.page_header_taken$_SDFF_PP0_/D`` with 48.75 ps of slack. This session finds 48.75 ps (+0.00 ps) on the same path.

Worst overall: the same path and slack as in the functional mode.

Coefficient read through the page select: the same path and slack as in the functional mode.

Row update (multipliers, adders, partial sums): the same path and slack as in the functional mode.

BIST collars into the macro inputs:

.. code-block:: text

   Startpoint: lane[2].u_lane.coef[2].u_coef_ram.data$_DFF_P_
   Endpoint: lane[2].u_lane.coef[2].u_coef_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    312.63  312.63   clock network delay (propagated)
      3.21   59.10  107.81  420.43 v lane[2].u_lane.coef[2].u_coef_ram.data$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
     16.63   70.49   64.81  548.09 v rebuffer1931/Y (BUFx3_ASAP7_75t_R)
     13.27   79.06   95.15  643.24 v rebuffer1932/Y (BUFx2_ASAP7_75t_R)
      5.24  246.33  147.17  790.41 ^ _092195_/Y (NAND2xp33_ASAP7_75t_R)
            184.75    0.51  790.93 ^ lane[2].u_lane.coef[2].u_coef_ram.u_macro/wd_in[11] (fakeram_256x64)
                            790.93   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    207.48 1116.48   clock network delay (propagated)
                    -30.00 1086.48   clock uncertainty
                     11.49 1097.97   clock reconvergence pessimism
                    -50.00 1047.97   library setup time
                           1047.97   data required time
                            257.05   slack (MET)

Input stream in (s_axis_tdata, tvalid, tlast): the worst path overall.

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

Release 1.4's patch (through the OR2 spare):

.. code-block:: text

   Startpoint: u_sequencer.packet_open$_DFFE_PP_
   Endpoint: u_config.overrun_count[30]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    317.33  317.33   clock network delay (propagated)
      3.00   56.60  108.49  425.82 v u_sequencer.packet_open$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                                     ...
      0.60   14.66   56.73  537.72 v spare_c23_and2_0/Y (AND2x2_ASAP7_75t_R)
                                     ...
      5.16   45.11   57.19  722.29 ^ remap12264/Y (AND4x2_ASAP7_75t_L)
                                     ...
      0.67   20.53   66.24  856.76 v _100581_/Y (OA211x2_ASAP7_75t_R)
             20.53    0.05  856.82 v u_config.overrun_count[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            856.82   data arrival time
                    909.00  909.00   clock clk (rise edge)
                    268.49 1177.49   clock network delay (propagated)
                    -30.00 1147.49   clock uncertainty
                     30.77 1178.27   clock reconvergence pessimism
                    -22.68 1155.58   library setup time
                           1155.58   data required time
                            298.77   slack (MET)

Hold at the fast corner, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Macro inputs
     - ``u_exchange.write_row[9]$_DFF_P_/QN``
     - ``lane[2].u_lane.u_vec_ram.u_macro/waddr_in[3]``
     - 16.88
   * - Scan-in hops (SI pins)
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Functional D pins
     - ``s_axis_tdata[110]``
     - ``u_parser.beat_data[110]$_DFF_P_/D``
     - 11.03
   * - Release 1.4's patch (through the OR2 spare)
     - ``strobe$_DFF_P_/QN``
     - ``u_config.overrun_count[0]$_DFF_P_/D``
     - 77.16

The sign-off's worst path of this mode and corner runs from ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN`` to ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI`` with 9.39 ps of slack. This session finds 9.39 ps (-0.00 ps) on the same path.

Worst overall:

.. code-block:: text

   Startpoint: u_packer.m_axis_tdata[2]$_DFFE_PP_
   Endpoint: u_packer.m_axis_tdata[9]$_DFFE_PP_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    164.33  164.33   clock network delay (propagated)
      3.15   23.60   35.32  199.65 v u_packer.m_axis_tdata[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             23.61    0.22  199.87 v u_packer.m_axis_tdata[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                            199.87   data arrival time
                    196.12  196.12   clock network delay (propagated)
                      8.00  204.12   clock uncertainty
                    -19.63  184.49   clock reconvergence pessimism
                      5.99  190.48   library hold time
                            190.48   data required time
                              9.39   slack (MET)

Macro inputs:

.. code-block:: text

   Startpoint: u_exchange.write_row[9]$_DFF_P_
   Endpoint: lane[2].u_lane.u_vec_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    168.75  168.75   clock network delay (propagated)
      1.60   18.41   38.98  207.73 ^ u_exchange.write_row[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      7.54   33.20   17.91  225.64 v _081010_/Y (OAI22x1_ASAP7_75t_R)
             25.68    3.05  228.69 v lane[2].u_lane.u_vec_ram.u_macro/waddr_in[3] (fakeregfile_64x64)
                            228.69   data arrival time
                    170.26  170.26   clock network delay (propagated)
                      8.00  178.26   clock uncertainty
                    -16.45  161.81   clock reconvergence pessimism
                     50.00  211.81   library hold time
                            211.81   data required time
                             16.88   slack (MET)

Scan-in hops (SI pins): the worst path overall.

Functional D pins:

.. code-block:: text

   Startpoint: s_axis_tdata[110] (input port clocked by clk)
   Endpoint: u_parser.beat_data[110]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    162.82  162.82   clock network delay (propagated)
                      0.00  162.82 v input external delay
      3.37   12.35    5.51  168.33 v s_axis_tdata[110] (in)
      2.27    6.93   10.69  179.02 v input8999/Y (BUFx3_ASAP7_75t_SL)
      0.55    6.47   17.73  196.75 v hold12884/Y (BUFx4_ASAP7_75t_R)
      0.57    6.49   16.48  213.23 v hold12885/Y (BUFx4_ASAP7_75t_R)
              6.49    0.03  213.26 v u_parser.beat_data[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            213.26   data arrival time
                    186.58  186.58   clock network delay (propagated)
                      8.00  194.58   clock uncertainty
                      7.64  202.22   library hold time
                            202.22   data required time
                             11.03   slack (MET)

Release 1.4's patch (through the OR2 spare):

.. code-block:: text

   Startpoint: strobe$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_config.overrun_count[0]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    167.66  167.66   clock network delay (propagated)
      0.81   13.09   35.78  203.44 ^ strobe$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      9.20   19.71   13.75  217.19 ^ rebuffer7283/Y (BUFx3_ASAP7_75t_SL)
      3.72   13.71   20.69  237.88 ^ _098583_/Y (OR2x2_ASAP7_75t_L)
      4.87   18.77   21.51  259.38 ^ spare_c23_or2_0/Y (OR2x2_ASAP7_75t_R)
                                     ...
             10.54    0.04  270.50 v u_config.overrun_count[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            270.50   data arrival time
                    199.85  199.85   clock network delay (propagated)
                      8.00  207.85   clock uncertainty
                    -18.48  189.36   clock reconvergence pessimism
                      3.98  193.35   library hold time
                            193.35   data required time
                             77.16   slack (MET)

Hold at the fast corner, BIST mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Macro inputs
     - ``lane[1].u_lane.u_vec_ram.address[3]$_DFF_P_/QN``
     - ``lane[1].u_lane.u_vec_ram.u_macro/waddr_in[3]``
     - 17.48
   * - Scan-in hops (SI pins)
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Functional D pins
     - ``s_axis_tdata[110]``
     - ``u_parser.beat_data[110]$_DFF_P_/D``
     - 11.03
   * - Release 1.4's patch (through the OR2 spare)
     - ``strobe$_DFF_P_/QN``
     - ``u_config.overrun_count[0]$_DFF_P_/D``
     - 77.16

The sign-off's worst path of this mode and corner runs from ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN`` to ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI`` with 9.39 ps of slack. This session finds 9.39 ps (-0.00 ps) on the same path.

Worst overall: the same path and slack as in the functional mode.

Macro inputs:

.. code-block:: text

   Startpoint: lane[1].u_lane.u_vec_ram.address[3]$_DFF_P_
   Endpoint: lane[1].u_lane.u_vec_ram.u_macro
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    165.14  165.14   clock network delay (propagated)
      3.25   28.51   44.75  209.89 ^ lane[1].u_lane.u_vec_ram.address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      5.51   23.36   18.14  228.04 v _081000_/Y (OAI22x1_ASAP7_75t_R)
             17.60    0.88  228.92 v lane[1].u_lane.u_vec_ram.u_macro/waddr_in[3] (fakeregfile_64x64)
                            228.92   data arrival time
                    164.25  164.25   clock network delay (propagated)
                      8.00  172.25   clock uncertainty
                    -10.81  161.44   clock reconvergence pessimism
                     50.00  211.44   library hold time
                            211.44   data required time
                             17.48   slack (MET)

Scan-in hops (SI pins): the worst path overall.

Functional D pins: the same path and slack as in the functional mode.

Release 1.4's patch (through the OR2 spare): the same path and slack as in the functional mode.

Hold at the fast corner, scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Worst overall
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Scan-in hops (SI pins)
     - ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN``
     - ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI``
     - 9.39
   * - Functional D pins
     - ``s_axis_tdata[110]``
     - ``u_parser.beat_data[110]$_DFF_P_/D``
     - 14.14
   * - Release 1.4's patch (through the OR2 spare)
     - ``strobe$_DFF_P_/QN``
     - ``u_config.overrun_count[0]$_DFF_P_/D``
     - 77.16

The sign-off's worst path of this mode and corner runs from ``u_packer.m_axis_tdata[2]$_DFFE_PP_/QN`` to ``u_packer.m_axis_tdata[9]$_DFFE_PP_/SI`` with 9.39 ps of slack. This session finds 9.39 ps (-0.00 ps) on the same path.

Worst overall: the same path and slack as in the functional mode.

Scan-in hops (SI pins): the worst path overall.

Functional D pins:

.. code-block:: text

   Startpoint: s_axis_tdata[110] (input port clocked by clk)
   Endpoint: u_parser.beat_data[110]$_DFF_P_
       Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------
                    165.92  165.92   clock network delay (propagated)
                      0.00  165.92 v input external delay
      3.37   12.35    5.51  171.44 v s_axis_tdata[110] (in)
      2.27    6.93   10.69  182.13 v input8999/Y (BUFx3_ASAP7_75t_SL)
      0.55    6.47   17.73  199.86 v hold12884/Y (BUFx4_ASAP7_75t_R)
      0.57    6.49   16.48  216.33 v hold12885/Y (BUFx4_ASAP7_75t_R)
              6.49    0.03  216.36 v u_parser.beat_data[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            216.36   data arrival time
                    186.58  186.58   clock network delay (propagated)
                      8.00  194.58   clock uncertainty
                      7.64  202.22   library hold time
                            202.22   data required time
                             14.14   slack (MET)

Release 1.4's patch (through the OR2 spare): the same path and slack as in the functional mode.

