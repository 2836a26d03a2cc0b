R19 Release 1.2 signed off
==========================

Release 1.2 makes QMIN writable at any time and gives ID revision 2, as a
metal-only ECO of release 1.1's routed top (release notes, Release 1.2). The
run is ``make signoff`` on the sources of commit edb0101, in a build folder
that already held 1.0 and 1.1: it checked 1.0's and 1.1's final DEFs against
their hashes, applied ``eco/1.1/`` and ``eco/1.2/`` to the copy
``build/release_1.2``, synthesized the 1.2 RTL for ``equiv``, ran the metal
stage in place of the top's final stage, checked its final DEF against the
committed hash, signed off the engine in 1.1's copy with 1.1's configuration
and the top with 1.2's, both with the release bars, and ran the project's
own checks in the copy. It took 28 minutes 5 seconds and ended with exit
code 0. A run of every group but the decks with ``--record`` then renewed
the top's rows of 1.2's ``runs/signoff.csv`` (16 figures).

::

    segment_finder/final/segment_finder.def: OK        (release 1.2)
    SIGNOFF PASS fit_engine: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  rtl          6 of 6 items passed, 198 s
    PASS  frozen       9 of 9 items passed, 129 s
    PASS  lvs          12 of 12 items passed, 569 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_finder: 31 passed; not applicable: lock, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s     (eco/1.2/segment_finder.toml, from the tree)

The frozen section's start is 1.1's final DEF, with ``base_layers``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept and
``layers = met4, via3, via4, met5``: every item passed with 0 changes.
The goals are the locked die area and the ECO's own: cells_added,
cells_removed, cells_resized and cells_moved all 0. ``levels`` read the
engine's report from 1.1's copy.

The change on the layout
------------------------

The stage found everything by query from the AHB slave's registers and
ports. Release 1.1's patch computes the QMIN part of the write refusal,
``!(stop & acknowledge_sync) & access_qmin & access_write``, in nand2
``eco_109`` and a21oi ``eco_110``, whose output ``eco__018_`` reaches the
response and stop logic only through buffer ``load_slew6377``. That
buffer's input moved onto the tie low ``spare_5_tie_0`` of spare cluster 5;
``eco_110`` stays in place with its output open, and ``eco_109`` is kept,
since it also drives the QMIN write enable. For the ID, a21o ``_05813_``
(bit 0: read_okay and read_value[0], or read_id) and and2 ``_05814_`` (bit
1: read_okay and read_value[1]) swapped their read_value inputs and their
output buffers ``output4028`` and ``output4037``. No spare gate was needed;
a spare mux2 would have done bit 1 with more pins.

.. list-table::
   :header-rows: 1

   * - Spare used
     - Kind
     - Place (um)
     - Distance
   * - ``spare_5_conb_0`` (net ``spare_5_tie_0``)
     - conb_1, tie low
     - (405.72, 938.40)
     - 149 um to ``load_slew6377``; 93.1, 100.5 and 107.1 um to the
       ``ahb_hresp``, ``stop`` and ``ahb_hreadyout`` registers it serves

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um)
     - met1 / met2 / met3 (um)
     - Vias
   * - ``spare_5_tie_0``
     - 178.3
     - 11.0 / 42.7 / 124.6
     - 35
   * - ``u_ahb_slave.read_value[0]``
     - 46.1
     - 0.2 / 21.0 / 24.8
     - 8
   * - ``u_ahb_slave.read_value[1]``
     - 55.7
     - 0.4 / 4.8 / 50.6
     - 10
   * - ``net4028``
     - 26.0
     - 0.5 / 1.4 / 24.1
     - 6
   * - ``net4037``
     - 33.8
     - 0 / 7.1 / 26.7
     - 6
   * - ``eco__018_``
     - 0, its wires removed
     -
     -

The six nets were routed in a session from the patched DEF in which the
other 14,758 nets were held as special wiring, on met1 to met3 with no
violation, and spliced back (``splice.log``). Only these six nets differ
between 1.1's and 1.2's final DEFs. The mask check compared the two GDS
files layer by layer:

::

    changed: mcon (67/44), 0.376 um2 of XOR
    changed: met1 (68/20), 9.986 um2 of XOR
    changed: via (68/44), 0.630 um2 of XOR
    changed: met2 (69/20), 14.899 um2 of XOR
    changed: via2 (69/44), 0.960 um2 of XOR
    changed: met3 (70/20), 77.419 um2 of XOR
    layers changed: mcon, met1, met2, met3, via, via2
    the mask check fails on the GDS with a moved met4 shape as it must

The changed paths are AHB paths of ``fabric_clk``, timed in a timer session
on sign-off's database and parasitics. No slew, setup, hold or antenna
repair was needed.

======================================================  ===========  ==========
Path                                                    Setup at ss  Hold at ff
======================================================  ===========  ==========
read_value[1] through ``_05813_`` to ``ahb_hrdata[1]``  +6.697 ns    +0.409 ns
read_value[0] through ``_05814_`` to ``ahb_hrdata[0]``  +6.835 ns    +0.368 ns
worst into ``ahb_hrdata[0]`` (from read_okay)           +6.530 ns
worst into ``ahb_hrdata[1]`` (from read_okay)           +6.495 ns
======================================================  ===========  ==========

.. image:: images/segment_finder_R19_metal_change.png
   :width: 100%

The region from (395, 925) to (545, 998) um: the tie of cluster 5 at the
lower left and the read data gates and output buffers at the upper right,
with the touched nets drawn over the cells.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (1.1)
     - R19 (1.2)
   * - top setup at ss, hold at ff (ns)
     - +1.722, +0.118
     - +1.721, +0.118
   * - flat setup at ss, hold at ff (ns)
     - +0.577, +0.148
     - +0.577, +0.148
   * - engine setup, hold (ns)
     - +0.725, +0.146
     - +0.725, +0.146
   * - power at tt (mW)
     - 162.2
     - 162.2
   * - top wire length (um)
     - 843,614
     - 843,863
   * - top synthesis (cells of its own)
     - 8,404
     - 8,364
   * - ECO figures (added, removed, resized, moved, rerouted)
     - 795, 0, 0, 0, 886 on 1.0
     - 0, 0, 0, 0, 6 on 1.1
   * - mutants top, control top; coverage lines, branches
     - 29/30, 20/20; 95.0%, 92.2%
     - 29/30, 20/20; 95.0%, 92.2%

The project's own checks passed on the 1.2 netlists and layout: scan shift
through every chain against 1.1's stitch log, four-state reset checks, bus
latency, flat timing, port budgets, clock arrivals, bus plan, each with its
bad case, the floorplan checks of both levels, and the spare checks, which
list the tie load of 1.2 against ``eco/1.2/spares_used.txt`` and leave 294
gates at the top and 368 an engine. The whole layout picture is
``images/segment_finder_R19_routed.png``. The hand-off set was not built in
this run.
