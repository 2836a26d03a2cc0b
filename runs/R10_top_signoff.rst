R10 Top sign-off passes
=======================

Commit 4c1b00d, the top laid out around four R09 engines, then ``signoff
run signoff/segment_finder.toml -j 14 --record`` (about 11 minutes, most of
it in the DRC deck).

.. image:: images/segment_finder_R10_routed.png
   :width: 100%

::

    PASS  crossings    4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
            note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_1kbyte_1rw1r_8x1024_8 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: fit_engine
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
            note: the design's goal.claimed (6.0) is not judged; this run gives 5.92
    SIGNOFF PASS segment_finder: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die (um)
     - 4,995.14 x 998.24
   * - setup slack, func, ss / tt / ff (ns)
     - +1.781 / +4.431 / +5.184
   * - hold slack, func, ss / tt / ff (ns)
     - +0.497 / +0.257 / +0.153
   * - clock skew, latency (ns)
     - 0.329, 7.07
   * - port skew (ns)
     - 0.121
   * - cells of both levels
     - 73,039
   * - top's own synthesized cells
     - 8,388
   * - power on the workload (mW)
     - 158.1, of which 147.9 in the macros (engines by their own runs, SRAMs)
   * - IR drop
     - 0.034%
   * - cycles per window
     - 5.92

The top's own checks on the same routed netlists (``make checks``):

::

    mode   corner         setup flat  setup top difference  hold flat   hold top difference
    func   ss_100C_1v60        0.270      1.659     -1.389      0.503      0.503      0.000
    func   ff_n40C_1v95        5.200      5.200      0.000      0.153      0.155     -0.002
    shift  ss_100C_1v60        2.790      4.608     -1.818      0.503      0.503      0.000
    shift  ff_n40C_1v95        8.964      9.629     -0.665      0.153      0.155     -0.002

- Flat timing across both levels, with each level's routed parasitics and
  each engine's by ``read_spef -path``, holds in both modes at both
  corners. Its worst setup path lies inside an engine (+0.270 ns), which
  the top's own run times by the engine's view only. Each corner reads its
  own extracted parasitics. A first pass that read the slow corner's
  parasitics at ff as well gave +0.162 ns of hold there.
- Every scan chain shifts on the routed netlists: the engine's two chains
  (2,152 and 2,151 flops) and the top's eight (3,665, 2,670, 4,303, 2,752,
  2,674, 4,303, 199 and 73 flops, the engines' chains inside).
- No control output is unknown after the resets, at RTL and on the
  synthesized netlists, in four-state simulation.
- The bus latency simulation gives 1, 2, 3 and 4 cycles from the dispatcher
  to the engines' stations, 4, 3, 2 and 1 cycles from their result stations
  to the pins, and 90 cycles from window issue to segment at all four.
- Port-register clock insertion at ss: ``clk`` 6.63 to 7.49 ns (115
  registers, spread 0.86 ns), ``fabric_clk`` 0.69 to 0.77 ns.
- Each own check failed on its bad input (a broken chain, a lost reset, an
  extra bus stage).

Mutant survivors within the bars (26 of 30 and 17 of 20): the output valids
of engine 0's stations without reset, which no port shows once the reset has
acted; the drop count's Gray bit 11; the acknowledge one cycle early; the
best valid of vote unit 2 without reset; the written-vector clear inverted
in vote unit 0; the drop count's saturation. They are listed in the
verification notes.
