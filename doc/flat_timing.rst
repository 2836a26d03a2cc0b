Flat timing
===========

This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run R25
(``make check-flat-timing``). Do not edit it by hand.

The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each
of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.
The level view times the top with the engine's Liberty views, as the top's sign-off does, and the
engine alone is timed with its own constraints and parasitics. Parasitics are the flow's extraction,
so the figures differ from sign-off's, which extracts afresh. Slack is in ns.

=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
Mode   Corner        Setup, flat  Setup, top, engine views  Setup, engine alone  Hold, flat  Hold, top, engine views  Hold, engine alone
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
func   ss_100C_1v60  0.340        0.651                     0.340                0.469       0.469                    0.388
func   tt_025C_1v80  3.818        3.796                     2.998                0.236       0.236                    0.168
func   ff_n40C_1v95  5.042        5.027                     3.362                0.138       0.139                    0.100
shift  ss_100C_1v60  3.790        4.480                     1.623                0.469       0.469                    0.388
shift  tt_025C_1v80  7.758        8.044                     2.998                0.265       0.266                    0.168
shift  ff_n40C_1v95  9.369        9.568                     3.362                0.138       0.162                    0.100
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================

Worst paths
-----------

The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.
Levels counts the cells between the launching register or input port and the endpoint, and
repeaters are the buffers, inverters and delay cells among them. A stage's delay holds the wire into
the cell as well as the cell, and net is the wire into the endpoint.

Setup at ss, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                           Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================
0.340  15.574   setup  clk     20      1          ``u_engine3/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine3/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.659   setup  clk     20      1          ``u_engine2/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine2/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.705   setup  clk     20      1          ``u_engine1/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine1/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.515   setup  clk     20      1          ``u_engine0/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine0/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.345  15.491   setup  clk     19      4          ``u_engine3/u_context_queue.read_pointer[0]$_DFFE_PN0P_``  ``u_engine3/u_line_fit.reach[3][8]$_DFF_P_``       fa_1 1.11, fa_1 1.04, fa_1 1.00
=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================

Setup at tt, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  ======  ===============  ======  =========  ==========================================  ==============================================  ==============================================================
Slack  Arrival  Check   Clocks           Levels  Repeaters  Startpoint                                  Endpoint                                        Largest stages (ns)
=====  =======  ======  ===============  ======  =========  ==========================================  ==============================================  ==============================================================
3.818  10.249   setup   clk              11      11         ``scan_in[6]``                              ``u_vote3.best_valid$_DFF_PP0_``                input delay 5.00, buf_2 0.47, buf_4 0.39
4.289  5.064    output  clk              10      10         ``u_vote3.best_intercept_sum[23]$_DFF_P_``  ``scan_out[6]``                                 sdfxtp_1 0.34, buf_2 0.33, inv_1 0.27
4.915  9.223    setup   clk fall to clk  2       2          ``u_table_a.u_sram``                        ``u_hit_input.lane_path[0].radius[0]$_DFF_P_``  sky130_sram_1kbyte_1rw1r_8x1024_8 0.46, inv_2 0.13, inv_2 0.10
4.930  4.423    output  clk              7       7          ``u_vote2.best_bin[0]$_DFF_P_``             ``scan_out[5]``                                 sdfxtp_1 0.40, buf_1 0.30, inv_4 0.27
5.003  9.127    setup   clk fall to clk  1       1          ``u_table_a.u_sram``                        ``u_hit_input.lane_path[0].radius[1]$_DFF_P_``  sky130_sram_1kbyte_1rw1r_8x1024_8 0.41, buf_4 0.18, net 0.01
=====  =======  ======  ===============  ======  =========  ==========================================  ==============================================  ==============================================================

Hold at ff, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================
Slack  Arrival  Check    Clocks  Levels  Repeaters  Startpoint                                                    Endpoint                                                      Largest stages (ns)
=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================
0.138  1.621    hold     clk     0       0          ``u_engine3/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine3/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.642    hold     clk     0       0          ``u_engine2/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine2/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.648    hold     clk     0       0          ``u_engine1/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine1/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.597    hold     clk     0       0          ``u_engine0/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine0/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.139  1.774    removal  clk     2       1          ``u_reset_sync.stages[1]$_DFF_PN0_``                          ``u_window_queue.write_pointer[1]$_DFFE_PP0P_``               sdfrtp_1 0.20, mux2_2 0.12, buf_2 0.07
=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================

Hold at tt, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =======  ======  ======  =========  ===================================================================  ===================================================================  ======================================
Slack  Arrival  Check    Clocks  Levels  Repeaters  Startpoint                                                           Endpoint                                                             Largest stages (ns)
=====  =======  =======  ======  ======  =========  ===================================================================  ===================================================================  ======================================
0.236  2.709    removal  clk     2       1          ``u_reset_sync.stages[1]$_DFF_PN0_``                                 ``u_window_queue.write_pointer[1]$_DFFE_PP0P_``                      sdfrtp_1 0.32, mux2_2 0.18, buf_2 0.10
0.265  2.464    hold     clk     0       0          ``u_engine3/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine3/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.425    hold     clk     0       0          ``u_engine0/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine0/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.498    hold     clk     0       0          ``u_engine2/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine2/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.507    hold     clk     0       0          ``u_engine1/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine1/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
=====  =======  =======  ======  ======  =========  ===================================================================  ===================================================================  ======================================

Setup at ss, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                              Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
3.790  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[16]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.790  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[15]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.798  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[14]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.799  8.984    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[13]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.800  8.983    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[12]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================

Setup at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                              Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
7.758  4.888    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[16]$_DFF_PN0_``  dlygate4sd3_1 0.63, buf_4 0.44, buf_12 0.36
7.758  4.888    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[15]$_DFF_PN0_``  dlygate4sd3_1 0.63, buf_4 0.44, buf_12 0.36
7.763  4.887    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[14]$_DFF_PN0_``  dlygate4sd3_1 0.63, buf_4 0.44, buf_12 0.36
7.764  4.887    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[13]$_DFF_PN0_``  dlygate4sd3_1 0.63, buf_4 0.44, buf_12 0.36
7.765  4.886    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[12]$_DFF_PN0_``  dlygate4sd3_1 0.63, buf_4 0.44, buf_12 0.36
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================

Hold at ff, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                     Endpoint                                                       Largest stages (ns)
=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================
0.138  1.621    hold   clk     0       0          ``u_engine3/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine3/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.642    hold   clk     0       0          ``u_engine2/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine2/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.648    hold   clk     0       0          ``u_engine1/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine1/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.597    hold   clk     0       0          ``u_engine0/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine0/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.139  1.613    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_shift[27].held[2]$_DFF_P_``  ``u_engine3/u_tangent_unit.radius_shift[28].held[2]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================

Hold at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  ===================================================================  ===================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                           Endpoint                                                             Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================================================================  ===================================================================  =======================
0.265  2.464    hold   clk     0       0          ``u_engine3/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine3/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.425    hold   clk     0       0          ``u_engine0/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine0/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.498    hold   clk     0       0          ``u_engine2/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine2/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.507    hold   clk     0       0          ``u_engine1/u_tangent_unit.half_product_shift[8].held[21]$_DFF_P_``  ``u_engine1/u_tangent_unit.half_product_shift[9].held[21]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
0.265  2.463    hold   clk     0       0          ``u_engine3/u_pair_sequencer.x_b[0]$_SDFF_PP1_``                     ``u_engine3/u_tangent_unit.radius_shift[1].held[3]$_DFF_P_``         sdfxtp_1 0.31, net 0.00
=====  =======  =====  ======  ======  =========  ===================================================================  ===================================================================  =======================
