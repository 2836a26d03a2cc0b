Flat timing of release 3.0
==========================

This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run R27
(``make check-flat-timing``). Do not edit it by hand.

The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each
of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.
The level view times the top with the engine's Liberty views, as the top's sign-off does, and the
engine alone is timed with its own constraints and parasitics. Parasitics are the flow's extraction,
so the figures differ from sign-off's, which extracts afresh. Slack is in ns.

=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
Mode   Corner        Setup, flat  Setup, top, engine views  Setup, engine alone  Hold, flat  Hold, top, engine views  Hold, engine alone
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================
func   ss_100C_1v60  0.349        1.046                     0.349                0.426       0.426                    0.505
func   tt_025C_1v80  4.375        4.385                     3.173                0.219       0.219                    0.232
func   ff_n40C_1v95  5.029        5.029                     3.427                0.136       0.148                    0.130
shift  ss_100C_1v60  3.713        3.713                     1.674                0.426       0.426                    0.505
shift  tt_025C_1v80  7.706        7.706                     3.173                0.219       0.219                    0.232
shift  ff_n40C_1v95  9.407        9.407                     3.427                0.136       0.148                    0.130
=====  ============  ===========  ========================  ===================  ==========  =======================  ==================

Worst paths
-----------

The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.
Levels counts the cells between the launching register or input port and the endpoint, and
repeaters are the buffers, inverters and delay cells among them. A stage's delay holds the wire into
the cell as well as the cell, and net is the wire into the endpoint.

Setup at ss, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                                             Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================
0.349  15.422   setup  clk     22      0          ``u_engine3/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine3/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.511   setup  clk     22      0          ``u_engine2/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine2/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.396   setup  clk     22      0          ``u_engine1/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine1/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.396   setup  clk     22      0          ``u_engine0/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine0/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.350  15.429   setup  clk     23      7          ``u_engine3/u_context_queue.read_pointer[0]$_DFFE_PN0P_``  ``u_engine3/u_line_fit.reach[1][8]$_DFF_P_``                         fa_1 1.04, fa_1 0.97, fa_1 0.92
=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================

Setup at tt, mode func
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  ======  ===============  ======  =========  ========================================  ==============================================  =============================================================
Slack  Arrival  Check   Clocks           Levels  Repeaters  Startpoint                                Endpoint                                        Largest stages (ns)
=====  =======  ======  ===============  ======  =========  ========================================  ==============================================  =============================================================
4.375  4.905    output  clk              10      10         ``u_vote3.capture_intercept[2]$_DFF_P_``  ``scan_out[6]``                                 sdfxtp_1 0.40, buf_1 0.31, inv_4 0.29
4.760  4.520    output  clk              6       6          ``u_vote2.read_bin[1]$_DFF_P_``           ``scan_out[5]``                                 sdfxtp_1 0.46, buf_2 0.38, inv_4 0.33
4.837  9.277    setup   clk fall to clk  1       1          ``u_vote0.u_bank.u_sram``                 ``u_vote0.capture_data[26]$_DFF_P_``            sky130_sram_1kbyte_1rw1r_32x256_8 0.46, buf_12 0.17, net 0.08
4.929  9.176    setup   clk fall to clk  1       1          ``u_table_b.u_sram``                      ``u_hit_input.lane_path[1].radius[0]$_DFF_P_``  sky130_sram_1kbyte_1rw1r_8x1024_8 0.41, buf_4 0.19, net 0.02
4.942  9.166    setup   clk fall to clk  1       1          ``u_table_b.u_sram``                      ``u_hit_input.lane_path[1].radius[6]$_DFF_P_``  sky130_sram_1kbyte_1rw1r_8x1024_8 0.43, buf_2 0.18, net 0.00
=====  =======  ======  ===============  ======  =========  ========================================  ==============================================  =============================================================

Hold at ff, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.136  1.618    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine3/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.640    hold   clk     0       0          ``u_engine2/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine2/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.595    hold   clk     0       0          ``u_engine1/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine1/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.604    hold   clk     0       0          ``u_engine0/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine0/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.137  1.616    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[11].held[10]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[12].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Hold at tt, mode func
~~~~~~~~~~~~~~~~~~~~~

=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================
Slack  Arrival  Check    Clocks      Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================
0.219  1.569    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.ahb_hresp$_DFF_PN0_``                                      dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.225  1.568    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.read_okay$_DFF_PN0_``                                      dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.225  1.568    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.read_id$_DFF_PN0_``                                        dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.252  1.120    hold     fabric_clk  2       2          ``ahb_haddr[4]``                                                         ``u_ahb_slave.access_index[2]$_DFF_P_``                                  buf_1 0.15, clkbuf_1 0.08, port 0.01
0.260  2.400    hold     clk         0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[15].held[17]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[16].held[17]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================

Setup at ss, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[8]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[6]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[5]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[3]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================

Setup at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
7.706  4.947    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_2 0.43, buf_4 0.39, buf_6 0.36
7.707  4.947    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[8]$_DFF_PP0_``   buf_2 0.43, buf_4 0.39, buf_6 0.36
7.707  4.947    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[6]$_DFF_PP0_``   buf_2 0.43, buf_4 0.39, buf_6 0.36
7.707  4.947    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[5]$_DFF_PP0_``   buf_2 0.43, buf_4 0.39, buf_6 0.36
7.707  4.947    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[3]$_DFF_PP0_``   buf_2 0.43, buf_4 0.39, buf_6 0.36
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================

Hold at ff, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.136  1.618    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine3/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.640    hold   clk     0       0          ``u_engine2/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine2/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.595    hold   clk     0       0          ``u_engine1/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine1/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.604    hold   clk     0       0          ``u_engine0/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine0/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.137  1.616    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[11].held[10]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[12].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Hold at tt, mode shift
~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================
Slack  Arrival  Check    Clocks      Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================
0.219  1.569    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.ahb_hresp$_DFF_PN0_``                                      dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.225  1.568    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.read_okay$_DFF_PN0_``                                      dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.225  1.568    removal  fabric_clk  2       2          ``ahb_hresetn``                                                          ``u_ahb_slave.read_id$_DFF_PN0_``                                        dlygate4sd3_1 0.50, buf_2 0.17, port 0.02
0.252  1.120    hold     fabric_clk  2       2          ``ahb_haddr[4]``                                                         ``u_ahb_slave.access_index[2]$_DFF_P_``                                  buf_1 0.15, clkbuf_1 0.08, port 0.01
0.260  2.400    hold     clk         0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[15].held[17]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[16].held[17]$_DFF_P_``  sdfxtp_1 0.32, net 0.00
=====  =======  =======  ==========  ======  =========  =======================================================================  =======================================================================  =========================================
