R16 Release 1.1: quality threshold and spare cells by ECO, both levels signed off
==================================================================================

Commit b0e2d25, ``make engine-gds engine-abstract top-gds`` (eight threads),
then ``signoff run signoff/fit_engine.toml -j 8 --record`` and ``signoff run
signoff/segment_finder.toml -j 8 --record``, then ``make checks
check-floorplan-final check-spares-engine check-spares-top``. The layouts
start from release 1.0's, which ``make base`` rebuilt from commit bfc244b in
68 s with both final DEFs equal to R15's (``fit_engine/final/fit_engine.def:
OK``, ``segment_finder/final/segment_finder.def: OK``). Nothing was placed
or routed from scratch.

.. image:: images/segment_finder_R16_routed.png
   :width: 100%

::

    SIGNOFF PASS fit_engine: 29 passed; not applicable: macros, rebuilt,
    levels, faults, record
    PASS  frozen       7 of 7 items passed, 77 s
            note: logic: frozen.except allows 48 changes
            note: clock_tree: frozen.except allows 48 changes
    PASS  slack        48 of 48 items passed, 96 s
    PASS  frozen       4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 121 s
    PASS  crossings    5 of 5 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 309 s
            note: survivor 13 (all): rtl/window_station.sv:25:
            u_engine0.u_window_station.out_valid is never reset
    PASS  lvs          12 of 12 items passed, 358 s
    PASS  drc          3 of 3 items passed, 606 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: rebuilt, faults,
    record

The engine lines above the top's come from the engine's run; ``--record``
wrote both levels' figures to runs/signoff.csv.

The ECO
-------

The change is written as a patch on release 1.0's netlist
(``flow/segment_finder/qmin_patch.v``): its inputs are release 1.0's register
outputs and the nets on the D inputs of the registers that change, its
outputs the new D inputs. Synthesis maps it alone (109 cells, 13 of them
flops named as the resynthesized design names them). The stage ``change``
reads release 1.0's routed top, removes the fill, finds every anchor by
query, adds the patch's cells beside their module's registers or the flops
they drive, legalizes them with every other cell locked, stitches the new
flops into the chains, adds the top's spare clusters, and routes only the
touched nets. The stage ``eco`` then repairs slew, load, setup and hold on
the extracted wires, again with every placed cell locked, and ``final``
fills and extracts. The final netlist is proved equal to the new synthesis
(``equiv``) and to the new RTL (``rtl``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``fit_engine`` (spares)
     - ``segment_finder`` (change and spares)
   * - cells_added
     - 424
     - 795
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 192
     - 886

The top's added cells are the patch's 109, 294 spare gates with 49 ties,
the spare flops' clock buffers, and the timing ECO's buffers (60 for slew
and load, 178 for hold, mostly on the new scan and crossing paths) and three
diodes. The engine's are 368 spare gates and 56 ties. The router moved 88
nets of the engine that lay over spare pins, as the ECO notes of the
sign-off command's help warn it does.

.. image:: images/segment_finder_R16_change_collector.png
   :width: 60%

The collector at the east end, with the ECO's cells picked out: the copy,
the quality compare and the 49 gates on the segment register's D inputs,
beside engine 3. The AHB slave's change sits at the north-west corner
(``images/segment_finder_R16_change_slave.png``).

Scan: the nine new ``fabric_clk`` flops lead chain 7 and the four ``clk``
flops follow ``seg_valid`` in chain 6. Eight single flops then moved from
chain ends, six from chain 7 to chains 0 to 4 and two from chain 6 to chain
5, leaving four chains of 2,582 and four of 2,581 flops
(``build/segment_finder/change/change.log``).

Worst paths
-----------

The three worst setup paths are the start pulse, from the stop control at
the west end to the copy at the east end. It crossed the strip at +0.69 ns
in a first layout on the repair's slew buffers alone; the timing ECO's setup
margin of 1.5 ns on release 1.0's layout now reaches it. Hold is set by
release 1.0's paths.

.. list-table::
   :header-rows: 1

   * - Path (func)
     - Slack (ns)
     - Start
     - End
   * - top setup, ss
     - +1.722
     - ``u_stop_control.stop_history[0]``
     - ``u_collector.qmin_copy[0]``
   * - top setup, ss, first path of release 1.0's logic
     - +2.059
     - ``u_window_builder.window_anchor[1]``
     - ``u_window_builder.window_mask[3]``
   * - top hold, ff
     - +0.151
     - ``u_vote3.read_intercept[6]``
     - ``u_vote3.capture_intercept[6]``
   * - top hold, all modes and corners
     - +0.118
     -
     -
   * - engine setup, ss
     - +0.725
     - ``u_tangent_unit.radius_square_3[0]``
     - ``u_tangent_unit.live_pipe[4]``
   * - engine hold, ff
     - +0.146
     - ``u_tangent_unit.half_product_pipe[16][6]``
     - ``u_tangent_unit.half_product_pipe[17][6]``

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (1.0)
     - R16 (1.1)
   * - engine setup at ss / hold at ff
     - +0.732 / +0.149
     - +0.725 / +0.146
   * - top setup at ss / hold
     - +2.059 / +0.132
     - +1.722 / +0.118
   * - flat func setup at ss / hold at ff
     - +0.546 / +0.140
     - +0.577 / +0.148
   * - top power at tt (workload)
     - 159.6 mW
     - 162.2 mW
   * - engine power at tt
     - 23.9 mW
     - 24.2 mW
   * - top IR drop at tt
     - 0.32%
     - 0.33% (5.91 mV)
   * - top synthesis cells
     - 8,316
     - 8,404
   * - mutants, top (all / control)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - mutants, engine
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - scan, longest chain
     - 2,580
     - 2,582

Power rose by the spare flops on the clock tree and the hold buffers; the
top's engines count with their own run's 24.16 mW.

Own checks
----------

All passed on the R16 layouts: scan shift (both levels' chains, against the
ECO's stitch log), reset x-check (RTL with the QMIN registers watched, and
both netlists), bus latency simulation (90 cycles at every engine), flat
timing (doc/flat_timing.rst), per-engine port budgets, clock arrivals
(integration notes), bus plan, layout measures, every bad case, the
floorplan checks of both final layouts (engine utilization 52.1%, top
64.6%, fill aside), the spare cell checks (engine 8 clusters, 368 gates,
1.99%, 167.5 um; top 49 clusters, 294 gates, 2.16% of the final logic cells,
185.0 um) and ``make check-qmin-mutants`` (25 of 25).

Metal-only trial
----------------

``make spare-trial`` wired the engine's ``spare_4_buf_5`` ahead of the load
``rebuffer864/A`` of ``net840`` on a copy of the 1.1 engine (placement
estimate at that load: setup 5.401 to 5.238 ns, hold 0.670 to 0.710 ns).
``signoff run tests/spare_trial/fit_engine.toml --only routing,lvs,frozen``:

::

    PASS  frozen       1 of 1 items passed, 50 s
    PASS  routing      6 of 6 items passed, 82 s
    PASS  lvs          8 of 8 items passed, 142 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 3 (frozen: keep base_layers against the 1.1 engine)

Not run in this record: the hand-off set and the release bars, which the
release run R17 makes.
