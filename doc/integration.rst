Integration notes
=================

``segment_finder`` is delivered as a hard block for the chip's trigger
path. These notes give what the chip needs around it. Ports, registers and
reset behaviour are in the interface notes (Segment finder interface).

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``segment_finder.gds`` (the engines' and SRAMs' layouts merged in)
   * - abstract
     - ``segment_finder.lef``
   * - timing, one corner a file
     - ``segment_finder_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
   * - netlist
     - ``segment_finder.v``, flat but for the four ``fit_engine`` instances
   * - parasitics, one corner a file
     - ``segment_finder.CORNER.spef``
   * - constraints
     - ``segment_finder_func.sdc``, ``segment_finder_shift.sdc``, with the
       port budgets written as numbers

Each Liberty view was written in a session with only its own corner loaded,
so the fast view carries the fast clock-to-output. The SRAMs inside have
typical Liberty only, and every timing figure through them is an estimate.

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
