===========================================
Worst paths of the signed-off base revision
===========================================

The worst setup path at SS and the worst hold path at FF in the ``func`` mode,
as ``signoff run`` reported them for top 9 and engine 8 (its
``timing/func/CORNER/setup.rpt`` and ``hold.rpt``). The paths were picked by
their slack from the full reports with a short script, not committed.
Lane 8's paths are in Partition closure, Lane 8. The paths of the levels of
release 1.0 are in Worst paths of release 1.0, made by a committed script.

Top 9, setup at SS
==================

::

  Startpoint: m_axis_tready (input port clocked by core_clk)
  Endpoint: u_merge.u_out_gate.u_icg
            (rising clock gating-check end-point clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1   18.1510    0.0839    0.0485    0.0485 ^ core_clk (in)
       2    9.4682    0.0198    0.0265    0.0750 ^ wire3561/Y (BUFx12f_ASAP7_75t_SL)
       2   11.0952    0.0167    0.0322    0.1072 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   12.6676    0.0189    0.0322    0.1394 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   18.4037    0.0200    0.0338    0.1732 ^ clkbuf_2_2_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.2908    0.0091    0.0236    0.1969 ^ delaybuf_18_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.3604    0.0090    0.0196    0.2165 ^ delaybuf_19_core_clk/Y (BUFx16f_ASAP7_75t_L)
       4   30.7194    0.0278    0.0209    0.2373 ^ max_length3565/Y (BUFx16f_ASAP7_75t_SL)
       2   13.3700    0.0203    0.0514    0.2887 ^ clkbuf_leaf_32_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   17.3230    0.0198    0.0265    0.3152 ^ delaybuf_7_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2    4.9801    0.0111    0.0250    0.3402 ^ delaybuf_8_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2    5.6055    0.0115    0.0221    0.3623 ^ delaybuf_6_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.4548    0.0409    0.0344    0.3967 ^ u_decoder.u_config_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       8   24.9953    0.0303    0.0354    0.4322 ^ clkbuf_0_u_decoder.config_clk/Y (BUFx16f_ASAP7_75t_L)
       6    4.2547    0.0114    0.0311    0.4632 ^ clkbuf_3_0__f_u_decoder.config_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0115    0.0008    0.4640 ^ pend_rows[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                0.4000    0.8640 ^ input external delay
       1    0.6997    0.0136    0.0016    0.8655 ^ m_axis_tready (in)
       1    0.6587    0.0114    0.0263    0.8919 ^ port_buffer_m_axis_tready/Y (BUFx4_ASAP7_75t_L)
       1    0.6911    0.0115    0.0253    0.9172 ^ hold11456/Y (BUFx2_ASAP7_75t_R)
       4    2.6796    0.0255    0.0329    0.9501 ^ hold4016/Y (BUFx2_ASAP7_75t_R)
       2    1.4389    0.0186    0.0156    0.9656 v _17729_/Y (INVx1_ASAP7_75t_L)
       1    0.7905    0.0185    0.0355    1.0012 v _17805_/Y (OR3x1_ASAP7_75t_L)
       4    4.2710    0.0397    0.0362    1.0374 v _17846_/Y (AO21x1_ASAP7_75t_SL)
       4    3.4442    0.0285    0.0192    1.0566 ^ _17847_/Y (INVx2_ASAP7_75t_SL)
                      0.0285    0.0007    1.0573 ^ u_merge.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                          1.0573   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1   17.6542    0.0818    0.0427    0.9316 ^ core_clk (in)
       2    8.2460    0.0183    0.0235    0.9551 ^ wire3561/Y (BUFx12f_ASAP7_75t_SL)
       2    9.8730    0.0155    0.0278    0.9828 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   17.2548    0.0195    0.0230    1.0058 ^ delaybuf_30_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.8677    0.0096    0.0226    1.0285 ^ delaybuf_31_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.6002    0.0092    0.0185    1.0470 ^ delaybuf_32_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.6651    0.0092    0.0182    1.0652 ^ delaybuf_33_core_clk/Y (BUFx16f_ASAP7_75t_L)
       3   16.9719    0.0233    0.0208    1.0860 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   18.4065    0.0243    0.0346    1.1207 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       3    5.1358    0.0129    0.0401    1.1607 ^ clkbuf_leaf_15_core_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0130    0.0007    1.1614 ^ u_merge.u_out_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                               -0.0270    1.1344   clock uncertainty
                                0.0000    1.1344   clock reconvergence pessimism
                               -0.0653    1.0691   library setup time
                                          1.0691   data required time
  -------------------------------------------------------------------------------------
                                          1.0691   data required time
                                         -1.0573   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0118   slack (MET)

Top 9, hold at FF
=================

::

  Startpoint: u_fifo.entry[1056]$_DFF_P_
              (rising edge-triggered flip-flop clocked by pix_clk)
  Endpoint: u_fifo.entry[168]$_DFF_P_
            (rising edge-triggered flip-flop clocked by pix_clk)
  Path Group: pix_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock pix_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2    9.4380    0.0216    0.0106    0.0106 ^ pix_clk (in)
       2    4.9512    0.0070    0.0145    0.0252 ^ clkbuf_0_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       2    4.4588    0.0060    0.0121    0.0373 ^ clkbuf_1_0__f_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       4    7.4369    0.0074    0.0120    0.0492 ^ clkbuf_leaf_3_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.1375    0.0154    0.0145    0.0637 ^ u_fifo.g_entry[5].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       8   27.0040    0.0175    0.0156    0.0794 ^ clkbuf_0_u_fifo.g_entry[5].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_L)
      11   12.1238    0.0101    0.0195    0.0989 ^ clkbuf_3_0__f_u_fifo.g_entry[5].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0108    0.0012    0.1001 ^ u_fifo.entry[1056]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.0568    0.0129    0.0279    0.1280 v u_fifo.entry[1056]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.7383    0.0053    0.0142    0.1422 v hold5174/Y (BUFx2_ASAP7_75t_R)
                      0.0053    0.0001    0.1422 v u_fifo.entry[168]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.1422   data arrival time

                                0.0000    0.0000   clock pix_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2   10.6797    0.0237    0.0131    0.0131 ^ pix_clk (in)
       2    6.1929    0.0075    0.0166    0.0298 ^ clkbuf_0_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       2    6.0107    0.0067    0.0138    0.0435 ^ clkbuf_1_1__f_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       4   10.7405    0.0090    0.0142    0.0577 ^ clkbuf_leaf_2_pix_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.9511    0.0206    0.0192    0.0769 ^ u_fifo.g_entry[14].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       8   32.7009    0.0204    0.0187    0.0957 ^ clkbuf_0_u_fifo.g_entry[14].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_L)
      14   15.8019    0.0126    0.0265    0.1221 ^ clkbuf_3_0__f_u_fifo.g_entry[14].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0150    0.0030    0.1251 ^ u_fifo.entry[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.1331   clock uncertainty
                               -0.0046    0.1285   clock reconvergence pessimism
                                0.0059    0.1344   library hold time
                                          0.1344   data required time
  -------------------------------------------------------------------------------------
                                          0.1344   data required time
                                         -0.1422   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0078   slack (MET)

Engine 8, setup at SS
=====================

::

  Startpoint: g_lerp[5].u_lerp.final_sum_q[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_gearbox.buffer[71]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2   14.2604    0.0668    0.0386    0.0386 ^ core_clk (in)
       2   10.0541    0.0187    0.0372    0.0758 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   14.1059    0.0190    0.0282    0.1040 ^ clkbuf_1_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   18.2105    0.0240    0.0393    0.1433 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.5377    0.0428    0.0528    0.1961 ^ g_stage_gate[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       2   10.5708    0.0177    0.0309    0.2269 ^ clkbuf_0_g_lerp[0].u_lerp.stage5_clk/Y (BUFx16f_ASAP7_75t_L)
      11   43.8411    0.0476    0.0374    0.2644 ^ clkbuf_1_0_0_g_lerp[0].u_lerp.stage5_clk/Y (BUFx16f_ASAP7_75t_L)
      20   11.7393    0.0189    0.0531    0.3175 ^ clkbuf_leaf_19_g_lerp[0].u_lerp.stage5_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0192    0.0012    0.3187 ^ g_lerp[5].u_lerp.final_sum_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       3    2.9951    0.0453    0.0762    0.3949 v g_lerp[5].u_lerp.final_sum_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.6271    0.0132    0.0363    0.4312 v _25887_/Y (OA22x2_ASAP7_75t_L)
       1    0.7543    0.0185    0.0485    0.4797 v _25888_/Y (AO222x2_ASAP7_75t_L)
       1    0.5257    0.0177    0.0475    0.5272 v _25890_/Y (AO222x2_ASAP7_75t_L)
       1    0.6304    0.0144    0.0311    0.5582 v _25891_/Y (AO22x1_ASAP7_75t_L)
       1    0.6255    0.0118    0.0253    0.5835 v _25897_/Y (AO21x1_ASAP7_75t_L)
       2    2.3545    0.0285    0.0398    0.6233 v _25900_/Y (AO22x1_ASAP7_75t_L)
       2    2.2936    0.0204    0.0402    0.6635 v _25901_/Y (MAJx2_ASAP7_75t_L)
       2    2.4077    0.0208    0.0390    0.7025 v _25902_/Y (MAJx2_ASAP7_75t_L)
       3    2.8828    0.0227    0.0405    0.7430 v _25903_/Y (MAJx2_ASAP7_75t_L)
       2    3.0309    0.0279    0.0475    0.7905 v _25905_/Y (OA211x2_ASAP7_75t_L)
       2    2.5245    0.0216    0.0372    0.8278 v _25907_/Y (OA31x2_ASAP7_75t_L)
       2    1.9269    0.0219    0.0377    0.8654 v _25909_/Y (MAJx2_ASAP7_75t_L)
       2    2.3588    0.0206    0.0389    0.9044 v _25910_/Y (MAJx2_ASAP7_75t_L)
       2    1.9566    0.0192    0.0377    0.9420 v _25911_/Y (MAJx2_ASAP7_75t_L)
       2    2.1723    0.0200    0.0378    0.9798 v _25912_/Y (MAJx2_ASAP7_75t_L)
       1    1.0766    0.0150    0.0347    1.0146 v _25914_/Y (MAJx2_ASAP7_75t_L)
       3    7.7049    0.0561    0.0502    1.0648 ^ _25916_/Y (XNOR2x2_ASAP7_75t_L)
                      0.0594    0.0076    1.0724 ^ u_gearbox.buffer[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          1.0724   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       2   13.0382    0.0620    0.0321    0.9210 ^ core_clk (in)
       2    8.8319    0.0173    0.0325    0.9535 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2    6.4276    0.0123    0.0237    0.9772 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.5028    0.0092    0.0191    0.9963 ^ delaybuf_14_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    1.8712    0.0086    0.0178    1.0141 ^ delaybuf_15_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   11.8447    0.0174    0.0203    1.0344 ^ delaybuf_16_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2    8.8063    0.0142    0.0272    1.0615 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    1.8339    0.0318    0.0326    1.0942 ^ u_gearbox.g_slot[0].u_slot_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       8   18.9831    0.0245    0.0289    1.1231 ^ clkbuf_0_u_gearbox.g_slot[0].slot_clk/Y (BUFx16f_ASAP7_75t_L)
      11    7.8848    0.0138    0.0265    1.1496 ^ clkbuf_3_5__f_u_gearbox.g_slot[0].slot_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0141    0.0009    1.1505 ^ u_gearbox.buffer[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.0270    1.1235   clock uncertainty
                                0.0112    1.1347   clock reconvergence pessimism
                               -0.0341    1.1005   library setup time
                                          1.1005   data required time
  -------------------------------------------------------------------------------------
                                          1.1005   data required time
                                         -1.0724   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0281   slack (MET)

Engine 8, hold at FF
====================

::

  Startpoint: g_class[0].g_bank[0].u_bank.wdata[34]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_class[2].g_bank[0].u_bank.u_macro
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2   13.9308    0.0283    0.0201    0.0201 ^ core_clk (in)
       2    9.7245    0.0100    0.0178    0.0380 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   13.7764    0.0083    0.0151    0.0531 ^ clkbuf_1_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   17.6662    0.0108    0.0234    0.0765 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.3958    0.0053    0.0133    0.0898 ^ delaybuf_2_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.3218    0.0051    0.0108    0.1006 ^ delaybuf_3_core_clk/Y (BUFx16f_ASAP7_75t_L)
       3   21.6542    0.0115    0.0121    0.1127 ^ delaybuf_4_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    2.2710    0.0166    0.0199    0.1326 ^ u_load_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      16   42.1641    0.0249    0.0178    0.1504 ^ clkbuf_0_load_clk/Y (BUFx16f_ASAP7_75t_L)
      12    7.7454    0.0081    0.0193    0.1697 ^ clkbuf_4_3_0_load_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0094    0.0015    0.1713 ^ g_class[0].g_bank[0].u_bank.wdata[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1    0.5007    0.0099    0.0275    0.1988 ^ g_class[0].g_bank[0].u_bank.wdata[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.5555    0.0050    0.0123    0.2111 ^ hold5176/Y (BUFx2_ASAP7_75t_R)
       2    1.9248    0.0092    0.0128    0.2239 ^ hold4059/Y (BUFx2_ASAP7_75t_R)
       1   17.8806    0.0555    0.0212    0.2451 ^ place3030/Y (BUFx2_ASAP7_75t_L)
       3   13.5991    0.0589    0.0486    0.2937 v _24889_/Y (INVx2_ASAP7_75t_R)
                      0.0520    0.0122    0.3059 v g_class[2].g_bank[0].u_bank.u_macro/wd_in[34] (fakeram_256x64)
                                          0.3059   data arrival time

                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2   15.1725    0.0304    0.0114    0.0114 ^ core_clk (in)
       1    3.6427    0.0067    0.0166    0.0280 ^ delaybuf_17_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    3.7259    0.0057    0.0135    0.0415 ^ delaybuf_18_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    3.6647    0.0057    0.0133    0.0548 ^ delaybuf_19_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    3.7612    0.0056    0.0132    0.0680 ^ delaybuf_20_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    3.9922    0.0058    0.0139    0.0819 ^ delaybuf_21_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    4.1251    0.0058    0.0136    0.0955 ^ delaybuf_22_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    4.6234    0.0059    0.0136    0.1091 ^ delaybuf_23_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    4.0490    0.0058    0.0145    0.1235 ^ delaybuf_24_core_clk/Y (BUFx16f_ASAP7_75t_L)
       1    3.9531    0.0058    0.0135    0.1370 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       2   10.6546    0.0088    0.0137    0.1507 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
      12   56.6755    0.0284    0.0235    0.1742 ^ clkbuf_1_0__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       7   29.5529    0.0179    0.0476    0.2218 ^ clkbuf_leaf_17_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       1   25.2603    0.0166    0.0230    0.2448 ^ clock_macro_23248_clk/Y (BUFx16f_ASAP7_75t_L)
                      0.0136    0.0028    0.2475 ^ g_class[2].g_bank[0].u_bank.u_macro/clk (fakeram_256x64)
                                0.0080    0.2555   clock uncertainty
                                0.0000    0.2555   clock reconvergence pessimism
                                0.0500    0.3055   library hold time
                                          0.3055   data required time
  -------------------------------------------------------------------------------------
                                          0.3055   data required time
                                         -0.3059   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0003   slack (MET)
