Flat timing
===========

This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run R15
(``make check-flat-timing``). Do not edit it by hand.

The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each
of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.
The level view times the top with the engine's Liberty views, as the top's sign-off does, and the
engine alone is timed with its own constraints and parasitics. Parasitics are the flow's extraction,
so the figures differ from sign-off's, which extracts afresh. Slack is in ns.

=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
Mode   Corner        Setup, flat  Setup, top, engine views  Setup, engine alone  Hold, flat  Hold, top, engine views  Hold, engine alone
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
func   ss_100C_1v60  0.546        1.930                     0.546                0.483       0.483                    0.518
func   tt_025C_1v80  4.605        4.632                     3.037                0.277       0.277                    0.285
func   ff_n40C_1v95  5.006        5.006                     3.373                0.140       0.140                    0.158
shift  ss_100C_1v60  4.594        6.211                     1.310                0.483       0.483                    0.518
shift  tt_025C_1v80  8.169        9.005                     3.037                0.277       0.277                    0.285
shift  ff_n40C_1v95  9.635        10.200                    3.373                0.140       0.140                    0.158
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================

Worst paths
-----------

The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.

Setup at ss, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  ========================================  ================================================  ===============================
Slack  Startpoint                                Endpoint                                          Largest stages (ns)            
=====  ========================================  ================================================  ===============================
0.546  u_engine2/u_line_fit.step[0]$_DFFE_PN0P_  ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.546  u_engine0/u_line_fit.step[0]$_DFFE_PN0P_  ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.546  u_engine1/u_line_fit.step[0]$_DFFE_PN0P_  ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.546  u_engine3/u_line_fit.step[0]$_DFFE_PN0P_  ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.558  u_engine0/u_line_fit.step[0]$_DFFE_PN0P_  ...red[0].u_multiplier.low_partial[28]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
=====  ========================================  ================================================  ===============================

Setup at tt, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  ===============================  ==========================================  =====================================
Slack  Startpoint                       Endpoint                                    Largest stages (ns)                  
=====  ===============================  ==========================================  =====================================
4.605  u_vote1.result_word[71]$_DFF_P_  scan_out[4]                                 buf_2 0.44, buf_1 0.28, inv_4 0.27
4.692  scan_in[6]                       u_vote3.best_intercept_sum[15]$_DFF_P_      buf_4 0.23, buf_2 0.23, inv_2 0.22
4.794  u_table_a.u_sram                 u_hit_input.lane_path[0].radius[6]$_DFF_P_  inv_2 0.15, inv_2 0.13, sdfxtp_1 0.01
4.801  u_table_a.u_sram                 u_hit_input.lane_path[0].radius[0]$_DFF_P_  inv_2 0.15, inv_8 0.11, sdfxtp_1 0.04
4.808  u_table_a.u_sram                 u_hit_input.lane_path[0].radius[4]$_DFF_P_  inv_2 0.14, inv_2 0.13, sdfxtp_1 0.01
=====  ===============================  ==========================================  =====================================

Hold at ff, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  ===============================================  ==============================================  ======================================
Slack  Startpoint                                       Endpoint                                        Largest stages (ns)                   
=====  ===============================================  ==============================================  ======================================
0.140  ahb_hwrite                                       u_ahb_slave.access_write$_DFFE_PN0P_            buf_1 0.07, a21oi_1 0.06, nor2_2 0.04
0.148  ahb_haddr[10]                                    u_ahb_slave.access_index[8]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.150  ahb_haddr[7]                                     u_ahb_slave.access_index[5]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.152  ahb_haddr[9]                                     u_ahb_slave.access_index[7]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.154  u_hit_input.lane_path[1].address_hit[8]$_DFF_P_  u_hit_input.lane_path[1].lookup_hit[8]$_DFF_P_  sdfxtp_1 0.00
=====  ===============================================  ==============================================  ======================================

Hold at tt, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =============  =====================================  ======================================
Slack  Startpoint     Endpoint                               Largest stages (ns)                   
=====  =============  =====================================  ======================================
0.277  ahb_hwdata[7]  u_table_a.u_sram                       buf_1 0.08, inv_2 0.08, inv_8 0.08
0.280  ahb_haddr[10]  u_ahb_slave.access_index[8]$_DFFE_PP_  buf_1 0.17, a22o_1 0.14, sdfxtp_1 0.00
0.281  ahb_hwdata[7]  u_table_b.u_sram                       buf_1 0.08, inv_2 0.08, inv_8 0.08
0.284  ahb_haddr[7]   u_ahb_slave.access_index[5]$_DFFE_PP_  buf_1 0.17, a22o_1 0.14, sdfxtp_1 0.00
0.285  ahb_hwdata[6]  u_table_a.u_sram                       inv_2 0.09, buf_1 0.08, inv_8 0.08
=====  =============  =====================================  ======================================

Setup at ss, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ================================================  ===========================================
Slack  Startpoint  Endpoint                                          Largest stages (ns)                        
=====  ==========  ================================================  ===========================================
4.594  rst_n       u_engine3/u_tangent_unit.live_pipe[24]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.595  rst_n       u_engine3/u_tangent_unit.live_pipe[26]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.595  rst_n       u_engine3/u_tangent_unit.live_pipe[23]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.595  rst_n       u_engine3/u_tangent_unit.live_pipe[25]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.596  rst_n       u_engine3/u_tangent_unit.live_pipe[17]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
=====  ==========  ================================================  ===========================================

Setup at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ================================================  ==========================================
Slack  Startpoint  Endpoint                                          Largest stages (ns)                       
=====  ==========  ================================================  ==========================================
8.169  rst_n       u_engine3/u_tangent_unit.live_pipe[24]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.169  rst_n       u_engine3/u_tangent_unit.live_pipe[26]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.170  rst_n       u_engine3/u_tangent_unit.live_pipe[25]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.170  rst_n       u_engine3/u_tangent_unit.live_pipe[23]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.170  rst_n       u_engine3/u_tangent_unit.live_pipe[28]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
=====  ==========  ================================================  ==========================================

Hold at ff, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  ===============================================  ==============================================  ======================================
Slack  Startpoint                                       Endpoint                                        Largest stages (ns)                   
=====  ===============================================  ==============================================  ======================================
0.140  ahb_hwrite                                       u_ahb_slave.access_write$_DFFE_PN0P_            buf_1 0.07, a21oi_1 0.06, nor2_2 0.04
0.148  ahb_haddr[10]                                    u_ahb_slave.access_index[8]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.150  ahb_haddr[7]                                     u_ahb_slave.access_index[5]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.152  ahb_haddr[9]                                     u_ahb_slave.access_index[7]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.154  u_hit_input.lane_path[1].address_hit[8]$_DFF_P_  u_hit_input.lane_path[1].lookup_hit[8]$_DFF_P_  sdfxtp_1 0.00
=====  ===============================================  ==============================================  ======================================

Hold at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =============  =====================================  ======================================
Slack  Startpoint     Endpoint                               Largest stages (ns)                   
=====  =============  =====================================  ======================================
0.277  ahb_hwdata[7]  u_table_a.u_sram                       buf_1 0.08, inv_2 0.08, inv_8 0.08
0.280  ahb_haddr[10]  u_ahb_slave.access_index[8]$_DFFE_PP_  buf_1 0.17, a22o_1 0.14, sdfxtp_1 0.00
0.281  ahb_hwdata[7]  u_table_b.u_sram                       buf_1 0.08, inv_2 0.08, inv_8 0.08
0.284  ahb_haddr[7]   u_ahb_slave.access_index[5]$_DFFE_PP_  buf_1 0.17, a22o_1 0.14, sdfxtp_1 0.00
0.285  ahb_hwdata[6]  u_table_a.u_sram                       inv_2 0.09, buf_1 0.08, inv_8 0.08
=====  =============  =====================================  ======================================
