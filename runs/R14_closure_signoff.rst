R14 Both levels signed off after the closure review
===================================================

Commit 9bd6b94, ``make THREADS=8 engine-gds engine-abstract top-gds``, then
``signoff run signoff/fit_engine.toml -j 12 --record`` and ``signoff run
signoff/segment_finder.toml -j 12 --record``. This run brings together the
engine's port budgets (R11), the clock spine (R12) with the clk pin over the
middle of the north edge, the top's supply pins at the met5 strap ends, the
balanced scan chains (R13) and the new bench runs. Both levels pass.

.. image:: images/segment_finder_R14_routed.png
   :width: 100%

::

    SIGNOFF PASS fit_engine: 28 passed; not applicable: frozen, macros, rebuilt,
    levels, faults, record
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  slack        48 of 48 items passed, 65 s
    PASS  electrical   19 of 19 items passed, 65 s
    PASS  clocks       16 of 16 items passed, 98 s
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed, 171 s
            note: static, with ideal supplies: VGND at the 72 points of
            power.sources; VPWR at the 72 points of power.sources
    PASS  mutants      2 of 2 items passed, 246 s
            note: survivor 13 (all): rtl/window_station.sv:25:
            u_engine0.u_window_station.out_valid is never reset
    PASS  lvs          12 of 12 items passed, 326 s
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS segment_finder: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Three attempts failed before this one:

- The first integrated top failed ``electrical`` (``u_engine0/win_out_tube[28]``
  at 0.758 ns against 0.75) and ``antenna`` (``u_table_b.u_sram/addr0[8]``,
  met3 side-area ratio 643 against 400). The top's repair on routed wires,
  with its 20% slew margin, had found 13 engine outputs too slow and could
  only buffer them outside the closed channels, which lengthened the net.
  The engine now holds its outputs under 0.5 ns with 25 fF on its
  feedthroughs, and the repair leaves those nets alone. The SRAM's antenna
  came from the same round of rerouting and did not return.
- The second failed ``antenna`` on the feeds of engines 1 and 3 (met3
  side-area ratio 492 against 400 at their clk pins). The feed runs about
  250 um on met3 into the engine's clock root, and the router's own check
  credited the feed's driver, which joins only on met4. A diode now stands
  beside each engine's clk pin.
- The third failed ``gatesim`` from random start 3 at 6 ns: the result
  station's collision assertion sampled valids that power up at random before
  the reset had acted. The assertion now waits for the reset (the one RTL
  change of this run, an assertion only).

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, R10
     - R14
   * - engine setup at ss, hold at ff (ns)
     - +0.397, +0.150
     - +0.732, +0.149
   * - top setup at ss, hold at ff (ns)
     - +1.781, +0.153
     - +2.059, +0.132
   * - ``clk`` at the port registers at ss (ns)
     - 6.63 to 7.49
     - 4.02 to 4.31 (mean 4.02 by sign-off, skew 0.338, port skew 0.172)
   * - static IR drop of the top (chip's feeds)
     - 0.034% (fed along every strap)
     - 0.324% VPWR, 0.288% VGND (fed at the strap ends)
   * - longest scan chain, shift time per pattern at 25 MHz
     - 4,303 flops, 172.1 us
     - 2,580 flops, 103.2 us
   * - mutants, top (all, control)
     - 26 of 30, 17 of 20
     - 29 of 30, 20 of 20
   * - mutants, engine (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, top (lines, branches)
     - passed
     - 94.8%, 91.9%
   * - power on the workload at tt (mW)
     - 158.1
     - 159.6
   * - engine utilization
     - 50.9%
     - 51.5%
   * - top's synthesized cells, all levels' cells
     - 8,388, 73,039
     - 8,316, 72,819
   * - die area, engine and top (um2)
     - 452,534, 4,986,349
     - 452,534, 4,986,349

The per-engine port budgets, the clock arrivals at every corner, the scan
chains and the drop's feed points are in the integration notes, measured on
this layout.

The worst points of the drop lie near the middle of the strip, farthest from
both edges' feeds:

.. list-table::
   :header-rows: 1

   * - Net
     - Instance and pin
     - x, y (um)
     - Voltage (V)
   * - VPWR
     - ``u_engine1`` VPWR
     - 2,496.76, 244.80
     - 1.794169
   * - VPWR
     - ``u_engine0`` VPWR
     - 1,530.76, 244.80
     - 1.794649
   * - VPWR
     - ``u_vote1.u_bank.u_sram`` vccd1
     - 2,494.81, 761.15
     - 1.794778
   * - VPWR
     - ``u_engine2`` VPWR
     - 3,462.76, 244.80
     - 1.795071
   * - VPWR
     - ``FILLER_279_4856`` VPWR
     - 2,241.12, 764.32
     - 1.795207
   * - VGND
     - ``u_vote1.u_bank.u_sram`` vssd1
     - 2,494.81, 761.15
     - 0.005183
   * - VGND
     - ``clock_engine_u_engine1_feed`` VGND
     - 2,240.20, 761.60
     - 0.004742

Grid trials
-----------

Before this run the top's grid with the strap-end feeds was tried on the
scripts of R10 (its engine and clock tree), with ``--only power,ir`` and the
layout checks, to choose the met5 width. The via currents come from the IR
check's segment currents and the routed DEF's cut counts.

.. list-table::
   :header-rows: 1

   * - met5 width, feeds
     - Drop, VPWR
     - Drop, VGND
     - Most current in one via4 cut
   * - 3.2 um, both edges
     - 0.54%
     - 0.50%
     - 3.54 mA (limit 2.49 mA)
   * - 6.4 um, both edges
     - 0.32%
     - 0.29%
     - 1.93 mA
   * - 6.4 um, west edge only
     - 1.21%
     - 1.04%
     -

Worst paths, engine
-------------------

Setup at ss, mode func:

=====  =========================================  ================================================  ===============================
Slack  Startpoint                                 Endpoint                                          Largest stages (ns)
=====  =========================================  ================================================  ===============================
0.732  u_tangent_unit.radius_square_3[0]$_DFF_P_  u_tangent_unit.live_pipe[4]$_DFF_PN0_             fa_2 0.77, fa_2 0.77, fa_2 0.76
0.766  u_line_fit.step[0]$_DFFE_PN0P_             ...red[0].u_multiplier.low_partial[28]$_DFFE_PP_  fa_1 1.11, fa_1 1.05, fa_2 0.82
0.779  u_line_fit.step[0]$_DFFE_PN0P_             ...red[0].u_multiplier.low_partial[30]$_DFFE_PP_  fa_1 1.11, fa_1 1.05, fa_2 0.82
0.810  u_tangent_unit.radius_term_1[3]$_DFF_P_    u_tangent_unit.radius_low_2[13]$_DFF_P_           fa_1 1.11, fa_1 1.03, fa_1 1.02
0.818  u_line_fit.step[0]$_DFFE_PN0P_             ...red[0].u_multiplier.low_partial[29]$_DFFE_PP_  fa_1 1.11, fa_1 1.05, fa_2 0.82
=====  =========================================  ================================================  ===============================

Hold at ff, mode func:

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.149  u_tangent_unit.centre_pipe[9][9]$_DFF_P_          u_tangent_unit.centre_pipe[10][9]$_DFF_P_         sdfxtp_1 0.00
0.150  ...ent_unit.plain_magnitude_pipe[12][14]$_DFF_P_  ...ent_unit.plain_magnitude_pipe[13][14]$_DFF_P_  sdfxtp_1 0.00
0.152  u_window_station.out_tube[30]$_DFF_P_             u_context_queue.slot[1].content[62]$_DFF_P_       sdfxtp_1 0.00
0.152  u_tangent_unit.centre_pipe[7][8]$_DFF_P_          u_tangent_unit.centre_pipe[8][8]$_DFF_P_          sdfxtp_1 0.00
0.153  u_tangent_unit.radius_pipe[21][7]$_DFF_P_         u_tangent_unit.radius_pipe[22][7]$_DFF_P_         sdfxtp_1 0.00
=====  ================================================  ================================================  ===================

Setup at ss, mode shift:

=====  ==============================================  ==============================  =====================================
Slack  Startpoint                                      Endpoint                        Largest stages (ns)
=====  ==============================================  ==============================  =====================================
1.452  best_valid                                      u_line_fit.step[4]$_DFFE_PN0P_  nor4bb_1 0.82, buf_4 0.56, buf_6 0.53
1.722  best_valid                                      u_line_fit.step[3]$_DFFE_PN0P_  nor4bb_1 0.82, buf_4 0.56, buf_6 0.53
1.975  u_window_station.out_radius[11]$_DFF_P_         win_out_radius[11]              clkbuf_1 0.81, inv_2 0.47, buf_2 0.32
1.978  u_window_station.out_hit_valid[3]$_DFF_P_       win_out_hit_valid[3]            buf_2 0.70, inv_1 0.63, buf_2 0.33
2.010  u_window_station.out_bunch_crossing[9]$_DFF_P_  win_out_bx[9]                   buf_2 0.73, inv_2 0.37, buf_2 0.32
=====  ==============================================  ==============================  =====================================

Hold at ff, mode shift:

=====  ================================================  ================================================  ===================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ===================
0.149  u_tangent_unit.centre_pipe[9][9]$_DFF_P_          u_tangent_unit.centre_pipe[10][9]$_DFF_P_         sdfxtp_1 0.00
0.150  ...ent_unit.plain_magnitude_pipe[12][14]$_DFF_P_  ...ent_unit.plain_magnitude_pipe[13][14]$_DFF_P_  sdfxtp_1 0.00
0.152  u_window_station.out_tube[30]$_DFF_P_             u_context_queue.slot[1].content[62]$_DFF_P_       sdfxtp_1 0.00
0.152  u_tangent_unit.centre_pipe[7][8]$_DFF_P_          u_tangent_unit.centre_pipe[8][8]$_DFF_P_          sdfxtp_1 0.00
0.153  u_tangent_unit.radius_pipe[21][7]$_DFF_P_         u_tangent_unit.radius_pipe[22][7]$_DFF_P_         sdfxtp_1 0.00
=====  ================================================  ================================================  ===================

Worst paths, top
----------------

Setup at ss, mode func:

=====  ===========================================  ===========================================  ===============================
Slack  Startpoint                                   Endpoint                                     Largest stages (ns)
=====  ===========================================  ===========================================  ===============================
2.059  u_window_builder.window_anchor[1]$_DFFE_PP_  u_window_builder.window_mask[3]$_DFF_PP0_    fa_2 1.13, fa_2 0.83, fa_2 0.76
2.072  u_window_builder.window_anchor[1]$_DFFE_PP_  u_window_builder.window_data[43]$_SDFF_PP0_  fa_2 1.13, fa_2 0.83, fa_2 0.76
2.079  u_window_builder.window_anchor[1]$_DFFE_PP_  u_window_builder.window_data[44]$_SDFF_PP0_  fa_2 1.13, fa_2 0.83, fa_2 0.76
2.104  u_window_builder.window_anchor[1]$_DFFE_PP_  u_window_builder.window_data[15]$_SDFF_PP0_  fa_2 1.13, fa_2 0.83, fa_2 0.76
2.105  u_window_builder.window_anchor[1]$_DFFE_PP_  u_window_builder.window_data[14]$_SDFF_PP0_  fa_2 1.13, fa_2 0.83, fa_2 0.76
=====  ===========================================  ===========================================  ===============================

Hold at ff, mode func:

=====  ===============================================  ==============================================  ======================================
Slack  Startpoint                                       Endpoint                                        Largest stages (ns)
=====  ===============================================  ==============================================  ======================================
0.132  ahb_hwrite                                       u_ahb_slave.access_write$_DFFE_PN0P_            buf_1 0.07, a21oi_1 0.05, nor2_2 0.04
0.140  ahb_haddr[10]                                    u_ahb_slave.access_index[8]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.143  ahb_haddr[7]                                     u_ahb_slave.access_index[5]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.147  ahb_haddr[9]                                     u_ahb_slave.access_index[7]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.147  u_hit_input.lane_path[1].address_hit[8]$_DFF_P_  u_hit_input.lane_path[1].lookup_hit[8]$_DFF_P_  sdfxtp_1 0.00
=====  ===============================================  ==============================================  ======================================

Setup at ss, mode shift:

=====  ==========  ==================================  =========================================
Slack  Startpoint  Endpoint                            Largest stages (ns)
=====  ==========  ==================================  =========================================
6.325  rst_n       u_collector.seg_data[11]$_DFF_PP0_  bufbuf_8 0.60, clkbuf_16 0.51, buf_6 0.50
6.325  rst_n       u_collector.seg_data[2]$_DFF_PP0_   bufbuf_8 0.60, clkbuf_16 0.51, buf_6 0.50
6.325  rst_n       u_collector.seg_data[0]$_DFF_PP0_   bufbuf_8 0.60, clkbuf_16 0.51, buf_6 0.50
6.325  rst_n       u_collector.seg_data[5]$_DFF_PP0_   bufbuf_8 0.60, clkbuf_16 0.51, buf_6 0.50
6.325  rst_n       u_collector.seg_data[3]$_DFF_PP0_   bufbuf_8 0.60, clkbuf_16 0.51, buf_6 0.50
=====  ==========  ==================================  =========================================

Hold at ff, mode shift:

=====  ===============================================  ==============================================  ======================================
Slack  Startpoint                                       Endpoint                                        Largest stages (ns)
=====  ===============================================  ==============================================  ======================================
0.132  ahb_hwrite                                       u_ahb_slave.access_write$_DFFE_PN0P_            buf_1 0.07, a21oi_1 0.05, nor2_2 0.04
0.140  ahb_haddr[10]                                    u_ahb_slave.access_index[8]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.143  ahb_haddr[7]                                     u_ahb_slave.access_index[5]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.147  ahb_haddr[9]                                     u_ahb_slave.access_index[7]$_DFFE_PP_           buf_1 0.11, a22o_1 0.08, sdfxtp_1 0.00
0.147  u_hit_input.lane_path[1].address_hit[8]$_DFF_P_  u_hit_input.lane_path[1].lookup_hit[8]$_DFF_P_  sdfxtp_1 0.00
=====  ===============================================  ==============================================  ======================================

Both levels are limited by arithmetic at ss. The engine's worst paths run
through the tangent unit's and the line fit's full-adder chains with 0.73 ns
to spare, and the top's through the window builder's anchor comparison
(``fa_2`` stages of 0.8 to 1.1 ns) with 2.06 ns. Hold at ff is set by the
AHB-Lite inputs at the top and the window station's inputs in the engine,
both of which hold with no outside delay by their budgets. Nothing needs a
change; on the engine's worst path the next step would be a faster final
adder in the line fit's multiplier, which would need a reason from a report
first. The shift setup paths at the top start at ``rst_n``, which drives the
core reset directly in test mode and is bounded at 12.5 ns.

Not checked in this record: the project's own checks ran on this layout for
the clock arrivals, the per-engine port budgets, the flat timing and the bus
plan; the scan shift simulation, the reset x-check and the bus latency
simulation run again in the release run.
