Flat timing
===========

This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run R16
(``make check-flat-timing``). Do not edit it by hand.

The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each
of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.
The level view times the top with the engine's Liberty views, as the top's sign-off does, and the
engine alone is timed with its own constraints and parasitics. Parasitics are the flow's extraction,
so the figures differ from sign-off's, which extracts afresh. Slack is in ns.

=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
Mode   Corner        Setup, flat  Setup, top, engine views  Setup, engine alone  Hold, flat  Hold, top, engine views  Hold, engine alone
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
func   ss_100C_1v60  0.577        1.588                     0.577                0.507       0.507                    0.520
func   tt_025C_1v80  4.389        4.556                     3.010                0.279       0.289                    0.279
func   ff_n40C_1v95  5.005        5.005                     3.373                0.148       0.155                    0.148
shift  ss_100C_1v60  4.580        6.169                     1.306                0.507       0.507                    0.520
shift  tt_025C_1v80  8.162        8.979                     3.010                0.279       0.289                    0.279
shift  ff_n40C_1v95  9.632        10.183                    3.373                0.148       0.155                    0.148
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================

Worst paths
-----------

The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.

Setup at ss, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  ================================================  ================================================  ===============================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)            
=====  ================================================  ================================================  ===============================
0.577  u_engine0/u_line_fit.step[0]$_DFFE_PN0P_          ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.577  u_engine2/u_line_fit.step[0]$_DFFE_PN0P_          ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.577  u_engine3/u_line_fit.step[0]$_DFFE_PN0P_          ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.577  u_engine1/u_line_fit.step[0]$_DFFE_PN0P_          ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.12, fa_1 1.06, fa_2 0.84
0.592  ...ne0/u_tangent_unit.radius_square_3[0]$_DFF_P_  u_engine0/u_tangent_unit.live_pipe[4]$_DFF_PN0_   fa_2 0.77, fa_2 0.77, fa_2 0.77
=====  ================================================  ================================================  ===============================

Setup at tt, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  ======================================  ==========================================  =====================================
Slack  Startpoint                              Endpoint                                    Largest stages (ns)                  
=====  ======================================  ==========================================  =====================================
4.389  u_vote3.read_intercept[0]$_DFF_P_       scan_out[6]                                 buf_1 0.30, buf_6 0.30, buf_2 0.29
4.553  u_vote3.best_intercept_sum[14]$_DFF_P_  scan_out[5]                                 buf_4 0.36, buf_4 0.29, clkbuf_4 0.27
4.626  scan_in[6]                              u_vote3.best_intercept_sum[15]$_DFF_P_      buf_4 0.24, buf_2 0.24, inv_6 0.22
4.790  u_table_a.u_sram                        u_hit_input.lane_path[0].radius[6]$_DFF_P_  inv_2 0.15, inv_2 0.13, sdfxtp_1 0.01
4.797  u_table_a.u_sram                        u_hit_input.lane_path[0].radius[0]$_DFF_P_  inv_2 0.15, inv_8 0.11, sdfxtp_1 0.04
=====  ======================================  ==========================================  =====================================

Hold at ff, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.148  ...ine1/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine3/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine0/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine0/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine2/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine2/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine1/u_tangent_unit.centre_pipe[4][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[5][5]$_DFF_P_  sdfxtp_1 0.00
=====  ================================================  ================================================  ===================

Hold at tt, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.279  ...ine3/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine0/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine0/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine2/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine2/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine1/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.280  ...ine3/u_tangent_unit.centre_pipe[4][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[5][5]$_DFF_P_  sdfxtp_1 0.00
=====  ================================================  ================================================  ===================

Setup at ss, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ================================================  ===========================================
Slack  Startpoint  Endpoint                                          Largest stages (ns)                        
=====  ==========  ================================================  ===========================================
4.580  rst_n       u_engine3/u_tangent_unit.live_pipe[24]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.581  rst_n       u_engine3/u_tangent_unit.live_pipe[26]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.581  rst_n       u_engine3/u_tangent_unit.live_pipe[23]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.581  rst_n       u_engine3/u_tangent_unit.live_pipe[25]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
4.582  rst_n       u_engine3/u_tangent_unit.live_pipe[17]$_DFF_PN0_  dlygate4sd3_1 1.20, buf_4 0.80, buf_12 0.67
=====  ==========  ================================================  ===========================================

Setup at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ================================================  ==========================================
Slack  Startpoint  Endpoint                                          Largest stages (ns)                       
=====  ==========  ================================================  ==========================================
8.162  rst_n       u_engine3/u_tangent_unit.live_pipe[24]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.162  rst_n       u_engine3/u_tangent_unit.live_pipe[26]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.163  rst_n       u_engine3/u_tangent_unit.live_pipe[25]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.163  rst_n       u_engine3/u_tangent_unit.live_pipe[23]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
8.163  rst_n       u_engine3/u_tangent_unit.live_pipe[28]$_DFF_PN0_  dlygate4sd3_1 0.62, buf_4 0.46, buf_1 0.37
=====  ==========  ================================================  ==========================================

Hold at ff, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.148  ...ine1/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine3/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine0/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine0/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine2/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine2/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.148  ...ine1/u_tangent_unit.centre_pipe[4][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[5][5]$_DFF_P_  sdfxtp_1 0.00
=====  ================================================  ================================================  ===================

Hold at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.279  ...ine3/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine0/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine0/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine2/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine2/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.279  ...ine1/u_tangent_unit.centre_pipe[6][5]$_DFF_P_  ...ine1/u_tangent_unit.centre_pipe[7][5]$_DFF_P_  sdfxtp_1 0.00
0.280  ...ine3/u_tangent_unit.centre_pipe[4][5]$_DFF_P_  ...ine3/u_tangent_unit.centre_pipe[5][5]$_DFF_P_  sdfxtp_1 0.00
=====  ================================================  ================================================  ===================
