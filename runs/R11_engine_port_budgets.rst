R11 Engine sign-off against composable port budgets
===================================================

Commit d1986fe, ``make THREADS=8 engine-gds engine-abstract``, then
``signoff run signoff/fit_engine.toml -j 6``. The engine's constraints now give
each port group an inside budget (Port budgets, in the specification) instead
of 4.0 ns outside on every port, and the outline is fixed in the engine's
floorplan settings at the RTL freeze size.

.. image:: images/fit_engine_R11_routed.png
   :width: 60%

::

    PASS  slack        42 of 42 items passed, 52 s
    PASS  sdc          20 of 20 items passed, 106 s
    PASS  drc          3 of 3 items passed, 248 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       13 of 14 items passed, 0 s
    SIGNOFF FAIL fit_engine (not signed off): 28 passed; failed: record

Every check passed but ``record``, which compares the figures with
runs/signoff.csv, still written by R09. The new figures are taken into that
file with ``--record`` in the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R11
   * - setup slack, ss (ns)
     - +0.397
     - +0.729
   * - hold slack, ff (ns)
     - +0.150
     - +0.132
   * - utilization (cells and taps over core)
     - 50.9%
     - 51.0%
   * - die area (um2)
     - 452,534
     - 452,534
   * - clock latency at ss, skew (ns)
     - 2.09, 0.125
     - 2.23, 0.075
   * - port skew (ns)
     - 0.037
     - 0.031
   * - power on the workload (mW)
     - 23.7
     - 23.5
   * - placed cells
     - 18,399
     - 18,307
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The tighter budgets cost nothing at the ports. Inside the engine the worst
port paths at ss use 1.8 ns of the 5.0 ns budget on ``win_in``, 2.9 ns on
``win_out``, 2.8 ns on ``res_out``, 3.7 ns of 6.0 ns on ``best_*``, 3.2 ns of
5.5 ns on ``rst_n`` (recovery) and 1.8 ns of 4.0 ns on ``vote_*``. The
feedthrough outputs meet their hold budget of 0.35 ns after the mean clock
with 0.11 ns to spare at ff.

Worst paths
-----------

Setup at ss, mode func:

=====  ================================================  ================================================  ================================
Slack  Startpoint                                        Endpoint                                          Largest stages (ns)
=====  ================================================  ================================================  ================================
0.729  u_tangent_unit.radius_square_3[0]$_DFF_P_         u_tangent_unit.live_pipe[4]$_DFF_PN0_             fa_2 0.77, fa_2 0.76, fa_2 0.75
0.788  u_line_fit.step[2]$_DFFE_PN0P_                    ...red[0].u_multiplier.low_partial[28]$_DFFE_PP_  fa_1 1.24, fa_1 1.06, fa_2 0.82
0.800  ....shared[0].u_multiplier.product[35]$_DFFE_PP_  u_line_fit.hit_x[0][10]$_DFFE_PP_                 or4_1 1.51, fa_1 0.99, fa_2 0.77
0.806  ...nt_unit.u_root.stage[11].root_bits[8]$_DFF_P_  u_tangent_unit.offset_high_17[15]$_DFF_P_         fa_1 0.98, fa_1 0.97, fa_1 0.94
0.807  ....shared[0].u_multiplier.product[35]$_DFFE_PP_  u_line_fit.hit_x[1][12]$_DFFE_PP_                 or4_1 1.51, fa_1 0.93, fa_1 0.93
=====  ================================================  ================================================  ================================

Hold at ff, mode func:

=====  =================  ==============================================  =========================
Slack  Startpoint         Endpoint                                        Largest stages (ns)
=====  =================  ==============================================  =========================
0.132  win_in_bx[3]       u_window_station.out_bunch_crossing[3]$_DFF_P_  buf_2 0.14, sdfxtp_1 0.01
0.132  win_in_radius[8]   u_window_station.out_radius[8]$_DFF_P_          buf_2 0.14, sdfxtp_1 0.01
0.134  win_in_bx[4]       u_window_station.out_bunch_crossing[4]$_DFF_P_  buf_2 0.13, sdfxtp_1 0.01
0.136  win_in_bx[9]       u_window_station.out_bunch_crossing[9]$_DFF_P_  buf_2 0.15, sdfxtp_1 0.01
0.139  win_in_radius[12]  u_window_station.out_radius[12]$_DFF_P_         buf_2 0.14, sdfxtp_1 0.01
=====  =================  ==============================================  =========================

Setup at ss, mode shift:

=====  ========================================  ===================  ========================================
Slack  Startpoint                                Endpoint             Largest stages (ns)
=====  ========================================  ===================  ========================================
1.964  u_line_fit.intercept_sum[12]$_DFFE_PP_    scan_out[1]          clkbuf_1 0.75, buf_1 0.60, clkbuf_1 0.51
2.188  u_window_station.out_radius[3]$_DFF_P_    win_out_radius[3]    buf_2 0.88, buf_1 0.68
2.228  u_result_station.out_segment[33]$_DFF_P_  res_out_segment[33]  buf_1 0.66, inv_1 0.63, inv_1 0.48
2.230  u_result_station.out_segment[36]$_DFF_P_  res_out_segment[36]  buf_1 0.67, inv_1 0.65, inv_1 0.46
2.241  u_window_station.out_tube[18]$_DFF_P_     win_out_tube[18]     inv_1 0.71, buf_1 0.47, inv_1 0.27
=====  ========================================  ===================  ========================================

Hold at ff, mode shift:

=====  =================  ==============================================  =========================
Slack  Startpoint         Endpoint                                        Largest stages (ns)
=====  =================  ==============================================  =========================
0.132  win_in_bx[3]       u_window_station.out_bunch_crossing[3]$_DFF_P_  buf_2 0.14, sdfxtp_1 0.01
0.132  win_in_radius[8]   u_window_station.out_radius[8]$_DFF_P_          buf_2 0.14, sdfxtp_1 0.01
0.134  win_in_bx[4]       u_window_station.out_bunch_crossing[4]$_DFF_P_  buf_2 0.13, sdfxtp_1 0.01
0.136  win_in_bx[9]       u_window_station.out_bunch_crossing[9]$_DFF_P_  buf_2 0.15, sdfxtp_1 0.01
0.139  win_in_radius[12]  u_window_station.out_radius[12]$_DFF_P_         buf_2 0.14, sdfxtp_1 0.01
=====  =================  ==============================================  =========================

Setup at ss is set by the arithmetic. The tangent unit's squares and the
line fit's multiplier pass chains of full adders (``fa_1`` and ``fa_2`` take
0.8 to 1.2 ns each at ss), and the multiplier's result feeds a four-input OR
(1.5 ns) on the way to the hit registers. With 0.73 ns left we change
nothing; the next step on the worst path would be a carry-lookahead form of
the multiplier's final adder in the RTL, which needs a reason from a report
first. Hold at ff is set by the window station's inputs, which hold with no
outside delay by their budget; they need no repair while the top's outside
part stays at or above the engine's mean clock, which the per-engine budget
table checks. The shift paths have over 1.9 ns to spare at 40 ns; the worst
is the chain's end, where the last flop drives ``scan_out[1]`` across the
engine.
