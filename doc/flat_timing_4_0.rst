Flat timing of release 4.0
==========================

This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run R29
(``make check-flat-timing``). Do not edit it by hand.

The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each
of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.
The level view times the top with the engine's Liberty views, as the top's sign-off does, and the
engine alone is timed with its own constraints and parasitics. Parasitics are sign-off's own
extraction of each level, so the level views equal the levels' sign-off. Slack is in ns.

=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
Mode   Corner        Setup, flat  Setup, top, engine views  Setup, engine alone  Hold, flat  Hold, top, engine views  Hold, engine alone
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
func   ss_100C_1v60  0.319        0.259                     0.385                0.469       0.469                    0.407
func   tt_025C_1v80  1.540        1.511                     1.829                0.232       0.264                    0.186
func   ff_n40C_1v95  2.026        2.004                     2.370                0.115       0.154                    0.104
shift  ss_100C_1v60  2.155        2.155                     0.405                0.469       0.469                    0.407
shift  tt_025C_1v80  4.896        4.896                     1.829                0.232       0.264                    0.186
shift  ff_n40C_1v95  6.091        6.091                     2.370                0.115       0.154                    0.104
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================

Worst paths
-----------

The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.
Levels counts the cells between the launching register or input port and the endpoint, and
repeaters are the buffers, inverters and delay cells among them. A stage's delay holds the wire into
the cell as well as the cell, and net is the wire into the endpoint.

Setup at ss, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================
Slack  Arrival  Check   Clocks  Levels  Repeaters  Startpoint                                             Endpoint                                                Largest stages (ns)
=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================
0.319  10.305   setup   clk     4       3          ``hit_valid[1]``                                       ``u_hit_input.lane_path[1].u_input_gate.u_cell``        input delay 5.00, buf_12 0.27, nor2b_4 0.24
0.324  8.467    output  clk     9       9          ``u_vote2.result_bin[2]$_DFF_P_``                      ``scan_out[5]``                                         sdfxtp_2 0.71, buf_1 0.61, inv_2 0.55
0.347  10.207   setup   clk     5       4          ``hit_valid[0]``                                       ``u_hit_input.lane_path[0].u_input_gate.u_cell``        input delay 5.00, nor2b_4 0.25, inv_4 0.13
0.385  11.429   setup   clk     13      0          ``u_engine0/u_tangent_unit.radius_term_1[1]$_DFF_P_``  ``u_engine0/u_tangent_unit.radius_high_2[12]$_DFF_P_``  fa_2 1.01, sdfxtp_4 0.85, fa_2 0.79
0.385  11.463   setup   clk     13      0          ``u_engine3/u_tangent_unit.radius_term_1[1]$_DFF_P_``  ``u_engine3/u_tangent_unit.radius_high_2[12]$_DFF_P_``  fa_2 1.01, sdfxtp_4 0.85, fa_2 0.79
=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================

Setup at tt, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  ================  ===================================================  ================================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint        Endpoint                                             Largest stages (ns)
=====  =======  =====  ======  ======  =========  ================  ===================================================  ================================================
1.540  7.995    setup  clk     4       3          ``hit_valid[1]``  ``u_hit_input.lane_path[1].u_input_gate.u_cell``     input delay 5.00, nor2b_4 0.16, buf_12 0.14
1.544  7.957    setup  clk     5       4          ``hit_valid[0]``  ``u_hit_input.lane_path[0].u_input_gate.u_cell``     input delay 5.00, nor2b_4 0.18, inv_12 0.09
1.611  8.364    setup  clk     7       7          ``hit_data[24]``  ``u_hit_input.lane_path[0].input_word[24]$_DFF_P_``  input delay 5.00, clkbuf_4 0.26, clkinv_2 0.12
1.631  8.348    setup  clk     6       6          ``hit_data[48]``  ``u_hit_input.lane_path[1].input_word[16]$_DFF_P_``  input delay 5.00, inv_1 0.24, inv_1 0.15
1.642  8.314    setup  clk     4       4          ``hit_data[42]``  ``u_hit_input.lane_path[1].input_word[10]$_DFF_P_``  input delay 5.00, dlygate4sd2_1 0.34, inv_1 0.19
=====  =======  =====  ======  ======  =========  ================  ===================================================  ================================================

Hold at ff, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.115  1.677    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.651    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.693    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.710    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.116  1.678    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Hold at tt, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.232  2.548    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.575    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.514    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.602    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.233  2.550    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Setup at ss, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[14]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[20]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[23]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[21]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================

Setup at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ======================================  ======================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  ======================================
4.896  3.628    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_8 0.32, clkbuf_8 0.30, buf_12 0.26
4.896  3.628    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[14]$_DFF_PP0_``  buf_8 0.32, clkbuf_8 0.30, buf_12 0.26
4.896  3.628    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[20]$_DFF_PP0_``  buf_8 0.32, clkbuf_8 0.30, buf_12 0.26
4.896  3.628    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[23]$_DFF_PP0_``  buf_8 0.32, clkbuf_8 0.30, buf_12 0.26
4.896  3.627    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[21]$_DFF_PP0_``  buf_8 0.32, clkbuf_8 0.30, buf_12 0.26
=====  =======  =========  ======  ======  =========  ==========  ======================================  ======================================

Hold at ff, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.115  1.677    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.651    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.693    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.710    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.116  1.678    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Hold at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.232  2.548    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.575    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.514    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.232  2.602    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
0.233  2.550    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.33, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
