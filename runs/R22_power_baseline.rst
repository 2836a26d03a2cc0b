R22 Power baseline of release 1.2 at full rate
==============================================

Release 1.2 was signed off at 162.2 mW (R19), averaged over the whole
workload run, most of which is the table load with the core stopped, and
with each engine at the power of its first bench run. Release 2.0's targets
are judged at full rate, so we measured 1.2 again that way with
``make power-baseline`` on commit 411c15b (the tree's ``flow/releases.mk``) on the release
copies that the chain had just rebuilt, their final DEFs matching the R16
and R19 hashes. Every run is the sign-off command's power check alone
(``--only power``, typical corner, own ``--out`` folder each):

- the engine (release 1.1's, which 1.2 keeps) on its passthrough run
  (``test=passthrough,seed=2``, a window every 24 cycles with a few gaps),
  in release 1.1's copy with ``eco/2.0/baseline/fit_engine.toml``;
- the top over the workload run's traffic window (``traffic_start_ns`` to
  ``traffic_end_ns``, 54,895 to 64,425 ns), in release 1.2's copy. A
  hardened block counts with its own run's power only after a whole passing
  run, so the top's baseline configurations give the engine's figure
  (``power.macro_mw``), and the target checks that it equals the engine
  run's;
- beside them, without targets, the engine's own sign-off workload (the
  first bench run), the top over the whole run, and the top with the core
  stopped (0 to 54,895 ns, the table load). The stopped-core figure leaves
  the engines out, since a block counts at one figure over the whole window
  and no run measures an idle engine.

The whole run took 7 minutes 11 seconds. From its log:

::

    figures: power_mw=25.798
    figures: power_mw=24.163
    eco/2.0/baseline/segment_finder.toml: fit_engine at 25.798 mW, as build/release_1.1/build/signoff/power_baseline_engine/report.json measured
    eco/2.0/baseline/segment_finder_whole.toml: fit_engine at 24.163 mW, as build/release_1.1/build/signoff/power_wholerun_engine/report.json measured
    PASS  power        4 of 4 items passed, 98 s
            note: activity is counted from 54895 to 64425.2 ns of the run's 64425.2
    figures: power_mw=175.15
    figures: power_mw=162.188
            note: activity is counted from 0 to 54895 ns of the run's 64425.2
    figures: power_mw=64.421

Figures
-------

In mW, at tt, from each run's report (``build/power_baseline/figures.txt``).
The top's macro column holds the six SRAMs (36 mW stated by the
specification's limits plus 17.3 mW of Liberty internal power) and the four
engines.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - engine, full rate (baseline)
     - **25.798**
     - 17.420
     - 8.378
     - 0.000
     - 5.825
     - 15.109
     - 4.864
     - 0
   * - engine, first bench run
     - 24.163
     - 16.922
     - 7.240
     - 0.000
     - 5.824
     - 14.696
     - 3.643
     - 0
   * - top, traffic window (baseline)
     - **175.150**
     - 27.939
     - 7.957
     - 0.057
     - 7.311
     - 6.767
     - 4.557
     - 156.510
   * - top, whole run (as R19)
     - 162.188
     - 25.273
     - 4.206
     - 0.057
     - 6.523
     - 4.980
     - 0.806
     - 149.879
   * - top, core stopped, engines apart
     - 64.421
     - 24.810
     - 3.555
     - 0.057
     - 6.386
     - 4.670
     - 0.155
     - 53.211

The whole-run top figure equals R19's 162.186 mW, so the method holds.
Release 2.0's goals are therefore at most 21.928 mW for the engine (15%
below 25.798) and 154.132 mW for the top (12% below 175.150).

The split
---------

``scripts/power_split.py`` sums the instance list of each run by cell class
and by unit. A register belongs to the unit that its name starts with; a
cell without a unit (logic, clock tree and repair buffers) is shared
equally among the units of the registers and macros that it drives. Flops
that hold through a multiplexer are those that synthesis built with an
enable.

Engine at full rate, 25.798 mW: flops 15.109 (58.6%), clock tree buffers
5.813 (22.5%), logic 4.864 (18.9%), clock gates 0.012.

.. list-table::
   :header-rows: 1

   * - Unit
     - Total
     - Clock tree
     - Flops
     - Logic
     - Flops (count)
     - Holding
   * - tangent unit
     - 16.009
     - 3.421
     - 10.865
     - 1.723
     - 2,822
     - 0
   * - line fit
     - 5.365
     - 1.247
     - 3.004
     - 1.114
     - 898
     - 895
   * - window station
     - 1.207
     - 0.221
     - 0.505
     - 0.481
     - 85
     - 0
   * - ports and output buffers
     - 1.007
     - 0
     - 0
     - 1.007
     - 0
     - 0
   * - spare cells
     - 0.762
     - 0.607
     - 0.155
     - 0
     - 48
     - 0
   * - result station
     - 0.638
     - 0.139
     - 0.253
     - 0.246
     - 49
     - 0
   * - pair sequencer
     - 0.571
     - 0.123
     - 0.239
     - 0.207
     - 125
     - 6
   * - context queue
     - 0.240
     - 0.056
     - 0.087
     - 0.087
     - 324
     - 4

Top over the traffic window, engines apart, 35.953 mW: SRAMs 17.318
(48.2%), clock tree buffers 7.047 (19.6%), flops 6.767 (18.8%), logic
4.557 (12.7%), clock gates 0.264 (0.7%). By unit: each vote unit about 5.6
(3.10 of it its SRAM, 545 flops, 37 holding), the two table SRAMs 2.52
each, the spare cells 2.117 (1.958 of it the clock buffers that feed the 49
spare flops), hit input 1.705, window builder 1.469 (171 flops, 84
holding), ports and the clock spine's own buffers 1.246, dispatcher 0.775
(107, 22), window queue 0.576 (666, 22, mostly behind its gates already),
AHB slave 0.277 (82, 28), collector 0.253 (53, 4). The top has 3,489 flops,
of which 308 hold through a multiplexer.

With the core stopped the top's own logic draws 28.421 mW: SRAMs 17.211,
clock tree buffers 6.204 and flops 4.670 keep running, logic falls to
0.155.

What the split says
-------------------

- The engine is where the power is: four engines make 103.2 of the top's
  175.2 mW. Within it the tangent unit's pipeline takes 63% of the power,
  its flops alone 10.9 mW, and they load in every cycle whether their slot
  is valid or not. Gating its stages by their valid bits is the largest
  change.
- The line fit's 895 holding flops draw 3.0 mW at their clock pins while
  they load once a window or once a step. Gating its groups is provable
  register by register.
- Clock tree buffers are 22% of the engine and 20% of the top's own
  power. Gates cut the branches below them, and fewer and smaller buffers
  cut the rest.
- The SRAMs (53.3 mW in all) are fixed figures or Liberty's internal power,
  which no gate moves. Their chip selects are already inactive without an
  access.
- The spare flops, clocked only so that sign-off's constrained check sees
  them, cost 0.76 mW an engine and 2.1 mW at the top, almost all in their
  clock buffers. A spare clock gate with its enable tied low stops them.
- The top's holding flops are few (308) and partly gated already, so
  gates there save little at the top.

Registers whose unused values release 2.0 will change
------------------------------------------------------

A per-stage or per-station gate makes a register hold while its slot or
window is not valid, where 1.2 loaded whatever its input held. These
registers cannot be proved equal to 1.2 register by register. They are
listed here before the change, and rest on the locked bench, which checks
window, result and vote data only while their valid bit is set:

- tangent unit, every datapath register of stages 1 to 31 (distance,
  radius term, products, sums, radicand, the square root's and the
  divider's stage registers, numerator, denominator, secant, lever, reach,
  offsets, and the payload pipes centre, radius, layer, gap, side,
  conjugate, lean, half product, plain magnitude and sign, slope sign and
  bin): 2,702 flops an engine. Every later use of these values is
  qualified by ``live_pipe`` or ``vote_valid``. The control pipes
  (``first_pipe``, ``last_pipe``, ``live_pipe``) and the vote outputs stay
  as they are;
- window station data (``out_bunch_crossing``, ``out_hit_valid``,
  ``out_tube``, ``out_radius``): 80 flops an engine, read by the engine and
  passed on only with ``out_valid``;
- result station data (``out_segment``): 48 flops an engine, passed on
  only with ``out_valid``.

That is 2,830 flops an engine, 11,320 in the block. Every other gate of
release 2.0 only gates a register that held through a multiplexer, and is
proved against 1.2's RTL register by register.
