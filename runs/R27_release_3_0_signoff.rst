R27 Release 3.0 laid out and signed off
=======================================

Release 3.0 lays both levels out again from release 2.1's RTL and bench for
a strip at most 4,100 um long (specification, Release 3.0 outline). This run
settles the engine's outline at global route, lays out both levels, signs
them off with 3.0's own configurations and runs the project's own checks.
It ran in a working copy of the release under ``build/``, eight threads for
every layout stage and sign-off. ``make release-3.0`` then built the release
copy ``build/release_3.0`` from the committed ``eco/3.0/`` (ca169b7) from
synthesis in 2 minutes 14 seconds, and both final DEFs matched this run's
hashes (``eco/3.0/release.sha256``)::

    fit_engine/final/fit_engine.def: OK
    segment_finder/final/segment_finder.def: OK

Sign-off, with ``--record``::

    PASS  frozen       2 of 2 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 125 s
    PASS  drc          3 of 3 items passed, 311 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fit_engine: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  frozen       2 of 2 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS segment_finder: 30 passed; not applicable: lock, rebuilt, faults, record

The engine's sign-off took 20 minutes with the project's first round of
checks, the top's final sign-off and the whole set of own checks 16 minutes
37 seconds.

===========================================  ====================  ====================
Figure                                       R25 (2.1)             R27 (3.0)
===========================================  ====================  ====================
engine die                                   945.30 x 478.72 um    814.20 x 478.72 um
engine die area (goal at most 390,000)       452,534 um2           389,774 um2
top die                                      4,995.14 x 998.24 um  4,096.76 x 998.24 um
top die area (goal at most 4,092,784)        4,986,349 um2         4,089,550 um2
engine utilization, placed / final           51.2% final           56.3% / 59.2%
setup at ss, engine / top / flat (func)      +0.442 / +0.748 /     +0.471 / +1.200 /
                                             +0.340 ns             +0.349 ns
setup at ss, shift, engine / top / flat      +1.623 / - / +3.790   +1.910 / +3.784 /
                                                                   +3.713 ns
hold at ff, engine / top / flat              +0.086 / +0.133 /     +0.124 / +0.142 /
                                             +0.138 ns             +0.136 ns
power at full rate, engine / top             20.773 / 153.045 mW   20.474 / 152.103 mW
IR drop, engine / top                        0.009% / 0.30%        0.009% / 0.25%
``clk`` at the port registers, ss            4.252 to 4.502 ns     4.232 to 4.400 ns
engine insertion (view), ss                  2.06 to 2.16 ns       2.26 ns
mutants, top / engine                        29/30 19/20,          29/30 19/20,
                                             30/30 20/20           30/30 20/20
coverage, engine / top (line, branch %)      99.9 99.8/95.0 91.8   the same
===========================================  ====================  ====================

Mutants and coverage equal 2.1's, as the bench and RTL are 2.1's byte for
byte; the two top survivors (13 and 109) are the same.

.. image:: images/segment_finder_R27_routed.png
   :width: 100%

Engine outline
--------------

Each outline was taken through synthesis, placement and the tree to the
route stage's own repair and global route (``make engine-groute``), and
judged on the congestion report (``scripts/congestion_map.py``), the timing
at ss and the picture before any detailed route. Edges counts the gcell
edges whose use passes the capacity that the router's layer adjustments
leave (0.6, 0.45, 0.2 and 0.15 on met1 to met4); the router reported all of
them with free tracks.

=========  =========  =======  ==================  =================  =====================================
Attempt    Width um   Density  Edges (tracks)      Setup ss, global   Routed, sign-off
=========  =========  =======  ==================  =================  =====================================
2.1 (ref)  945.30     0.60     77 (89)             +0.301 ns          +0.442 setup, +0.086 hold (R23)
1          814.60     0.70     467 (566)           +0.266 ns          not routed
2          814.60     0.62     331 (393)           +0.208 ns          not routed
3          814.20     0.70     489 (605)           +0.318 ns          clean; +0.423 setup, +0.078 hold,
                                                                      insertion 2.44 ns at ss
4          814.20     0.62     353 (431)           +0.214 ns          clean; +0.471 setup, +0.124 hold,
                                                                      insertion 2.26 ns at ss
=========  =========  =======  ==================  =================  =====================================

- 814.6 um puts the core on no whole site (a core edge 5.00 um from the die
  against 4.60), so attempts 3 and 4 take 814.2 um, the largest width under
  the goal on the site grid.
- Every map puts the overflow in the west third of the engine, over the line
  fit's datapath next to the window and result pins, and at most 4 tracks on
  one edge. At 0.70 the placer packed that datapath into dense islands with
  empty corners (attempt 1's picture); at 0.62 it spread it.
- The global-route estimate of setup favoured 0.70, the routed sign-off 0.62
  (+0.471 against +0.423 ns). Attempt 3's engine tree took 2.44 ns at ss, and
  with it the top's port registers came at up to 4.73 ns, past the 4.6 ns
  limit. Attempt 4's tree took 2.26 ns and is released. No wider outline was
  needed.

.. list-table::
   :header-rows: 1

   * - Attempt 1, 814.6 um, density 0.70
     - Attempt 4 (released), 814.2 um, density 0.62
   * - .. image:: images/fit_engine_R27_attempt1_groute.png
          :width: 100%
     - .. image:: images/fit_engine_R27_attempt4_groute.png
          :width: 100%
   * - .. image:: images/fit_engine_R27_attempt1_congestion.png
          :width: 100%
     - .. image:: images/fit_engine_R27_attempt4_congestion.png
          :width: 100%

Attempts 2 and 3 are drawn in ``images/fit_engine_R27_attempt2_groute.png``
and ``images/fit_engine_R27_attempt3_groute.png`` with their maps. The
routed engine:

.. image:: images/fit_engine_R27_routed.png
   :width: 60%

Top
---

The west section (specification, Release 3.0 outline) as routed, tables A
(top) and B (bottom), the band with the hit wires between them, the logic
column and engine 0 at the right:

.. image:: images/segment_finder_R27_west.png
   :width: 70%

The route stage's global route left 848 gcell edges over the adjusted
capacity (2.1: 436), all with free tracks, 67 of them in the west section,
none by more than 3 tracks; most lie in the vote bands over engines 0 and 1
(``images/segment_finder_R27_congestion.png``). The detailed route is clean.

The top took these rounds, each judged on sign-off and the own checks:

================================  =============================================  ==================================================
Layout                            Found                                          Fix
================================  =============================================  ==================================================
first top                         tables' dout0 at up to 59 fF (27.6 fF limit);  buffers at the dout0 pins in the edge channels with
                                  IR sources of 2.1's outline                    a 2 um halo there; power sources written again
second                            slew 0.789 ns at ss on a vote band net         routed repair aims at 0.68 ns
                                  (router 0.728 ns)
spare change                      spares 1.47% of the logic cells                two inverters and two NAND gates a cluster
three clock rounds                last port register 4.63 to 4.73 ns at ss,      spine merge 150 um, west split, 0.12 ns tap skew,
                                  spread up to 0.49 ns                           pads weigh overshoot 1.5 times, west bound at
                                                                                 bank 0; engine density 0.62
checks                            ``rst_n`` to engines 3 to 8.6 ns at ss         engines' rst_n split on the built tree;
                                  (budget 6.625); vote hold -0.045 ns at ff      vote capture clocks 0.35 ns hold uncertainty in
                                  (budget 0); scan SDF bad case on an escaped    the routed repair; bad case keeps the escaped
                                  name                                           name's space
sign-off                          antenna at engine 3's scan_in[1] (met3 side    buffers at the engines' scan inputs tried: the
                                  ratio 3,426 against 2,774); bank dout1 28.5    antenna went, but the last port register moved to
                                  fF, addr0 0.789 ns                             4.65 ns at ss, so they came out again; with the split
                                                                                 going in on the built tree and the repair aiming
                                                                                 at 85% of the SRAM outputs' load, the final layout
                                                                                 passes antenna and electrical
================================  =============================================  ==================================================

Own checks
----------

Every own check passed, each bad case failing as it must: the proof
against 1.2's RTL, scan shift of both levels (engine chains 2,152 and 2,151,
top 4 x 2,582 and 4 x 2,581), the X-checks, bus latency (90 cycles from
window issue, 96 from the last hit, at every engine), flat timing with the
0.25 ns margin, port budgets, clock arrivals, layout, bus plan, the
floorplan checks on the placed and final layouts with 3.0's window and
their bad layouts, spares (engine 8 clusters, 368 gates, 2.12%, 152.3 um;
top 32, 256, 1.89%, 180.4 um) and power sources. Flat timing::

    mode   corner         setup flat  setup top  setup eng  hold flat   hold top   hold eng
    func   ss_100C_1v60        0.349      1.046      0.349      0.426      0.426      0.505
    func   ff_n40C_1v95        5.029      5.029      3.427      0.136      0.148      0.130
    shift  ss_100C_1v60        3.713      3.713      1.674      0.426      0.426      0.505

Clock arrivals at ss, against the release 3.0 targets::

    port registers             clk           128    4.232    4.400    4.336    0.168    3.829
      u_engine0/clk ... view insertion 2.261 ns, registers 4.252 ns
      u_engine3/clk ... view insertion 2.264 ns, registers 4.278 ns
    port registers of clk at ss_100C_1v60 within every bound of clock_targets.tcl

At ff the engines' clk pins lie at 0.727 to 0.777 ns, neighbours at most
0.050 ns apart. The bad case fails on every bound, the engine insertion bound
among them::

    FAIL u_engine0 at ss_100C_1v60: view insertion 2.261 ns, over the bound of 1.000 ns (engine_insertion_limits)

Scan shift with SDF delays passed at ss and ff with no violation, 0.303 ns of
hold at the lockup latch at ff (R25: 0.458), 0.597 ns at the engines' scan
inputs and 0.738 ns at their outputs. Engine 3's scan input now takes a
long wire from the chain's start at the west end (17.97 ns of outside delay
at ss against a 34.6 ns budget in shift), which the SDF shift covers.

The documents written from this run: the flat timing notes of release 3.0
(``scripts/flat_timing_doc.py --run R27``), the bus plan's and the
integration notes' sections on release 3.0.

Correction: this record first gave the top's spare gates as 1.93% of its
logic cells, the figure of a check on an earlier top in the working copy.
The run's own spare check, and that of every release run since (R28, R30,
R31, R34), gives 256 gates, 1.89% of 13,526 logic cells.

CI time
-------

Release 2.1's ``make ci`` was timed step by step first, in a clean clone of
8afa47e with an empty HOME at eight threads. Layout runs of this work shared
the machine for part of it, so the figures are high; CI's own run of 2.1's
landing took 22 minutes 31 seconds.

====================================================  =======
Step (2.1's CI)                                       Seconds
====================================================  =======
tree: sign-off source checks, both levels             325
tree: bench bad cases                                 6
tree: engine through scan stitching and its proof     18
tree: both levels placed, early sign-off, floorplan   84
tree: hand-off bad cases                              7
release script bad cases (four)                       6
lock and design of every release's configurations     22
1.1's copy: source checks and bad cases               266
1.2's copy: source checks and bad cases               256
2.1's copy: source checks and bad cases               490
total                                                 1,480
====================================================  =======

The tree's steps lay out release 1.0, whose layouts the release chain checks
by hash, and 1.1's and 1.2's copies check benches that 2.1's supersedes. CI
now runs the release checks of the two products only, and places 3.0's
levels in place of the tree's. Timed the same way in a clean clone of
8961d0f with an empty HOME at eight threads, with nothing else running:

====================================================  =======
Step (CI from release 3.0 on)                         Seconds
====================================================  =======
tools and release script bad cases (five)             4
lock and design of every release's configurations     18
1.2's copy, for the proofs (no checks)                1
2.1's copy: source checks and bad cases               417
3.0's copy: first layout steps and checks             150
total                                                 590
====================================================  =======

3.0's copy runs the design check of its configurations, the bad cases of
the layout's own checks, the engine through scan stitching and its proof,
both levels placed, their early sign-off and the floorplan checks with 3.0's
window. Its bench, coverage and mutants are 2.1's, which 2.1's copy runs.

Worst paths
-----------

Engine, mode func
~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  =====  ======  ======  =========  =========================================================  ============================================  ===================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                      Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  ============================================  ===================================
0.471  13.561   setup  clk     13      0          ``u_pair_sequencer.x_a[0]$_DFF_P_``                        ``u_tangent_unit.distance_1[12]$_DFF_P_``     fa_1 0.92, fa_1 0.92, fa_1 0.91
0.505  13.613   setup  clk     19      1          ``u_tangent_unit.distance_1[1]$_DFF_P_``                   ``u_tangent_unit.height_base_2[19]$_DFF_P_``  fa_1 0.94, sdfxtp_4 0.93, fa_1 0.91
0.509  13.517   setup  clk     23      7          ``u_context_queue.read_pointer[0]$_DFFE_PN0P_``            ``u_line_fit.reach[1][8]$_DFF_P_``            fa_1 1.04, fa_1 0.97, fa_1 0.92
0.511  13.431   setup  clk     18      1          ``u_line_fit.shared[0].u_multiplier.product[18]$_DFF_P_``  ``u_line_fit.offset_x[1][15]$_DFF_P_``        fa_1 1.07, fa_1 0.95, fa_1 0.93
0.512  13.814   setup  clk     18      2          ``u_tangent_unit.distance_1[1]$_DFF_P_``                   ``u_tangent_unit.height_base_2[17]$_DFF_P_``  fa_1 0.94, sdfxtp_4 0.93, fa_1 0.93
=====  =======  =====  ======  ======  =========  =========================================================  ============================================  ===================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                                   Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================
0.124  1.056    hold   clk     2       2          ``win_in_bx[8]``                                           ``u_window_station.out_bunch_crossing[8]$_DFF_P_``         buf_2 0.15, clkbuf_1 0.05, port 0.02
0.128  1.026    hold   clk     0       0          ``u_tangent_unit.half_product_shift[7].held[14]$_DFF_P_``  ``u_tangent_unit.half_product_shift[8].held[14]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.129  1.026    hold   clk     0       0          ``u_tangent_unit.half_product_shift[7].held[20]$_DFF_P_``  ``u_tangent_unit.half_product_shift[8].held[20]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.129  1.060    hold   clk     2       2          ``win_in_hit_valid[3]``                                    ``u_window_station.out_hit_valid[3]$_DFF_P_``              buf_2 0.16, clkbuf_1 0.05, port 0.02
0.130  0.986    hold   clk     1       1          ``win_in_radius[20]``                                      ``u_window_station.out_radius[20]$_DFF_P_``                buf_1 0.15, port 0.01, net 0.00
=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================

The engine's setup paths are full-adder chains of the tangent unit and the
line fit, 7 to 12 full adders a path as in 2.1 (R25). The narrower outline
moved none of them by more than a few tens of picoseconds: the worst is
+0.471 ns against 2.1's +0.442. The hold paths are the window station's
registers behind the ``win_in_*`` port buffers and shift registers of the
tangent unit with no cell between, 0.124 to 0.130 ns at ff.

Engine, mode shift
~~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  ======  ======  ======  =========  ===================================================  ==========================================  =========================================
Slack  Arrival  Check   Clocks  Levels  Repeaters  Startpoint                                           Endpoint                                    Largest stages (ns)
=====  =======  ======  ======  ======  =========  ===================================================  ==========================================  =========================================
1.910  5.616    output  clk     5       5          ``u_window_station.out_hit_valid[0]$_DFF_P_``        ``win_out_hit_valid[0]``                    sdfxtp_1 1.03, buf_2 0.77, inv_1 0.50
1.910  5.615    output  clk     5       5          ``u_window_station.out_tube[8]$_DFF_P_``             ``win_out_tube[8]``                         sdfxtp_1 1.10, inv_1 0.57, inv_1 0.50
1.930  5.596    output  clk     5       5          ``u_window_station.out_hit_valid[3]$_DFF_P_``        ``win_out_hit_valid[3]``                    sdfxtp_1 1.02, buf_2 0.84, inv_1 0.47
1.945  38.831   setup   clk     2       1          ``res_in_valid``                                     ``u_result_station.u_segment_gate.u_cell``  input delay 34.62, buf_1 0.86, or2_0 0.76
2.014  5.512    output  clk     5       5          ``u_window_station.out_bunch_crossing[11]$_DFF_P_``  ``win_out_bx[11]``                          sdfxtp_1 1.07, buf_2 0.78, inv_1 0.44
=====  =======  ======  ======  ======  =========  ===================================================  ==========================================  =========================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                                   Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================
0.124  1.056    hold   clk     2       2          ``win_in_bx[8]``                                           ``u_window_station.out_bunch_crossing[8]$_DFF_P_``         buf_2 0.15, clkbuf_1 0.05, port 0.02
0.128  1.026    hold   clk     0       0          ``u_tangent_unit.half_product_shift[7].held[14]$_DFF_P_``  ``u_tangent_unit.half_product_shift[8].held[14]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.129  1.026    hold   clk     0       0          ``u_tangent_unit.half_product_shift[7].held[20]$_DFF_P_``  ``u_tangent_unit.half_product_shift[8].held[20]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.129  1.060    hold   clk     2       2          ``win_in_hit_valid[3]``                                    ``u_window_station.out_hit_valid[3]$_DFF_P_``              buf_2 0.16, clkbuf_1 0.05, port 0.02
0.130  0.986    hold   clk     1       1          ``win_in_radius[20]``                                      ``u_window_station.out_radius[20]$_DFF_P_``                buf_1 0.15, port 0.01, net 0.00
=====  =======  =====  ======  ======  =========  =========================================================  =========================================================  ====================================

In shift mode the engine's worst paths are its window outputs into their
budgets (+1.91 ns) and a result input into the result station's clock gate,
all with 5 repeaters or fewer; the hold paths are those of func mode.

Top, mode func
~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  =====  ======  ======  =========  ===================================================  ===============================================  ================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                           Endpoint                                         Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================================================  ===============================================  ================================
1.200  14.472   setup  clk     15      3          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_anchor[0]$_DFFE_PP_``  fa_1 1.11, or2_2 0.97, fa_1 0.94
1.282  14.391   setup  clk     15      3          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[10]$_DFFE_PP_``     fa_1 1.11, or2_2 0.97, fa_1 0.94
1.285  14.388   setup  clk     15      3          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[0]$_DFFE_PP_``      fa_1 1.11, or2_2 0.97, fa_1 0.94
1.347  14.305   setup  clk     16      3          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_anchor[1]$_DFFE_PP_``  fa_1 1.11, or2_2 0.97, fa_1 0.94
1.357  14.316   setup  clk     16      3          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[11]$_DFFE_PP_``     fa_1 1.11, or2_2 0.97, fa_1 0.94
=====  =======  =====  ======  ======  =========  ===================================================  ===============================================  ================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================
Slack  Arrival  Check  Clocks      Levels  Repeaters  Startpoint                            Endpoint                                    Largest stages (ns)
=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================
0.142  0.818    hold   fabric_clk  3       1          ``ahb_hwrite``                        ``u_ahb_slave.access_write$_DFFE_PN0P_``    buf_1 0.07, nor2_1 0.05, a21oi_1 0.05
0.145  0.829    hold   fabric_clk  2       2          ``ahb_haddr[4]``                      ``u_ahb_slave.access_index[2]$_DFF_P_``     buf_1 0.14, clkbuf_1 0.05, port 0.01
0.146  1.687    hold   clk         0       0          ``u_vote3.leader_sum[17]$_DFFE_PP_``  ``u_vote3.best_intercept_sum[17]$_DFF_P_``  sdfxtp_1 0.22, net 0.00
0.146  1.654    hold   clk         0       0          ``u_vote2.leader_sum[23]$_DFFE_PP_``  ``u_vote2.best_intercept_sum[23]$_DFF_P_``  sdfxtp_1 0.22, net 0.00
0.147  0.838    hold   fabric_clk  2       2          ``ahb_haddr[8]``                      ``u_ahb_slave.access_index[6]$_DFF_P_``     buf_2 0.12, clkbuf_1 0.07, port 0.01
=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================

The top's setup paths run from the hit input's lookup registers into the
window builder, 15 to 16 levels of adders at +1.200 ns, both units in the
logic column beside the stacked tables. The
hold paths are AHB inputs into the slave's registers at 0.142 ns and the
vote units' leader into best registers with no cell between.

Top, mode shift
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
3.784  9.025    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_2 0.76, buf_4 0.75, buf_6 0.66
3.784  9.025    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[8]$_DFF_PP0_``   buf_2 0.76, buf_4 0.75, buf_6 0.66
3.784  9.025    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[6]$_DFF_PP0_``   buf_2 0.76, buf_4 0.75, buf_6 0.66
3.784  9.025    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[5]$_DFF_PP0_``   buf_2 0.76, buf_4 0.75, buf_6 0.66
3.784  9.025    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[3]$_DFF_PP0_``   buf_2 0.76, buf_4 0.75, buf_6 0.66
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================
Slack  Arrival  Check  Clocks      Levels  Repeaters  Startpoint                            Endpoint                                    Largest stages (ns)
=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================
0.142  0.818    hold   fabric_clk  3       1          ``ahb_hwrite``                        ``u_ahb_slave.access_write$_DFFE_PN0P_``    buf_1 0.07, nor2_1 0.05, a21oi_1 0.05
0.145  0.829    hold   fabric_clk  2       2          ``ahb_haddr[4]``                      ``u_ahb_slave.access_index[2]$_DFF_P_``     buf_1 0.14, clkbuf_1 0.05, port 0.01
0.146  1.687    hold   clk         0       0          ``u_vote3.leader_sum[17]$_DFFE_PP_``  ``u_vote3.best_intercept_sum[17]$_DFF_P_``  sdfxtp_1 0.22, net 0.00
0.146  1.654    hold   clk         0       0          ``u_vote2.leader_sum[23]$_DFFE_PP_``  ``u_vote2.best_intercept_sum[23]$_DFF_P_``  sdfxtp_1 0.22, net 0.00
0.147  0.838    hold   fabric_clk  2       2          ``ahb_haddr[8]``                      ``u_ahb_slave.access_index[6]$_DFF_P_``     buf_2 0.12, clkbuf_1 0.07, port 0.01
=====  =======  =====  ==========  ======  =========  ====================================  ==========================================  =====================================

In shift mode the top's worst setup paths are ``rst_n`` to the collector's
segment registers under the reset's max delay bound (+3.784 ns), through a
repeated wire of 17 buffers across the strip.

Flat, mode func
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ss_100C_1v60_setup_paths.txt``.

=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                                             Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================
0.349  15.422   setup  clk     22      0          ``u_engine3/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine3/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.511   setup  clk     22      0          ``u_engine2/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine2/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.396   setup  clk     22      0          ``u_engine1/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine1/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.349  15.396   setup  clk     22      0          ``u_engine0/u_tangent_unit.height_base_2[1]$_DFF_P_``      ``u_engine0/u_tangent_unit.half_product_shift[3].held[20]$_DFF_P_``  fa_1 0.94, fa_1 0.93, fa_1 0.92
0.350  15.429   setup  clk     23      7          ``u_engine3/u_context_queue.read_pointer[0]$_DFFE_PN0P_``  ``u_engine3/u_line_fit.reach[1][8]$_DFF_P_``                         fa_1 1.04, fa_1 0.97, fa_1 0.92
=====  =======  =====  ======  ======  =========  =========================================================  ===================================================================  ===============================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.136  1.618    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine3/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.640    hold   clk     0       0          ``u_engine2/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine2/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.595    hold   clk     0       0          ``u_engine1/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine1/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.604    hold   clk     0       0          ``u_engine0/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine0/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.137  1.616    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[11].held[10]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[12].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

The flat view's worst setup paths are the engines' own tangent-unit
adders at +0.349 ns in all four engines, above the 0.25 ns margin; the engines'
port paths and the buses lie further down. Hold is the engines' shift
registers at 0.136 ns.

Flat, mode shift
~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ss_100C_1v60_setup_paths.txt``.

=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[8]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[6]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[5]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
3.713  9.092    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[3]$_DFF_PP0_``   buf_2 0.78, buf_4 0.72, buf_6 0.67
=====  =======  =========  ======  ======  =========  ==========  ======================================  ==================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.136  1.618    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine3/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.640    hold   clk     0       0          ``u_engine2/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine2/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.595    hold   clk     0       0          ``u_engine1/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine1/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.136  1.604    hold   clk     0       0          ``u_engine0/u_tangent_unit.radius_square_3[5]$_DFF_P_``                  ``u_engine0/u_tangent_unit.lean_shift[2].held[4]$_DFF_P_``               sdfxtp_1 0.22, net 0.00
0.137  1.616    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[11].held[10]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[12].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

In shift mode the flat view's worst setup paths are ``rst_n`` to the
collector (+3.713 ns) as at the top, and hold is as in func mode.
