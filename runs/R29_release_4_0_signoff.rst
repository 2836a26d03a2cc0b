R29 Release 4.0 laid out and signed off
=======================================

Release 4.0 is a 120 MHz grade of release 2.1: ``clk`` at 8.333 ns, 2.1's
RTL and bench, both levels synthesized and laid out again for the new period
on 2.1's outlines and pins (specification, Release 4.0 timing). This run
times 2.1's netlists at 8.333 ns, synthesizes and lays out both levels,
signs them off with 4.0's own configurations and runs the project's own
checks. It ran in a working copy of release 4.0 under ``build/``, eight
threads for every layout stage and sign-off. ``make release-4.0`` then built
the release copy ``build/release_4.0`` from the committed ``eco/4.0/``
(d5216f7) from synthesis in 2 minutes 15 seconds, and both final DEFs matched
this run's hashes (``eco/4.0/release.sha256``).

Sign-off, with ``--record``::

    PASS  equiv        5 of 5 items passed, 58 s
    PASS  slack        42 of 42 items passed, 61 s
    PASS  frozen       2 of 2 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 238 s
    PASS  drc          3 of 3 items passed, 299 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fit_engine: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    OPEN  bench        15 of 16 items passed, 104 s
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        48 of 48 items passed, 130 s
    PASS  frozen       4 of 4 items passed, 143 s
    OPEN  power        3 of 4 items passed, 240 s
    OPEN  ir           0 of 1 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN segment_finder (not signed off): 27 passed; open: bench, power, ir; not applicable: lock, rebuilt, faults, record

The top's three open items are one cause. The locked top bench sets
``fabric_clk`` to 1.6 times ``+period_ns``, so at 8.333 ns its runs apply
13.34 to 13.38 ns, and sign-off reads::

    fail clock/fabric_clk: period_ns is 20.0; the runs applied 13.34, 13.35, 13.36, 13.37, 13.38 ns
    fail period/fabric_clk: the workload test=workload,case=workload,seed=1,period_ns=8.333 runs fabric_clk at 13.352 ns, and the mode func signs it off at 20 ns

The IR drop check then has no power. The rows stand in 4.0's
``signoff/pending``. The engine's rtl check notes that 172 of its 13,070
compare points (the line fit's ``reach`` products) rest on 20,000 random
cycles; the proof against 2.1's RTL and the side-by-side comparison below
cover them.

=============================================  ====================  ====================
Figure                                         R25 (2.1)             R29 (4.0)
=============================================  ====================  ====================
``clk`` period                                 12.5 ns               8.333 ns
setup at ss, func: engine / top / flat (ns)    +0.442 +0.748 +0.340  +0.385 +0.260 +0.319
setup at ss, shift, flat (ns)                  +3.790                +2.155
hold at ff: engine / top / flat (ns)           +0.086 +0.133 +0.138  +0.104 +0.153 +0.115
engine power at full rate, tt                  20.773 mW             32.928 mW
top power at full rate, tt                     153.045 mW            not signed off, 183.8 mW estimated
engine IR drop                                 0.009%                0.013%
synthesized cells, engine / top's own          14,972 / 8,319        19,357 / 8,819
engine utilization, placed / final             51.2% (frozen)        52.3% / 56.4%
``clk`` at port registers, ss                  4.252 to 4.502 ns     4.444 to 4.584 ns
engine insertion (view), ss                    2.06 to 2.16 ns       2.32 ns
mutants, top / engine                          29/30 19/20, 30/30    the same
=============================================  ====================  ====================

In shift mode 4.0's engine keeps +0.406 ns and its top +2.156 ns at ss.

Timing at 8.333 ns, before and after
------------------------------------

Before: release 2.1's synthesis (for 12.5 ns), placed by this flow and timed
at 8.333 ns with scan, clock gates, the 5% derates and 0.375 ns of
uncertainty, clocks ideal. After: the same RTL synthesized for 8.333 ns, at
the same stage.

============  =====================================================  ======================================================
Level         Before: worst setup at ss, placed                      After
============  =====================================================  ======================================================
engine        -2.918 ns, line fit multiplier ``high_partial[30]``    -0.048 ns, line fit multiplier ``low_partial[21]``
engine        -2.87 ns, tangent unit ``distance_square_3[22]``       tangent unit paths +0.09 ns and more
top           -1.516 ns, ``u_vote3.leader_sum[22]``                  data paths met; reset and scan enable trees open
top           -1.51 ns, ``u_window_builder.window_mask[3]``          window builder mask +0.33 ns
============  =====================================================  ======================================================

The before paths are ripple chains of full adders (fa_1 about 0.9 ns each at
ss). Synthesis for 8.333 ns builds carry networks there, so no RTL change
was made. The engine's netlist grew by 29% in cells. After the tree and the
routed repair, sign-off gives the engine +0.385 ns and the top +0.260 ns.

Layout rounds
-------------

The engine's port budgets were set for 8.333 ns first (specification,
Release 4.0 timing). Its layout then closed at the first round. The top took
six rounds, each judged by the clock arrival check, the port budget check and
sign-off's slack and electrical checks (release notes, Release 4.0, gives
each). The clock was the longest part: with 2.1's tree script the last
engine's column came 2.9 ns below its spine node and the west section set
the pads' target at 4.65 ns at ss. A west section split in two, tap trees
and gated trees that may take clkbuf_16 at 0.12 ns of skew, and pads that
weigh an overshoot 1.5 times brought the port registers to 4.444 to 4.584 ns.

==============================  =============================  ======================================
Round                           Port registers at ss (ns)      Other findings
==============================  =============================  ======================================
1 (2.1's scripts)               4.340 to 4.635, spread 0.334   four pins at 0.7512 ns of slew; engine 3 ``rst_n`` 4.631 ns outside (4.458)
3 (skew 0.12, west split)       4.445 to 4.673, spread 0.228   target 4.570 ns from the last column
5 (tap trees with clkbuf_16)    4.352 to 4.677, spread 0.326   one window queue slot's gated tree late
6 (gated trees, released)       4.444 to 4.584, spread 0.140   ``vote`` hold -0.009 ns at engine 3 mended in the routed repair
==============================  =============================  ======================================

Flat timing against sign-off
----------------------------

R27 found the flat timing's engine-alone view 0.12 ns under the engine's
sign-off. On this engine's worst flat path (``u_line_fit.step[0]`` to
``u_line_fit.shared[0].u_multiplier.high_partial[22]``), timed with the same
netlist, constraints and derates and only the parasitics changed:

=======================================  ============  ===========
Figure                                   Router's      Sign-off's
=======================================  ============  ===========
slack (ns)                               0.260         0.490
launch clock at the register (ns)        2.423         2.460
capture clock at the register (ns)       2.202         2.244
data arrival (ns)                        9.543         9.359
=======================================  ============  ===========

The 0.23 ns lie in the parasitics: every one of the 30 stages is 1 to 6%
slower with the router's, 0.225 ns in all, and the clock paths differ by
0.04 ns. The derates are the same SDC's, and the clock slew at the pins
differs by under 0.01 ns. Over the whole engine the router's extraction
gives 144,816 fF against sign-off's 128,312 fF (``scripts/extraction_gap.py``),
13% more. On the top it gives 6% more in all, but on some long nets
sign-off's reads up to 41% more than the router's (below). So 4.0's flat timing, port budget and layout checks read sign-off's own
extraction of both levels. The flat view's engine-alone figure then equals
the engine's sign-off, +0.385 ns, and the top's level view the top's,
+0.259 ns (Flat timing of release 4.0).

Router against sign-off on the routed top
-----------------------------------------

``scripts/extraction_gap.py`` on the top's final SPEF files, and the slew at
every input pin timed with each:

- Capacitance: net230 22.3 fF (router) against 31.6 fF (sign-off), 1.415;
  net227 69.5 against 94.5 fF, 1.359.
- Slew: the largest ratio is 1.268 (``rebuffer683/A``, 0.341 against
  0.433 ns); the highest slew at sign-off, SRAM pins aside, is 0.621 ns
  (``rebuffer2918/A``, 0.518 ns by the router), under the 0.75 ns limit.

The first top had a 500 um net at 0.7512 ns at sign-off where the router
read 0.623 ns: aimed at 0.68 ns the repair had cut its slew margin to 8% and
left it. The repair now aims at 0.62 ns, and no pin passes the limit.

Correction: this record first said that the router's extraction gives up
to 41% less on some long top nets. The ratios above are sign-off's over
the router's, so sign-off reads up to 41% more there, and the router 29%
less.

Own checks
----------

All on the final layouts of this run, each with its bad case:

- Proof against 2.1's RTL (``check-equivalence-previous``): both levels
  equal, every register compared in every cycle; the engine took 1,195 s.
- Side-by-side comparison (``check-engine-compare``)::

    directed part: 4489 cycles, 188 windows; R near H 432 (R = H 48), negative radicand 48, zero divisor 24, out of range 1761, bin 0 3, bin 255 3
    tangent hazards reached: R near H 600 (R = H 64), negative radicand 48, zero divisor 32, out of range 4195, bin 0 8, bin 255 10
    compared: valids and scan_out 24610 cycles, win_out_* 15197, res_out_segment 10329, vote_bin and vote_intercept 3813
    BENCH PASS

  Both planted differences fail with mismatches on ``vote_valid`` and
  ``res_out_segment``.
- Scan shift of every chain (engine 2,152 and 2,151 flops, top four of 2,582
  and four of 2,581), and with SDF delays at ss and ff with no violation;
  0.437 ns of hold at the lockup latch at ff.
- RTL and netlist X-checks of both levels; bus latency (96 cycles from the
  last hit, 90 from window issue, at all four engines).
- Clock arrivals at every corner, port budgets (least setup slack 0.489 ns,
  least hold 0.045 ns at engine 3's ``res_out``), flat margin (+0.319 ns
  func, +2.155 ns shift, against 0.17 ns), bus plan, layout measures,
  floorplan checks (engine 52.3% placed, 56.4% final, in 50 to 60%), spare
  cells (engine 368 gates, 1.61%; top 294 gates, 2.20%) and power sources.
- Hand-off set: GDS and LEF checks PASS, flat +0.260 ns setup at ss and
  +0.132 ns hold at ff on the set's own parasitics.

The flat margin's bad input had a slack of 0.180 ns, which the 0.17 ns margin
passes; it now holds 0.160 ns. The worst path script accepts the timer's note
that ``clk`` and ``fabric_clk`` share no common period, which 8.333 and 20 ns
bring, ahead of the paths, and still refuses any other line.

Not run or not met
------------------

- The top's power and IR drop at full rate are not signed off (above). The
  estimate sums sign-off's own power table of the top, 52.116 mW, with four
  engines at 32.928 mW, with ``fabric_clk`` at 13.352 ns.
  Correction (release 4.1): that sum leaves out the six SRAMs' stated
  6 mW each, which 2.1's 153.045 mW holds; like for like the estimate is
  219.8 mW, and the 183.8 mW in the table above is low by those 36 mW.
  Release 4.1 signs the top's power off at 218.6 mW (R33).
- The simulator fails the locked ahb run at 8.333 ns on its acknowledge edge
  count (verification notes, Release 4.0).

CI time
-------

``make ci`` step by step in a clean clone of c0fb780 with an empty HOME at eight threads, beside the
release run of R30 at eight threads, with 4.0's steps run as its ``release-ci`` runs them. Every step
passed. A first timing of d5216f7 had failed two: the QMIN mutant check without the ahb run left the four
decode mutants, and the copy's early sign-off took release 2.1's configurations, since the copy still
called itself 2.1. 2.1 and 3.0 are held to the lock and design checks of their configurations.

=====================================  =======
Step                                   Seconds
=====================================  =======
tools-check                                  0
ci-release-hashes-bad                        1
ci-release-bench-bad                         1
ci-release-kind-bad                          1
ci-release-layout-bad                        2
ci-release-period-bad                        2
check-release-locks                         22
release-2.1-source                           0
release-4.0-source                           1
4.0-engine-source-checks                    23
4.0-top-source-checks                      297
4.0-bench-and-check-bad-cases               45
4.0-engine-to-scan-stitch-and-proof         22
4.0-engine-compare                           3
4.0-proof-against-2.1-bad                   28
4.0-placed-early-signoff-floorplan          71
total                                      519
=====================================  =======

Worst paths
-----------

Engine, mode func
~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  ========  ======  ======  =========  ===============================================  ============================================  ================================================
Slack  Arrival  Check     Clocks  Levels  Repeaters  Startpoint                                       Endpoint                                      Largest stages (ns)
=====  =======  ========  ======  ======  =========  ===============================================  ============================================  ================================================
0.385  9.474    setup     clk     13      0          ``u_tangent_unit.radius_term_1[1]$_DFF_P_``      ``u_tangent_unit.radius_high_2[12]$_DFF_P_``  fa_2 1.01, sdfxtp_4 0.85, fa_2 0.79
0.402  9.397    setup     clk     13      2          ``u_line_fit.bin[2]$_DFF_P_``                    ``u_line_fit.seed_offset[0][9]$_DFF_P_``      sdfxtp_4 1.04, fa_1 1.03, fa_2 0.83
0.403  9.499    setup     clk     16      5          ``u_context_queue.read_pointer[0]$_DFFE_PN0P_``  ``u_line_fit.reach[1][0]$_DFF_P_``            fa_1 1.17, fa_2 1.16, fa_1 1.08
0.406  9.989    recovery  clk     4       4          ``rst_n``                                        ``u_line_fit.step[0]$_DFFE_PN0P_``            input delay 4.46, dlygate4sd3_1 1.09, buf_4 0.80
0.407  9.450    setup     clk     12      0          ``u_tangent_unit.distance_1[7]$_DFF_P_``         ``u_tangent_unit.square_low_2[17]$_DFF_P_``   fa_1 1.11, fa_1 1.05, fa_1 1.03
=====  =======  ========  ======  ======  =========  ===============================================  ============================================  ================================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint           Endpoint                                   Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================
0.104  1.025    hold   clk     1       1          ``win_in_tube[7]``   ``u_window_station.out_tube[7]$_DFF_P_``   buf_2 0.17, port 0.03, net 0.01
0.104  1.025    hold   clk     1       1          ``win_in_tube[18]``  ``u_window_station.out_tube[18]$_DFF_P_``  buf_2 0.17, port 0.02, net 0.01
0.106  1.024    hold   clk     1       1          ``win_in_tube[0]``   ``u_window_station.out_tube[0]$_DFF_P_``   buf_2 0.18, port 0.01, net 0.01
0.111  0.982    hold   clk     1       1          ``win_in_tube[26]``  ``u_window_station.out_tube[26]$_DFF_P_``  buf_2 0.14, port 0.01, net 0.01
0.113  0.977    hold   clk     1       1          ``win_in_tube[2]``   ``u_window_station.out_tube[2]$_DFF_P_``   buf_2 0.14, port 0.01, net 0.00
=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================

Engine, mode shift
~~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  ========  ======  ======  =========  ==========  ======================================================  =================================================
Slack  Arrival  Check     Clocks  Levels  Repeaters  Startpoint  Endpoint                                                Largest stages (ns)
=====  =======  ========  ======  ======  =========  ==========  ======================================================  =================================================
0.406  41.656   recovery  clk     4       4          ``rst_n``   ``u_line_fit.step[0]$_DFFE_PN0P_``                      input delay 36.12, dlygate4sd3_1 1.09, buf_4 0.80
0.444  41.600   recovery  clk     4       4          ``rst_n``   ``u_tangent_unit.live_pipe[20]$_DFF_PN0_``              input delay 36.12, dlygate4sd3_1 1.09, buf_4 0.72
0.447  41.659   recovery  clk     4       4          ``rst_n``   ``u_line_fit.shared[0].u_multiplier.finish$_DFF_PN0_``  input delay 36.12, dlygate4sd3_1 1.09, buf_4 0.80
0.448  41.658   recovery  clk     4       4          ``rst_n``   ``u_line_fit.shared[1].u_multiplier.finish$_DFF_PN0_``  input delay 36.12, dlygate4sd3_1 1.09, buf_4 0.80
0.448  41.657   recovery  clk     4       4          ``rst_n``   ``u_line_fit.running$_DFFE_PN0P_``                      input delay 36.12, dlygate4sd3_1 1.09, buf_4 0.80
=====  =======  ========  ======  ======  =========  ==========  ======================================================  =================================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint           Endpoint                                   Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================
0.104  1.025    hold   clk     1       1          ``win_in_tube[7]``   ``u_window_station.out_tube[7]$_DFF_P_``   buf_2 0.17, port 0.03, net 0.01
0.104  1.025    hold   clk     1       1          ``win_in_tube[18]``  ``u_window_station.out_tube[18]$_DFF_P_``  buf_2 0.17, port 0.02, net 0.01
0.106  1.024    hold   clk     1       1          ``win_in_tube[0]``   ``u_window_station.out_tube[0]$_DFF_P_``   buf_2 0.18, port 0.01, net 0.01
0.111  0.982    hold   clk     1       1          ``win_in_tube[26]``  ``u_window_station.out_tube[26]$_DFF_P_``  buf_2 0.14, port 0.01, net 0.01
0.113  0.977    hold   clk     1       1          ``win_in_tube[2]``   ``u_window_station.out_tube[2]$_DFF_P_``   buf_2 0.14, port 0.01, net 0.00
=====  =======  =====  ======  ======  =========  ===================  =========================================  ===============================

Top, mode func
~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  =====  ======  ======  =========  ================  ===================================================  ==================================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint        Endpoint                                             Largest stages (ns)
=====  =======  =====  ======  ======  =========  ================  ===================================================  ==================================================
0.260  10.364   setup  clk     4       3          ``hit_valid[1]``  ``u_hit_input.lane_path[1].u_input_gate.u_cell``     input delay 5.00, buf_12 0.27, nor2b_4 0.24
0.288  10.266   setup  clk     5       4          ``hit_valid[0]``  ``u_hit_input.lane_path[0].u_input_gate.u_cell``     input delay 5.00, nor2b_4 0.25, inv_4 0.13
0.352  11.177   setup  clk     7       7          ``hit_data[24]``  ``u_hit_input.lane_path[0].input_word[24]$_DFF_P_``  input delay 5.00, clkbuf_4 0.46, clkbuf_1 0.22
0.356  10.993   setup  clk     7       6          ``hit_valid[0]``  ``u_hit_input.lane_path[0].input_valid$_DFF_PP0_``   input delay 5.00, dlygate4sd1_1 0.50, nor2b_4 0.25
0.362  11.137   setup  clk     4       4          ``hit_data[42]``  ``u_hit_input.lane_path[1].input_word[10]$_DFF_P_``  input delay 5.00, dlygate4sd2_1 0.72, inv_2 0.34
=====  =======  =====  ======  ======  =========  ================  ===================================================  ==================================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================
Slack  Arrival  Check  Clocks      Levels  Repeaters  Startpoint                                   Endpoint                                            Largest stages (ns)
=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================
0.153  1.811    hold   clk         4       3          ``hit_valid[1]``                             ``u_hit_input.lane_path[1].input_valid$_DFF_PP0_``  nor2b_4 0.09, buf_12 0.08, port 0.06
0.154  0.529    hold   fabric_clk  2       2          ``ahb_haddr[3]``                             ``u_ahb_slave.access_index[1]$_DFF_P_``             buf_1 0.14, clkbuf_1 0.06, port 0.01
0.155  1.707    hold   clk         0       0          ``u_window_queue.slot[4].held[16]$_DFF_P_``  ``u_window_queue.slot[5].held[22]$_DFF_P_``         sdfxtp_1 0.22, net 0.00
0.156  1.705    hold   clk         0       0          ``u_window_queue.slot[1].held[22]$_DFF_P_``  ``u_window_builder.window_data[1]$_SDFF_PP0_``      sdfxtp_1 0.22, net 0.00
0.156  1.705    hold   clk         0       0          ``u_window_queue.slot[3].held[20]$_DFF_P_``  ``u_window_queue.slot[5].held[2]$_DFF_P_``          sdfxtp_1 0.21, net 0.00
=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================

Top, mode shift
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  =========  ======  ======  =========  ==========  =================================================  =====================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                           Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  =================================================  =====================================
2.156  6.505    max delay  clk     20      19         ``rst_n``   ``u_window_queue.drop_count_gray[7]$_DFFE_PP0P_``  buf_2 0.55, buf_2 0.53, buf_2 0.49
2.156  6.505    max delay  clk     20      19         ``rst_n``   ``u_window_queue.drop_count_gray[9]$_DFFE_PP0P_``  buf_2 0.55, buf_2 0.53, buf_2 0.49
2.156  6.562    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``             buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.156  6.562    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[14]$_DFF_PP0_``             buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.157  6.562    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[20]$_DFF_PP0_``             buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
=====  =======  =========  ======  ======  =========  ==========  =================================================  =====================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================
Slack  Arrival  Check  Clocks      Levels  Repeaters  Startpoint                                   Endpoint                                            Largest stages (ns)
=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================
0.153  1.811    hold   clk         4       3          ``hit_valid[1]``                             ``u_hit_input.lane_path[1].input_valid$_DFF_PP0_``  nor2b_4 0.09, buf_12 0.08, port 0.06
0.154  0.529    hold   fabric_clk  2       2          ``ahb_haddr[3]``                             ``u_ahb_slave.access_index[1]$_DFF_P_``             buf_1 0.14, clkbuf_1 0.06, port 0.01
0.155  1.707    hold   clk         0       0          ``u_window_queue.slot[4].held[16]$_DFF_P_``  ``u_window_queue.slot[5].held[22]$_DFF_P_``         sdfxtp_1 0.22, net 0.00
0.156  1.705    hold   clk         0       0          ``u_window_queue.slot[1].held[22]$_DFF_P_``  ``u_window_builder.window_data[1]$_SDFF_PP0_``      sdfxtp_1 0.22, net 0.00
0.156  1.705    hold   clk         0       0          ``u_window_queue.slot[3].held[20]$_DFF_P_``  ``u_window_queue.slot[5].held[2]$_DFF_P_``          sdfxtp_1 0.21, net 0.00
=====  =======  =====  ==========  ======  =========  ===========================================  ==================================================  ====================================

Flat, mode func
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ss_100C_1v60_setup_paths.txt``.

=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================
Slack  Arrival  Check   Clocks  Levels  Repeaters  Startpoint                                             Endpoint                                                Largest stages (ns)
=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================
0.319  10.305   setup   clk     4       3          ``hit_valid[1]``                                       ``u_hit_input.lane_path[1].u_input_gate.u_cell``        input delay 5.00, buf_12 0.27, nor2b_4 0.24
0.324  8.467    output  clk     9       9          ``u_vote2.result_bin[2]$_DFF_P_``                      ``scan_out[5]``                                         sdfxtp_2 0.71, buf_1 0.61, inv_2 0.55
0.347  10.207   setup   clk     5       4          ``hit_valid[0]``                                       ``u_hit_input.lane_path[0].u_input_gate.u_cell``        input delay 5.00, nor2b_4 0.25, inv_4 0.13
0.385  11.429   setup   clk     13      0          ``u_engine0/u_tangent_unit.radius_term_1[1]$_DFF_P_``  ``u_engine0/u_tangent_unit.radius_high_2[12]$_DFF_P_``  fa_2 1.01, sdfxtp_4 0.85, fa_2 0.79
0.385  11.463   setup   clk     13      0          ``u_engine3/u_tangent_unit.radius_term_1[1]$_DFF_P_``  ``u_engine3/u_tangent_unit.radius_high_2[12]$_DFF_P_``  fa_2 1.01, sdfxtp_4 0.85, fa_2 0.79
=====  =======  ======  ======  ======  =========  =====================================================  ======================================================  ===========================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.115  1.677    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.651    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.693    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.710    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.116  1.678    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Flat, mode shift
~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ss_100C_1v60_setup_paths.txt``.

=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[12]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[14]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[20]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[23]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
2.155  6.563    max delay  clk     18      17         ``rst_n``   ``u_collector.seg_data[21]$_DFF_PP0_``  buf_8 0.58, clkbuf_8 0.53, buf_6 0.47
=====  =======  =========  ======  ======  =========  ==========  ======================================  =====================================

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                               Endpoint                                                                 Largest stages (ns)
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================
0.115  1.677    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.651    hold   clk     0       0          ``u_engine1/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine1/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.693    hold   clk     0       0          ``u_engine3/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine3/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.115  1.710    hold   clk     0       0          ``u_engine2/u_tangent_unit.plain_magnitude_shift[13].held[20]$_DFF_P_``  ``u_engine2/u_tangent_unit.plain_magnitude_shift[14].held[20]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
0.116  1.678    hold   clk     0       0          ``u_engine0/u_tangent_unit.plain_magnitude_shift[13].held[10]$_DFF_P_``  ``u_engine0/u_tangent_unit.plain_magnitude_shift[14].held[10]$_DFF_P_``  sdfxtp_1 0.20, net 0.00
=====  =======  =====  ======  ======  =========  =======================================================================  =======================================================================  =======================

Reading the paths:

- The engine's worst setup paths are the tangent unit's squares and the line
  fit's products, now carry networks of fa_2 and fa_1 with 13 to 16 levels,
  0.385 to 0.407 ns inside 8.333 ns. Its hold minimum is the window
  station's feedthrough capture from ``win_in_*`` at 0.104 ns.
- The top's worst setup path in func mode is ``hit_valid[1]`` into its hit
  lane's clock gate: the 5.0 ns outside part leaves 2.958 ns, and the gate
  takes its enable against its own clock, which comes earlier than the
  registers'. The same path leads the flat view at +0.319 ns.
- In shift mode the reset from ``rst_n`` leads at both the top and flat, over
  2 ns inside the 8.333 ns bound, and the hold minima are the hit capture
  (top, 0.153 ns) and back-to-back flops of the tangent unit (flat,
  0.115 ns at ff).
