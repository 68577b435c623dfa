Worst paths of run route-1 at each corner
=========================================

These are the worst paths of ``clk`` in the ``func`` mode on the routed design of run route-1, with the
parasitics that the flow extracted (``make final-paths``, ``flow/report_final_paths.tcl``, both corners loaded in
one session). Sign-off's own timing, one corner at a time, is in runs/signoff.csv and the sign-off section of
runs/route_1.rst. Slow setup and hold, then fast setup and hold::

   Startpoint: series/lanes_owned$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: gather/candidate_data[7]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         353.6  353.6   clock network delay (propagated)
                   21.2    0.0  353.6 ^ series/lanes_owned$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        5    7.1   53.3   72.6  426.2 ^ series/lanes_owned$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
        2    1.3   17.0   41.8  468.0 ^ series/hold25620/Y (BUFx2_ASAP7_75t_R)
        1    1.9   20.1   32.1  500.1 ^ series/hold21723/Y (BUFx2_ASAP7_75t_R)
        8    9.3   29.4   16.8  516.9 v series/_10269_/Y (INVx3_ASAP7_75t_SL)
        3    3.1   30.0   28.5  545.4 v series/_10270_/Y (AND4x1_ASAP7_75t_SL)
        1    2.0   36.4   28.7  574.1 ^ series/_10271_/Y (INVx1_ASAP7_75t_R)
        2    7.6   39.9   17.7  591.7 v series/_10272_/Y (NAND2x2_ASAP7_75t_SL)
       45   37.4   82.9   51.3  643.1 v place13187/Y (BUFx5_ASAP7_75t_L)
        1    0.6   20.1   90.5  733.6 v gather/_09896_/Y (OA211x2_ASAP7_75t_R)
        2    3.1   26.7   48.4  782.0 v gather/_09897_/Y (OA21x2_ASAP7_75t_R)
        4   11.7   68.5   76.6  858.6 v gather/_09930_/Y (OR5x2_ASAP7_75t_SL)
        8   19.2  159.1  107.4  966.0 v gather/_14667_/Y (OR3x1_ASAP7_75t_SL)
       33   33.4   79.9   78.9 1044.9 v gather/place12399/Y (BUFx5_ASAP7_75t_L)
       10   16.4   82.6   80.3 1125.2 v gather/place12398/Y (BUFx2_ASAP7_75t_L)
        1   21.2  243.3  119.9 1245.1 ^ gather/_15652_/Y (AOI22x1_ASAP7_75t_SL)
                  249.0   21.3 1266.4 ^ gather/candidate_data[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               1266.4   data arrival time
                        1017.0 1017.0   clock clk (rise edge)
                         301.5 1318.5   clock network delay (propagated)
                         -30.0 1288.5   clock uncertainty
                           5.9 1294.4   clock reconvergence pessimism
                               1294.4 ^ gather/candidate_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -40.9 1253.5   library setup time
                               1253.5   data required time
   -------------------------------------------------------------------------
                               1253.5   data required time
                               -1266.4   data arrival time
   -------------------------------------------------------------------------
                                -12.9   slack (VIOLATED)

   Startpoint: rate_unit/column_power[196]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: series/candidates[72]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Corner: slow
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         345.5  345.5   clock network delay (propagated)
                   22.6    0.0  345.5 ^ rate_unit/column_power[196]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        5    2.8   44.1   68.9  414.4 v rate_unit/column_power[196]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7   12.1   37.0  451.4 v hold23037/Y (BUFx2_ASAP7_75t_R)
                   12.1    0.1  451.5 v series/candidates[72]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                451.5   data arrival time
                           0.0    0.0   clock clk (rise edge)
                         416.0  416.0   clock network delay (propagated)
                           8.0  424.0   clock uncertainty
                          -5.9  418.1   clock reconvergence pessimism
                                418.1 ^ series/candidates[72]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          21.4  439.5   library hold time
                                439.5   data required time
   -------------------------------------------------------------------------
                                439.5   data required time
                               -451.5   data arrival time
   -------------------------------------------------------------------------
                                 12.0   slack (MET)

   Startpoint: rsp_ready (input port clocked by clk)
   Endpoint: response/g_queue[0].behind[101]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: fast
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         224.1  224.1   clock network delay (propagated)
                         550.0  774.1 ^ input external delay
        1    2.4    8.2    2.4  776.4 ^ rsp_ready (in)
        5    7.3   24.3   17.5  794.0 ^ input293/Y (BUFx2_ASAP7_75t_L)
        5    4.0   29.1   20.1  814.1 v response/_2889_/Y (NOR2x1_ASAP7_75t_SL)
        2    2.7   16.7   22.5  836.6 v response/_3929_/Y (OR3x1_ASAP7_75t_SL)
       53   72.6   17.6   21.5  858.1 v response/place14528/Y (BUFx10_ASAP7_75t_L)
       20   27.6   38.9  137.6  995.7 v response/place14526/Y (BUFx5_ASAP7_75t_L)
        1    0.7   12.9   26.8 1022.5 v response/_4063_/Y (AO211x2_ASAP7_75t_SL)
        1    0.9    8.8   11.0 1033.4 v response/_4064_/Y (OA21x2_ASAP7_75t_SL)
                    8.8    0.1 1033.5 v response/g_queue[0].behind[101]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               1033.5   data arrival time
                        1017.0 1017.0   clock clk (rise edge)
                         195.3 1212.3   clock network delay (propagated)
                         -30.0 1182.3   clock uncertainty
                           0.0 1182.3   clock reconvergence pessimism
                               1182.3 ^ response/g_queue[0].behind[101]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -9.9 1172.4   library setup time
                               1172.4   data required time
   -------------------------------------------------------------------------
                               1172.4   data required time
                               -1033.5   data arrival time
   -------------------------------------------------------------------------
                                138.9   slack (MET)

   Startpoint: rate_unit/carry_b[35]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rate_unit/result_a[39]$_SDFF_PP1_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Corner: fast
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         194.1  194.1   clock network delay (propagated)
                   11.0    0.0  194.1 ^ rate_unit/carry_b[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    9.3   52.6   47.9  242.1 v rate_unit/carry_b[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   53.0    2.6  244.6 v rate_unit/result_a[39]$_SDFF_PP1_/SI (SDFHx1_ASAP7_75t_L)
                                244.6   data arrival time
                           0.0    0.0   clock clk (rise edge)
                         243.1  243.1   clock network delay (propagated)
                           8.0  251.1   clock uncertainty
                         -14.0  237.1   clock reconvergence pessimism
                                237.1 ^ rate_unit/result_a[39]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                           3.7  240.8   library hold time
                                240.8   data required time
   -------------------------------------------------------------------------
                                240.8   data required time
                               -244.6   data arrival time
   -------------------------------------------------------------------------
                                  3.8   slack (MET)

