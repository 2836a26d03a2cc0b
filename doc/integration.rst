Integration notes
=================

``segment_finder`` is delivered as a hard block for the chip's trigger
path. These notes give what the chip needs around it. Ports, registers and
reset behaviour are in the interface notes (Segment finder interface).

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/``. It stands alone:
with the PDK's cell and SRAM views it needs nothing of the project.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
     - Made from
   * - ``segment_finder.gds``
     - layout with the engines' and SRAMs' layouts merged in
     - all
     - the top's final DEF, merged by KLayout with the cells' and SRAMs' GDS
       of the PDK and the engine's final GDS
   * - ``segment_finder.lef``
     - abstract: every pin, li1 to met4 obstructed over the whole outline,
       the supply pins ``VPWR`` and ``VGND`` on met5 left open
     - all
     - the top's final database, pins as the database holds them
   * - ``segment_finder_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - timing model of the top
     - one corner a file
     - the top's final database with that corner's parasitics, each in a
       session with only its own corner loaded
   * - ``segment_finder.v``
     - the top's routed netlist, flat but for the four ``fit_engine``
       instances
     - all
     - the top's final stage
   * - ``fit_engine.v``
     - the engine's routed netlist, which defines ``fit_engine``
     - all
     - the engine's final stage
   * - ``segment_finder.CORNER.spef``
     - the top's parasitics
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - the top's final stage, extracted with the corner's own rules (max,
       nom, min)
   * - ``fit_engine.CORNER.spef``
     - one engine's parasitics, to be read once for each instance
       (``read_spef -path u_engineK``)
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - the engine's final stage, extracted the same way
   * - ``segment_finder_func.sdc``, ``segment_finder_shift.sdc``
     - constraints with the port budgets written as numbers and the input
       driver left to each corner's library
     - func, shift
     - the project's constraints, written from the top's final database in
       that mode
   * - ``SHA256SUMS``
     - checksums of the files above
     - all
     - ``make handoff``

The SRAMs have typical Liberty only, and every timing figure through them is
an estimate. The SRAM views are not part of the set, because the chip takes
them from the PDK (``sky130_sram_macros``).

The target checks the set as it writes it. The merged GDS must hold
``fit_engine`` and both SRAMs with layouts of their own (cells, not only
abstract shapes), each placed as often as the top's DEF places it, and no
empty cell. The LEF is read back against the top's final DEF: its size must
equal the outline, met1 to met4 must each be covered by obstructions, every
pin of the DEF must be in it with the same shapes, direction and use, every
signal pin must touch the outline on its side of the pin plan on that side's
layer (met2 north, met3 east and west), and both supply pins must be present
with no obstruction over them. ``make check-handoff-bad`` shows both checks
failing on a LEF and a GDS with a fault of each kind.

``make check-handoff-timing`` times the set in fresh timer sessions: the two
netlists, each corner's SPEF of both levels (the engine's once for each
instance) and the written SDC of each mode. On the final databases of runs
R09 and R10 (commit 4c1b00d, set written at commit ef64b79 in the build
folder ``wt_handoff``) it gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Hold at ss (ns)
   * - func
     - +0.270
     - +0.153
     - +0.506
   * - shift
     - +2.790
     - +0.153
     - +0.506

Setup at ss and hold at ff equal the project's own flat timing of the same
layouts. Hold at ss is 3 ps longer, because the written SDC names the
reference register for the port budgets that the top's own session chose,
whose clock arrives 3 ps later in the flat design than the one the
project's constraints choose there.

Placement and pins
------------------

The block is a strip of about 4,907 by 987 um, meant to sit between the
chip's two L1 readout buffers. Hits enter on the west edge and segments
leave on the east edge. AHB-Lite, scan, ``test_mode``, both clocks and both
resets sit on the north edge at the west end. Pins are on met2 (north edge)
and met3 (east and west edges).

The block routes signals on met1 to met4 and owns those layers over its
whole area. Its supply pins are the met5 straps that cross the strip (VPWR
and VGND), so the chip's grid joins it from met5 or above. No chip signal
may cross the block on met1 to met4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty assumed (setup / hold)
   * - ``clk``
     - 12.5 ns
     - 40 ns
     - 375 ps / 50 ps
   * - ``fabric_clk``
     - 20 ns
     - 40 ns
     - 600 ps / 50 ps

The two clocks are asynchronous to each other. ``ahb_hresetn`` must be
released synchronously to ``fabric_clk`` by the AHB system, as the block
has no synchronizer on it. ``rst_n`` may be released at any time; the block
synchronizes it. Both resets must be held for at least two cycles of their
clock.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, as the constraints give them: hits 5.0 ns and segments 5.0 ns of
the core period, AHB-Lite 11 ns of the fabric period, scan 40% of its clock's
period. Inputs are assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and
outputs to see 20 fF. Every port has a buffer of its own inside the block.

Test
----

Scan has eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the
``fabric_clk`` flops, the others the ``clk`` flops and the engines' chains.
In shift mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
at 1. ``test_mode`` bypasses the core reset synchronizer so that the tester
controls both resets. The SRAMs are not scanned.

Power
-----

The block's static IR drop is held to 2% of the supply at its own level and
1% inside each engine, with each SRAM taken at 6 mW, so the chip's grid may
add at most its own share of the 3% per rail.
