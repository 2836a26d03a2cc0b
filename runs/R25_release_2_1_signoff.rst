R25 Release 2.1 signed off
==========================

Release 2.1 keeps release 2.0's RTL, constraints, flow and layouts and
changes the benches, the checks that run them and the documents. This run is
its sign-off in the copy ``build/release_2.1`` on the sources committed as
162cc52 (``eco/2.1/``, the tools' SDF commands in d72dfd4), eight threads:
``make release-2.1`` rebuilt both levels from synthesis to 2.0's final DEF
hashes in 1 minute 41 seconds, then ``make release-signoff
RELEASE_BARS=--record`` in the copy ran the whole sign-off of both levels
with 2.1's own configurations and the project's own checks in 27 minutes
4 seconds.

::

    PASS  frozen       3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 112 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fit_engine: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed, 27 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS segment_finder: 30 passed; not applicable: lock, rebuilt, faults, record

Every figure of both levels equals R23's, so ``--record`` left the run
table's rows as they were: power 20.773 mW (engine) and 153.045 mW (top)
against the goals of 21.928 and 154.132, setup at ss +0.442 and +0.748 ns,
hold at ff +0.086 and +0.133 ns. The layout pictures drawn from this run are
byte for byte those of R23.

.. image:: images/segment_finder_R23_routed.png
   :width: 100%

Frozen check
------------

The first attempt, with a ``[frozen]`` table that started from 2.0's final
DEFs and kept the netlist, placement, clock tree, pins, pin order and
outline, stopped on the engine::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

The sign-off command refuses a start that is byte for byte the final
layout, and 2.1's final DEFs are 2.0's. The configurations now start from
2.0's final netlists and keep the ports, the netlist and the clock tree
(cells added, removed and resized 0 at both levels). Placement, pins, pin
order and outline rest on the release chain's hash check, which found both
final DEFs equal to 2.0's.

Bench
-----

=========================================  ==============  ==============
Figure                                     R23 (2.0)       R25 (2.1)
=========================================  ==============  ==============
engine mutants, all / control              29/30, 20/20    30/30, 20/20
top mutants, all / control                 29/30, 19/20    29/30, 19/20
engine line / branch coverage              99.9%, 99.8%    99.9%, 99.8%
top line / branch coverage                 95.0%, 91.8%    95.0%, 91.8%
engine RTL X-check                         listed miss     pass
=========================================  ==============  ==============

- X-check. 2.0's X-check bench run again in 2.0's copy during this run
  (``check-xcheck-rtl-listed``) still fails on 2.0's RTL, exactly as
  listed::

      X on vote_valid in cycle 335 after the resets acted (4217.5 ns)
      XCHECK FAIL: 1 findings

  With 2.1's bench, which changes every input 10% of a period after the
  edge, the RTL X-check passes at both levels (``XCHECK PASS``), the netlist
  X-check passes on both levels' synthesized netlists, and the bad cases
  (an engine netlist and the RTL without a register's reset, and the new
  engine RTL with its slot counter without reset) fail as they must.
- Engine survivor. The engine bench checks ``res_out_segment`` in every
  cycle with ``res_out_valid`` low. Mutant 8 (the result station's segment
  register loaded in every cycle) is caught.
- Top survivors. Mutants 13 (``u_engine0.u_window_station.out_valid`` never
  reset) and 109 (``u_engine3.u_tangent_unit.vote_first`` never reset)
  survive the new reset pulses. Neither changes a port of the top in any
  sequence (verification notes, Survivors), so both stay listed.
- QMIN terms. The hold enable's reset term and the copy's reset value
  survived every run with the short pulses (verification notes, Not
  covered).

Scan shift with SDF delays
--------------------------

``make check-scan-sdf`` wrote each level's SDF from its final database and
parasitics in shift mode, one timer session a level and corner, and shifted
one pattern through all eight chains of the flat netlist at 25 MHz, with the
kit's timing checks on. Every SDF entry was applied and every timed cell
annotated::

    Corner        Delays  Period ns  Simulation s  Violations  Findings  Result
    ss_100C_1v60  max        40.000            87           0         0  pass
    ff_n40C_1v95  min        40.000            82           0         0  pass

Smallest margins, the data change at the capture pin against the capture
edge less the cell's limit in the SDF, ns:

==================================  =======  ========  =======  ========
Place                               ss hold  ss setup  ff hold  ff setup
==================================  =======  ========  =======  ========
lockup latch (chain 7)              1.465    38.314    0.458    39.486
after the latch, fabric_clk to clk  18.581   21.054    19.459   20.488
engine scan inputs (worst of 8)     1.437    37.241    0.480    39.114
engine scan outputs (worst of 8)    2.209    36.214    0.739    38.826
==================================  =======  ========  =======  ========

The crossing after the latch is the only clock-domain change in any chain.
The bad case, chain 7 with its latch bypassed, failed at ff as it must::

    scan sdf: ff_n40C_1v95: hold violation on chain 7 at u_hit_input.lane_path[0].input_word[12]$_DFF_P_ (SCD), launched by u_ahb_slave.drop_sync[10].u_sync.q$_DFF_PN0_: margin -0.347 ns at 32861.052 ns

The SRAMs' bench models are timed at their pins from their typical view at
both corners, the SDF carries no derate, and 4,116 negative-limit pairs an
engine and 3,182 at the top, all on the scan flops' SCE pin, which shift
holds still, are not honoured as given (tools' notes).

Own checks and documents
------------------------

Every own check of the release passed, with each bad case failing as it
must: the proof against 1.2's RTL, scan shift without and with delays, the
X-checks, bus latency (1 to 4 and 4 to 1 cycles on the buses, 90 cycles
from window issue and 96 from the hits at every engine), flat timing with
the 0.25 ns margin (+0.340 ns at ss in func, +3.790 in shift, hold +0.138
at ff), port budgets, clock arrivals, layout and bus plan, the floorplan
and spare cell checks and the power sources. The flat timing notes written
by ``scripts/flat_timing_doc.py --run R25`` from this run's results equal the
committed ones, and the bus plan check's tables equal those in the bus plan.
After the sign-off, ``make handoff`` in the tree wrote 2.1's hand-off set
in 1 minute 22 seconds: the GDS check (4 ``fit_engine``, 2 table and 4 bank
SRAMs) and the LEF check (229 pins) passed, and the set's own timing gave
+0.340 ns of setup at ss and +0.138 ns of hold at ff in func mode, +3.790 and
+0.138 in shift mode, equal to the flat timing check (integration notes,
Hand-off set).

Worst paths
-----------

``make worst-paths`` in the copy, on this run's sign-off reports and the flat
timing check's path reports: the five worst setup paths at ss_100C_1v60 and
hold paths at ff_n40C_1v95 of each level and mode. Levels counts the cells
between the launching register or input port and the endpoint, and
repeaters are the buffers, inverters and delay cells among them. A stage's
delay holds the wire into the cell as well as the cell, and net is the wire
into the endpoint. A reading of what limits each group and what would move
it follows each table.

Engine, mode func
~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  =====  ======  ======  =========  ===================================================  ================================================  ===================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                           Endpoint                                          Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================================================  ================================================  ===================================
0.442  13.438   setup  clk     17      1          ``u_tangent_unit.square_low_2[6]$_DFF_P_``           ``u_tangent_unit.distance_square_3[22]$_DFF_P_``  fa_1 0.92, fa_1 0.91, fa_1 0.89
0.451  13.432   setup  clk     14      1          ``u_tangent_unit.radius_low_2[5]$_DFF_P_``           ``u_tangent_unit.radius_square_3[17]$_DFF_P_``    fa_1 0.93, fa_1 0.93, fa_1 0.93
0.482  13.530   setup  clk     20      1          ``u_line_fit.slope[3]$_DFF_P_``                      ``u_line_fit.deviation[1][16]$_DFF_P_``           fa_1 0.92, fa_1 0.92, fa_2 0.78
0.484  13.361   setup  clk     14      2          ``u_tangent_unit.radius_shift[29].held[0]$_DFF_P_``  ``u_tangent_unit.reach_low_30[6]$_DFF_P_``        sdfxtp_1 1.07, fa_1 1.06, fa_1 1.06
0.486  13.444   setup  clk     19      4          ``u_context_queue.read_pointer[0]$_DFFE_PN0P_``      ``u_line_fit.reach[3][8]$_DFF_P_``                fa_1 1.10, fa_1 1.04, fa_1 0.99
=====  =======  =====  ======  ======  =========  ===================================================  ================================================  ===================================

Full-adder chains limit all five: 7 to 12 full adders a path, 6.4 to 9.8 ns
of the 12.5 ns period, in the tangent unit's squaring stages and the line
fit's deviation and reach sums (14 to 20 levels). Most carries take 0.87 to
1.10 ns on fa_1 and 0.71 to 0.78 ns on fa_2, so upsizing the fa_1 stages to
fa_2 saves about 0.15 ns each. A faster adder or a pipeline cut in the
squaring stage would move them further.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                  Endpoint                                  Largest stages (ns)
=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================
0.086  0.973    hold   clk     1       1          ``best_intercept_sum[4]``   ``u_line_fit.intercept_sum[4]$_DFF_P_``   buf_2 0.15, port 0.02, net 0.01
0.094  0.983    hold   clk     1       1          ``best_intercept_sum[14]``  ``u_line_fit.intercept_sum[14]$_DFF_P_``  buf_2 0.14, port 0.04, net 0.00
0.094  0.980    hold   clk     1       1          ``best_intercept_sum[13]``  ``u_line_fit.intercept_sum[13]$_DFF_P_``  buf_2 0.15, port 0.02, net 0.01
0.099  0.930    hold   clk     1       1          ``best_intercept_sum[20]``  ``u_line_fit.intercept_sum[20]$_DFF_P_``  buf_1 0.11, port 0.03, net 0.00
0.101  0.989    hold   clk     1       1          ``best_intercept_sum[11]``  ``u_line_fit.intercept_sum[11]$_DFF_P_``  buf_2 0.15, port 0.04, net 0.00
=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================

The ``best_intercept_sum`` inputs into the line fit's ``intercept_sum``
registers, with only the port buffer (0.15 ns) between. The budget gives them
0 ns outside from the reference register's clock (0.79 ns), and the line
fit's input clock gate brings the capture clock 0.09 ns later. In the top the
vote units leave 0.128 ns or more outside (port budgets, R23), so a minimum
outside budget of 0.1 ns, or a delay cell a bit, would move them.

Engine, mode shift
~~~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  ======  ======  ======  =========  =============================================  ==========================================  =========================================
Slack  Arrival  Check   Clocks  Levels  Repeaters  Startpoint                                     Endpoint                                    Largest stages (ns)
=====  =======  ======  ======  ======  =========  =============================================  ==========================================  =========================================
1.845  5.577    output  clk     5       5          ``u_window_station.out_tube[28]$_DFF_P_``      ``win_out_tube[28]``                        sdfxtp_1 1.04, clkbuf_1 0.76, inv_1 0.56
1.855  5.566    output  clk     5       5          ``u_window_station.out_radius[7]$_DFF_P_``     ``win_out_radius[7]``                       sdfxtp_1 1.13, buf_2 0.77, inv_1 0.60
1.867  38.492   setup   clk     2       1          ``res_in_valid``                               ``u_result_station.u_segment_gate.u_cell``  input delay 34.62, or2_2 0.99, buf_2 0.44
1.939  5.482    output  clk     5       5          ``u_window_station.out_hit_valid[3]$_DFF_P_``  ``win_out_hit_valid[3]``                    sdfxtp_1 1.15, buf_2 0.88, inv_1 0.49
1.952  5.469    output  clk     6       6          ``u_window_station.out_tube[30]$_DFF_P_``      ``win_out_tube[30]``                        sdfxtp_1 1.02, buf_2 0.57, buf_2 0.43
=====  =======  ======  ======  ======  =========  =============================================  ==========================================  =========================================

At the 40 ns shift period only the port budgets are left, and they keep the
5.0 ns inside of func mode, so these paths have the same slack in func,
hidden there behind the adders. The window station's outputs spend 1.04 to
1.15 ns of clock-to-output on an sdfxtp_1 driving the run to the east pins,
then two inverters and a slew buffer. ``res_in_valid`` takes 1.44 ns through
its port buffer and an or2 to the result station's segment gate, whose clock
arrives 1.2 ns ahead of the registers' mean. A stronger station flop would
move the output paths.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/fit_engine/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                  Endpoint                                  Largest stages (ns)
=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================
0.086  0.973    hold   clk     1       1          ``best_intercept_sum[4]``   ``u_line_fit.intercept_sum[4]$_DFF_P_``   buf_2 0.15, port 0.02, net 0.01
0.094  0.983    hold   clk     1       1          ``best_intercept_sum[14]``  ``u_line_fit.intercept_sum[14]$_DFF_P_``  buf_2 0.14, port 0.04, net 0.00
0.094  0.980    hold   clk     1       1          ``best_intercept_sum[13]``  ``u_line_fit.intercept_sum[13]$_DFF_P_``  buf_2 0.15, port 0.02, net 0.01
0.099  0.930    hold   clk     1       1          ``best_intercept_sum[20]``  ``u_line_fit.intercept_sum[20]$_DFF_P_``  buf_1 0.11, port 0.03, net 0.00
0.101  0.989    hold   clk     1       1          ``best_intercept_sum[11]``  ``u_line_fit.intercept_sum[11]$_DFF_P_``  buf_2 0.15, port 0.04, net 0.00
=====  =======  =====  ======  ======  =========  ==========================  ========================================  ===============================

The same five paths and slack as in func mode.

Top, mode func
~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ss_100C_1v60/setup.rpt``.

=====  =======  =====  ======  ======  =========  ===================================================  ===========================================  ========================================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                           Endpoint                                     Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================================================  ===========================================  ========================================
0.748  14.871   setup  clk     11      11         ``scan_in[6]``                                       ``u_vote3.best_valid$_DFF_PP0_``             input delay 5.00, buf_2 0.88, buf_4 0.82
1.520  14.306   setup  clk     16      4          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[3]$_DFFE_PP_``  fa_1 1.10, fa_1 1.00, or2_2 0.96
1.529  14.296   setup  clk     16      4          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[1]$_DFFE_PP_``  fa_1 1.10, fa_1 1.00, or2_2 0.96
1.691  14.363   setup  clk     16      4          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[4]$_DFFE_PP_``  fa_1 1.10, fa_1 1.00, or2_2 0.96
1.696  14.355   setup  clk     16      4          ``u_hit_input.lane_path[0].lookup_hit[14]$_DFF_P_``  ``u_window_builder.window_bx[9]$_DFFE_PP_``  fa_1 1.10, fa_1 1.00, or2_2 0.96
=====  =======  =====  ======  ======  =========  ===================================================  ===========================================  ========================================

The worst is ``scan_in[6]`` into the first flop of chain 6,
``u_vote3.best_valid`` beside engine 3, about 4.4 mm east of the pin. Func
mode keeps the 5.0 ns scan budget (40% of 12.5 ns) from the registers' mean
clock at 4.49 ns, and the port buffer, eight inverters and two slew buffers
take 5.4 ns across the strip, which leaves 0.75 ns. A false path on the scan inputs in func
mode, where ``scan_en`` holds every scan input unused, or chain 6 ordered to
start at the west end, would take it off the list. The other four run from
the hit lookup through lane 0's road test (six fa_1 carries) into the window
builder's ``window_bx`` multiplexer, 16 levels, with 1.52 to 1.70 ns left.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/func/ff_n40C_1v95/hold.rpt``.

=====  =======  =======  ======  ======  =========  ===========================================  ===============================================  ======================================
Slack  Arrival  Check    Clocks  Levels  Repeaters  Startpoint                                   Endpoint                                         Largest stages (ns)
=====  =======  =======  ======  ======  =========  ===========================================  ===============================================  ======================================
0.133  1.811    removal  clk     2       1          ``u_reset_sync.stages[1]$_DFF_PN0_``         ``u_window_queue.write_pointer[1]$_DFFE_PP0P_``  sdfrtp_1 0.20, mux2_2 0.11, buf_2 0.06
0.160  1.692    hold     clk     0       0          ``u_vote0.read_intercept[0]$_DFF_P_``        ``u_vote0.capture_intercept[0]$_DFF_P_``         sdfxtp_1 0.19, net 0.00
0.161  1.653    hold     clk     0       0          ``u_window_queue.slot[6].held[58]$_DFF_P_``  ``u_window_queue.slot[7].held[58]$_DFF_P_``      sdfxtp_1 0.20, net 0.00
0.163  1.725    hold     clk     0       0          ``u_vote1.leader_bin[2]$_DFFE_PP_``          ``u_vote1.best_bin[2]$_DFF_P_``                  sdfxtp_1 0.22, net 0.00
0.163  1.732    hold     clk     0       0          ``u_vote2.read_intercept[5]$_DFF_P_``        ``u_vote2.capture_intercept[5]$_DFF_P_``         sdfxtp_1 0.21, net 0.00
=====  =======  =======  ======  ======  =========  ===========================================  ===============================================  ======================================

First the removal check from the reset synchronizer's last stage into the
window queue's write pointer, 5 um apart: 0.38 ns through a buffer and the
test-mode multiplexer against the flop's 0.19 ns removal time. The other four
are flop-to-flop hops with no cell between (the vote units' read to capture
intercept and leader to best bin, and scan neighbours in the window queue),
whose 0.19 to 0.22 ns of clock-to-output meets 0.02 to 0.06 ns of net skew
and the 0.05 ns uncertainty. A delay cell on any of them would move it, and
none needs one.

Top, mode shift
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ss_100C_1v60/setup.rpt``.

=====  =======  =========  ======  ======  =========  ==========  =====================================  ==================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                               Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  =====================================  ==================================
4.602  8.168    max delay  clk     20      19         ``rst_n``   ``u_collector.seg_data[2]$_DFF_PP0_``  buf_2 0.72, buf_2 0.71, buf_2 0.69
4.602  8.168    max delay  clk     20      19         ``rst_n``   ``u_collector.seg_data[0]$_DFF_PP0_``  buf_2 0.72, buf_2 0.71, buf_2 0.69
4.602  8.168    max delay  clk     20      19         ``rst_n``   ``u_collector.seg_data[1]$_DFF_PP0_``  buf_2 0.72, buf_2 0.71, buf_2 0.69
4.602  8.168    max delay  clk     20      19         ``rst_n``   ``u_collector.seg_data[3]$_DFF_PP0_``  buf_2 0.72, buf_2 0.71, buf_2 0.69
4.603  8.168    max delay  clk     20      19         ``rst_n``   ``u_collector.seg_data[4]$_DFF_PP0_``  buf_2 0.72, buf_2 0.71, buf_2 0.69
=====  =======  =========  ======  ======  =========  ==========  =====================================  ==================================

``rst_n``'s test-mode path, bounded by 12.5 ns, from the pin at x = 1,036 um
to the collector's ``seg_data`` resets at the east end: three slew buffers,
the synchronizer bypass multiplexer, three hold buffers and a chain of 13
buffers along the strip, 8.17 ns in all. The bound leaves 4.60 ns, and only a
reset tree fed from the middle of the strip would move it much.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/signoff/segment_finder/timing/shift/ff_n40C_1v95/hold.rpt``.

=====  =======  =====  ======  ======  =========  ===================================================  ==============================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                           Endpoint                                        Largest stages (ns)
=====  =======  =====  ======  ======  =========  ===================================================  ==============================================  =======================
0.160  1.692    hold   clk     0       0          ``u_vote0.read_intercept[0]$_DFF_P_``                ``u_vote0.capture_intercept[0]$_DFF_P_``        sdfxtp_1 0.19, net 0.00
0.161  1.653    hold   clk     0       0          ``u_window_queue.slot[6].held[58]$_DFF_P_``          ``u_window_queue.slot[7].held[58]$_DFF_P_``     sdfxtp_1 0.20, net 0.00
0.163  1.725    hold   clk     0       0          ``u_vote1.leader_bin[2]$_DFFE_PP_``                  ``u_vote1.best_bin[2]$_DFF_P_``                 sdfxtp_1 0.22, net 0.00
0.163  1.732    hold   clk     0       0          ``u_vote2.read_intercept[5]$_DFF_P_``                ``u_vote2.capture_intercept[5]$_DFF_P_``        sdfxtp_1 0.21, net 0.00
0.164  1.643    hold   clk     0       0          ``u_hit_input.lane_path[1].input_word[13]$_DFF_P_``  ``u_hit_input.lane_path[0].radius[0]$_DFF_P_``  sdfxtp_2 0.19, net 0.00
=====  =======  =====  ======  ======  =========  ===================================================  ==============================================  =======================

The four flop-to-flop hops of func mode and one more, lane 1's input word
into lane 0's radius in the hit input, 0.160 to 0.164 ns. The synchronizer's
removal check drops out, since ``test_mode`` bypasses the synchronizer.

Flat, mode func
~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ss_100C_1v60_setup_paths.txt``.

=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                 Endpoint                                           Largest stages (ns)
=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================
0.340  15.574   setup  clk     20      1          ``u_engine3/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine3/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.659   setup  clk     20      1          ``u_engine2/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine2/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.705   setup  clk     20      1          ``u_engine1/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine1/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.340  15.515   setup  clk     20      1          ``u_engine0/u_line_fit.slope[3]$_DFF_P_``                  ``u_engine0/u_line_fit.deviation[1][16]$_DFF_P_``  fa_1 0.93, fa_1 0.93, fa_2 0.78
0.345  15.491   setup  clk     19      4          ``u_engine3/u_context_queue.read_pointer[0]$_DFFE_PN0P_``  ``u_engine3/u_line_fit.reach[3][8]$_DFF_P_``       fa_1 1.11, fa_1 1.04, fa_1 1.00
=====  =======  =====  ======  ======  =========  =========================================================  =================================================  ===============================

The line fit's deviation sum (``slope[3]`` to ``deviation[1][16]``, twelve
full adders, 20 levels) in each of the four engines, and engine 3's
context queue read pointer into the line fit's reach sum. These are the
engine's own third and fifth paths at sign-off, 0.14 ns slower on the flow's
extraction (11.19 against 11.05 ns from clock pin to D), so the adder
upsizing of the engine's reading would move them too.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_func_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================
Slack  Arrival  Check    Clocks  Levels  Repeaters  Startpoint                                                    Endpoint                                                      Largest stages (ns)
=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================
0.138  1.621    hold     clk     0       0          ``u_engine3/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine3/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.642    hold     clk     0       0          ``u_engine2/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine2/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.648    hold     clk     0       0          ``u_engine1/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine1/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.138  1.597    hold     clk     0       0          ``u_engine0/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``  ``u_engine0/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
0.139  1.774    removal  clk     2       1          ``u_reset_sync.stages[1]$_DFF_PN0_``                          ``u_window_queue.write_pointer[1]$_DFFE_PP0P_``               sdfrtp_1 0.20, mux2_2 0.12, buf_2 0.07
=====  =======  =======  ======  ======  =========  ============================================================  ============================================================  ======================================

The tangent unit's layer shift register (``layer_shift[18]`` to ``[19]``) in
each engine, Q to D with no cell between: 0.19 ns of clock-to-output against
0.045 ns of net skew and the 0.05 ns uncertainty. Then the top's synchronizer
removal check, 0.139 ns. The engine's own worst at sign-off, the ``best_*``
inputs at 0.086 ns, does not appear, because the flat view has the vote
units' registers and wires where the budget assumes 0 ns.

Flat, mode shift
~~~~~~~~~~~~~~~~

Setup at ss_100C_1v60
^^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ss_100C_1v60_setup_paths.txt``.

=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
Slack  Arrival  Check      Clocks  Levels  Repeaters  Startpoint  Endpoint                                              Largest stages (ns)
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================
3.790  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[16]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.790  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[15]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.798  8.985    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[14]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.799  8.984    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[13]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
3.800  8.983    max delay  clk     21      20         ``rst_n``   ``u_engine3/u_tangent_unit.live_pipe[12]$_DFF_PN0_``  dlygate4sd3_1 1.22, buf_4 0.79, buf_12 0.66
=====  =======  =========  ======  ======  =========  ==========  ====================================================  ===========================================

``rst_n``'s test-mode path into engine 3's tangent unit (``live_pipe``
resets) against the 12.5 ns bound. The top's buffer chain brings it to
engine 3's pin at 5.61 ns, and inside the engine a 1.22 ns delay cell
(dlygate4sd3_1), which the engine's hold repair put at its ``rst_n`` port,
and four buffers add 3.38 ns. With 3.79 ns left nothing needs to move, and
that delay cell is the first thing to revisit if the bound tightens.

Hold at ff_n40C_1v95
^^^^^^^^^^^^^^^^^^^^

From ``build/checks/flat_timing/results/flat_shift_ff_n40C_1v95_hold_paths.txt``.

=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================
Slack  Arrival  Check  Clocks  Levels  Repeaters  Startpoint                                                     Endpoint                                                       Largest stages (ns)
=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================
0.138  1.621    hold   clk     0       0          ``u_engine3/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine3/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.642    hold   clk     0       0          ``u_engine2/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine2/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.648    hold   clk     0       0          ``u_engine1/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine1/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.138  1.597    hold   clk     0       0          ``u_engine0/u_tangent_unit.layer_shift[18].held[0]$_DFF_P_``   ``u_engine0/u_tangent_unit.layer_shift[19].held[0]$_DFF_P_``   sdfxtp_1 0.19, net 0.00
0.139  1.613    hold   clk     0       0          ``u_engine3/u_tangent_unit.radius_shift[27].held[2]$_DFF_P_``  ``u_engine3/u_tangent_unit.radius_shift[28].held[2]$_DFF_P_``  sdfxtp_1 0.19, net 0.00
=====  =======  =====  ======  ======  =========  =============================================================  =============================================================  =======================

As in func mode, the tangent unit's layer and radius shift registers, Q to
D, 0.138 to 0.139 ns.
