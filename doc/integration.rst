Integration notes
=================

``segment_finder`` is delivered as a hard block for the chip's trigger
path. These notes give what the chip needs around it. Ports, registers and
reset behaviour are in the interface notes (Segment finder interface).
The block is release 2.0, a new implementation of release 1.2 with clock
gates (release notes, Release 2.0). Its ports, pins, their shapes and
order, the outlines, the grid and its feeds, the clock pin and the clock's
arrival at the port registers are release 1.2's within the bounds given
below; its cells, trees and wires are new. Figures of run R23 are 2.0's,
and so are those of run R25, the sign-off of release 2.1 on the same
layouts. Sections that still give a figure of an earlier run say so; those
figures describe the same pins, grid and budgets.

Outline and pins
----------------

The block is a strip of 4,995.14 by 998.24 um (4,986,349 um2, 5.0:1), meant
to sit between the chip's two L1 readout buffers. Hits enter on the west
edge and segments leave on the east edge. AHB-Lite, scan, ``test_mode``,
``fabric_clk`` and both resets sit on the north edge at the west end, and
``clk`` over the middle of the north edge (Clock distribution, in the
specification). Signal pins are on met2 on the north edge and on met3 on the
east and west edges. The table gives them by edge, with positions measured
from the south-west corner of the die along the edge, as
``scripts/pin_table.py`` writes them from the final DEF of the release run R15.
Releases 1.1, 1.2 and 2.0 keep every pin, its shape and its order (sign-off's frozen check, R16, R19 and R23; release 2.0 draws the top's pins from a list written from release 1.2's final DEF).

=====  =============  =====  =====  ============================
Edge   Pins           Count  Layer  Position along the edge (um)
=====  =============  =====  =====  ============================
west   hit_data[*]    64     met3   329.46 to 477.70
west   hit_valid[*]   2      met3   449.14 to 450.50
north  scan_in[*]     8      met2   5.75 to 13.11
north  ahb_hwdata[*]  32     met2   14.03 to 1019.59
north  ahb_htrans[*]  2      met2   462.99 to 1020.51
north  ahb_hready     1      met2   463.91
north  ahb_hsel       1      met2   464.83
north  ahb_haddr[*]   16     met2   465.75 to 1025.11
north  ahb_hwrite     1      met2   484.15
north  ahb_hreadyout  1      met2   486.91
north  ahb_hresp      1      met2   487.83
north  ahb_hrdata[*]  32     met2   499.79 to 1048.11
north  fabric_clk     1      met2   509.91
north  ahb_hresetn    1      met2   522.79
north  ahb_hsize[*]   3      met2   1021.43 to 1023.27
north  rst_n          1      met2   1036.15
north  test_mode      1      met2   1037.99
north  scan_en        1      met2   1039.83
north  scan_out[*]    8      met2   1049.03 to 1055.47
north  clk            1      met2   2487.91
east   seg_data[*]    48     met3   72.42 to 192.10
east   seg_valid      1      met3   209.78
=====  =============  =====  =====  ============================

The chip must bring ``clk`` to x = 2,487.9 um on the north edge. A chip
clock that arrives at the west end with the other north pins would need
about 1,440 um of the chip's own buffered wire along the north edge, 0.9 to
1.5 ns at ss, which is more than the 0.8 ns that the centred pin saves
inside the block. In that case the pin goes back to the west end with one
floorplan setting, at an insertion of about 5.0 ns at ss (run R12).

The block routes signals on met1 to met4 and owns those layers over its
whole area. No chip signal may cross the block on met1 to met4. Its supply
pins are the ends of its met5 straps on the west and east edges (Power).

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

The two clocks are asynchronous to each other in functional mode, and come
from one tester clock in shift mode (Scan).

The chip has to balance its own clock tree against the block's insertion,
which ``make check-clock-arrivals`` measures from the clock pins on the
routed layout of run R23 (release 2.0), one corner a session with that
corner's parasitics. Figures are the late arrivals with the 5% late derate,
in ns. The port registers are those on the paths of ``hit_*``, ``seg_*``,
``ahb_*`` and ``scan_*``. From release 2.0 the check fails where the port
registers of ``clk`` arrive after 4.6 ns at ss, or where their mean moves
more than 0.15 ns from release 1.2's, or their first or last arrival more
than 0.15 ns outside 1.2's, at any corner. The spare flops take no clock
from 2.0 (Spare cells) and are left out.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, port registers
     - ``clk``, all registers
     - ``clk``, engine pins
     - ``clk``, SRAM pins
     - ``fabric_clk``, port registers
   * - ss_100C_1v60
     - 4.25 to 4.50 (mean 4.39)
     - 4.22 to 4.56
     - 2.10 to 2.29
     - 4.30 to 4.48
     - 1.27 to 1.32
   * - tt_025C_1v80
     - 2.32 to 2.48 (mean 2.40)
     - 2.30 to 2.49
     - 1.16 to 1.25
     - 2.36 to 2.46
     - 0.70 to 0.71
   * - ff_n40C_1v95
     - 1.53 to 1.63 (mean 1.58)
     - 1.52 to 1.64
     - 0.77 to 0.83
     - 1.55 to 1.62
     - 0.47 to 0.47

Release 1.2 (R19's layout, measured the same way) gave 4.04 to 4.45 ns
(mean 4.27) at the port registers at ss, 2.22 to 2.44 (2.34) at tt and
1.46 to 1.62 (1.54) at ff, so 2.0's arrive 0.12, 0.06 and 0.04 ns later
on average, and its last port register 0.05, 0.03 and 0.02 ns later.
Release 1.0 (R15) gave 4.02 to 4.31 ns at ss.

The engines' own trees add 2.06 to 2.16 ns at ss to their pins' arrival
(the engine's view, R23; 1.87 to 1.97 ns in release 1.2), so their
registers land with the top's. Neighbouring engines' pins lie within 0.06
ns of each other at ff (target 0.15 ns). Clock slew is at most 0.11 ns at
register clock pins at tt, and 0.20 ns at the spare clock gates' clock pins,
whose flops take no edge (R23).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion
     - Release
   * - ``rst_n``
     - 2 cycles of ``clk``
     - asynchronous, at any time
     - at any time, through the block's two-flop synchronizer on ``clk``;
       in ``test_mode`` it reaches the core directly and must then be
       released like a synchronous input, bounded by 12.5 ns from the pin
   * - ``ahb_hresetn``
     - 2 cycles of ``fabric_clk``
     - asynchronous, at any time
     - synchronously to ``fabric_clk`` by the AHB system, timed as an input
       with the AHB-Lite budget of 11 ns; the block has no synchronizer on it

What each reset clears and the first cycle that a port accepts after it are
given in the interface notes (Resets).

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, as the constraints give them: hits 5.0 ns and segments 5.0 ns of
the core period, AHB-Lite 11 ns of the fabric period, scan 40% of its clock's
period. Inputs are assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and
outputs to see 20 fF. Every port has a buffer of its own inside the block.

Per-engine port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Each engine is signed off against the outside delays that its port budgets
leave (Port budgets, in the specification). The table holds, for each engine
position and port group, the outside delay that the engine allows and the
one measured in the flat top of run R23 (release 2.0) at ss for setup and at ff for hold,
counted from that engine's own mean register clock. Engine 0's ``win_in_*``
come from the dispatcher and its ``res_in_*`` are tied off; engine 3's
``win_out_*`` are left open and its ``res_out_*`` feed the collector. Data
groups are measured in mode ``func``, scan groups in mode ``shift``. The
table is written by ``make check-port-budgets`` (``scripts/port_budgets.tcl``),
which fails when a slack is negative. All figures are in ns.

======  ========  ========  ========  ========  ========  ========  ========
Engine  Group        Setup     At ss     Slack      Hold     At ff     Slack
======  ========  ========  ========  ========  ========  ========  ========
0       best         6.125     1.881     4.244     0.000     0.207     0.207
0       res_in       7.125      tied        ..     0.000      tied        ..
0       res_out      7.125     2.896     4.229    -0.300     0.127     0.427
0       rst_n        6.625     3.413     3.212     0.000     0.833     0.833
0       scan_in     34.625     2.259    32.366     0.000     0.352     0.352
0       scan_out    34.625     0.922    33.703     0.000     0.242     0.242
0       vote         8.125     1.597     6.528     0.000     0.064     0.064
0       win_in       7.125     1.632     5.493     0.000     0.132     0.132
0       win_out      7.125     2.208     4.917    -0.300     0.173     0.473
1       best         6.125     1.999     4.126     0.000     0.128     0.128
1       res_in       7.125     2.826     4.299     0.000     0.428     0.428
1       res_out      7.125     3.119     4.006    -0.300     0.186     0.486
1       rst_n        6.625     4.089     2.536     0.000     1.091     1.091
1       scan_in     34.625     2.267    32.358     0.000     0.317     0.317
1       scan_out    34.625     1.449    33.176     0.000     0.211     0.211
1       vote         8.125     1.926     6.199     0.000     0.060     0.060
1       win_in       7.125     3.162     3.963     0.000     0.430     0.430
1       win_out      7.125     2.431     4.694    -0.300     0.232     0.532
2       best         6.125     1.809     4.316     0.000     0.142     0.142
2       res_in       7.125     3.061     4.064     0.000     0.485     0.485
2       res_out      7.125     3.089     4.036    -0.300     0.225     0.525
2       rst_n        6.625     5.170     1.455     0.000     1.464     1.464
2       scan_in     34.625     1.921    32.704     0.000     0.240     0.240
2       scan_out    34.625     1.032    33.593     0.000     0.077     0.077
2       vote         8.125     1.658     6.467     0.000     0.020     0.020
2       win_in       7.125     3.397     3.728     0.000     0.487     0.487
2       win_out      7.125     2.401     4.724    -0.300     0.271     0.571
3       best         6.125     2.117     4.008     0.000     0.170     0.170
3       res_in       7.125     3.095     4.030     0.000     0.501     0.501
3       res_out      7.125     5.641     1.484    -0.300     0.051     0.351
3       rst_n        6.625     5.738     0.887     0.000     1.643     1.643
3       scan_in     34.625     1.310    33.315     0.000     0.173     0.173
3       scan_out    34.625     0.426    34.199     0.000     0.039     0.039
3       vote         8.125     1.727     6.398     0.000     0.069     0.069
3       win_in       7.125     3.431     3.694     0.000     0.503     0.503
3       win_out      7.125      open        ..    -0.300      open        ..
======  ========  ========  ========  ========  ========  ========  ========

The least setup slack is on ``rst_n`` of engine 3 (0.89 ns), whose reset runs
from the synchronizer in the west section across four engines. The least hold
slack is on ``vote_*`` (0.020 ns at engine 2), where the top's vote units
take the votes next to the engine with no outside delay, as their budget
allows. Engine 3's ``res_out_*`` pass the collector's quality compare on
their way to the segment register, and 2.0 places the compare 1.2 to 3.0 mm
west of the collector (Bus plan, Measured layout), so they take 5.64 ns
outside and keep 1.48 ns of slack. The top's downsizing leaves the cells of
such paths at their size, since the timer at the top sees the engine's own
short clock-to-output and not its budget.

Scan
----

Every flop of the block is on one of eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Each chain holds one of the engines' eight chains and a share
of the top's flops. Release 2.0 stitches the chains again from its own
placement, ordered by place and by the rules of release 1.1 (specification,
Test). Chain 7 starts with the 82 ``fabric_clk`` flops of the AHB slave and
passes a lockup latch on ``fabric_clk`` into its ``clk`` flops. No chain
inverts its data, the SRAMs are not scanned, and the spare cells are on no
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Engine chain
     - Length (flops)
   * - 0
     - 431
     - ``u_engine0`` chain 1
     - 2,582
   * - 1
     - 430
     - ``u_engine1`` chain 0
     - 2,582
   * - 2
     - 431
     - ``u_engine1`` chain 1
     - 2,582
   * - 3
     - 430
     - ``u_engine2`` chain 0
     - 2,582
   * - 4
     - 430
     - ``u_engine2`` chain 1
     - 2,581
   * - 5
     - 429
     - ``u_engine3`` chain 0
     - 2,581
   * - 6
     - 430
     - ``u_engine3`` chain 1
     - 2,581
   * - 7
     - 82 on ``fabric_clk``, then 347 on ``clk``
     - ``u_engine0`` chain 0
     - 2,581

Release 1.0 also ordered the chains by place. Release 1.1's ECO kept them:
its nine new ``fabric_clk`` flops led chain 7, its four new ``clk`` flops
followed the collector's ``seg_valid`` flop in chain 6, and eight flops moved
from the end of chain 7 or 6 to the end of another chain. That gave chains 0
to 3 2,581 flops and chains 4 to 7 2,582 (R16), each with the same engine
chain as in 2.0.

In shift mode ``test_mode`` and ``scan_en`` are held at 1, and both clock
pins must be driven from one tester clock, with the same frequency (25 MHz)
and the same phase at the pins. The block's shift constraints time the two
clocks as one source, so the chip must not add skew between the two pins
beyond the clocks' uncertainty. ``test_mode`` bypasses the core reset
synchronizer so that the tester controls both resets. ``scan_in[7]`` is
timed against ``fabric_clk``, every other scan port against ``clk``.

One pattern needs 2,582 shift cycles, the length of the longest chain, which
is 103.28 us at 25 MHz (2,580 cycles in release 1.0, 4,303 in run R10). In
releases 2.2, 3.1 and 4.2 the AHB slave has 34 more flops, and the chains
are six of 2,586 flops and two of 2,585, so a pattern needs 2,586 cycles,
103.44 us.

The lengths were traced and every chain was shifted in the scan shift
simulation (``make check-scan-top``) on the routed netlists of run R25
(release 2.1, whose netlists are release 2.0's), against the stitch log of
2.0's scan stitching. The engine alone (``make check-scan-engine``) shifts
its two chains of 2,152 and 2,151 flops against its own stitch log (R25).

Power
-----

The block is fed on met5 alone, at both ends of each of its met5 straps. The
straps run across the whole strip from the west edge of the die to the east
edge, over the engines and SRAMs, and each end, from the die edge to the
core edge, is a pin of VPWR or VGND. The chip's grid must join every pin on
both edges.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Edges
     - Pin centres, y (um)
     - Pins
   * - VPWR
     - met5
     - west and east
     - 32.64 + 27.2 k, k = 0 to 35 (32.64 to 984.64)
     - 36 an edge, 72 in all
   * - VGND
     - met5
     - west and east
     - 19.04 + 27.2 k, k = 0 to 35 (19.04 to 971.04)
     - 36 an edge, 72 in all

Every pin is 6.4 um wide, the strap's own width, and 5.52 um long: x from 0
to 5.52 um on the west edge and from 4,989.62 to 4,995.14 um on the east
edge. The block has no supply pins on its north and south edges. As the met5
straps are horizontal, a pin there could reach only the outermost strap
(VPWR at the north edge, VGND at the south edge), and the strap ends alone
keep the drop well inside its share.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch a net (um)
     - Offset (um)
   * - met1
     - rails along the cell rows
     - 0.48
     - 5.44 (a rail every row, nets alternating)
     - on the rows
   * - met4
     - vertical straps outside the macros, ending at their halos
     - 1.6
     - 27.14
     - 13.57
   * - met5
     - horizontal straps from die edge to die edge, VPWR and VGND
       alternating every 13.6 um
     - 6.4
     - 27.2
     - 13.6

The met5 straps join the engines' met4 pins (1.6 um at 40 um) and the
SRAMs' met4 rings at every crossing, with 823 via4 arrays on each engine.

At the workload's 159.6 mW each net carries about 88 mA, about 2.4 mA on
each of its 36 straps. A strap is 4,995 um long, which at 0.0285 ohm a square
gives 44.5 ohm at 3.2 um width and 22.2 ohm at 6.4 um. Fed at both ends and
loaded evenly, its lowest point lies in the middle, I R / 8 below the feeds:
13.6 mV (0.75%) at 3.2 um and 6.8 mV (0.38%) at 6.4 um. Both are within the
top's 2% share. We widened the straps because of current density at the
feeds. In the grid trials recorded with R14, the via4 array that joins
table A's ground ring to the VGND strap at y = 699.04 um, 2.2 um inside the
west pin, carried 7.07 mA on two cuts at 3.2 um, 3.54 mA a cut against the
technology LEF's DC limit of 2.49 mA. At 6.4 um it has four cuts and carries
1.93 mA a cut, the most of any via4 array. These currents are read from the
IR check's segment currents (``ir/VGND.current.csv``) with the cut counts of
the routed DEF, since sign-off does not judge current density. The pitch and
offset stayed, so every engine keeps its crossings.

Static drop and power
~~~~~~~~~~~~~~~~~~~~~

The sign-off IR check feeds each net at the centres of its pins
(``signoff/segment_finder.power.toml``, written by
``scripts/power_sources.py`` from the floorplan). From release 2.0 power is
taken at full rate: over the workload run's traffic window, with each engine
at the power of its own passthrough run (a window every 24 cycles) and each
SRAM at its Liberty power and the specification's 6 mW, so the figures are
estimates. The typical row is the sign-off of run R23. The slow and fast rows
come from the same checks at those corners (``eco/2.0/corners/``), run on
the layouts of R23, with each engine taken at its own power at that corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power (mW)
     - One engine (mW)
     - Worst drop
   * - ss_100C_1v60
     - 133.3
     - 16.6
     - 5.89 mV (0.37%)
   * - tt_025C_1v80
     - 153.0
     - 20.8
     - 5.48 mV (0.30%) on VPWR, 5.45 mV (0.30%) on VGND
   * - ff_n40C_1v95
     - 167.3
     - 23.8
     - 5.44 mV (0.28%)

Release 1.2 measured the same way drew 175.2 mW at tt, 25.8 mW an engine
(R22); its own sign-off, over the whole run with the core stopped for most
of it, gave 162.2 mW (R19). Release 1.0 (R15) gave 137.6, 159.6 and 175.5
mW over the whole run.

Of each net's current the east pins carry somewhat more than the west pins,
and the largest current on one pin is about 8 mA, far below the 65 mA DC
limit of a 6.4 um met5 strap. The drop grows in proportion to the current,
so the top stays within its 2% share up to about six times the workload's
current. Fed from one edge only, the drop of the grid trials rose to 1.21%,
so the chip's grid must join both edges.

The worst points, the lowest VPWR and the highest VGND voltages, lie near the
middle of the strip, farthest from both edges (runs R14 to R16 and R23; in
R23 both at engine 1's bank). The engines and SRAMs appear as one node each,
since the drop inside an engine is the engine's own share (0.009% in R23).

The block's static IR drop is held to 2% of the supply at its own level and
1% inside each engine, with each SRAM taken at 6 mW, so the chip's grid may
add at most its own share of the 3% per rail.

Spare cells
-----------

Release 1.1 puts spare cells into both levels for fixes in metal alone
(specification, Spare cells). Release 2.0 adds them again in its own flow,
after global placement, by the same rule, count and mix: 8 clusters and 368
gates in each engine (2.13% of its logic cells), 49 clusters and 294 gates
at the top (2.19%), every free point within 168.7 and 185.5 um of a cluster
(R23). The engine's clusters lie within 8 um of the places below, and
``build/LEVEL/global_place/spares.txt`` of the release run lists 2.0's
places. Each cluster's flops now take their clock through a spare clock
gate (sdlclkp_2) beside them, whose clock pin is a sink of the level's tree
and whose enable and test enable are tied low, so the flops take no edge;
a fix that needs a flop ties that gate's enable high as well. No 2.0 spare
is used. The tables below give release 1.1's places. Each cluster's place below is the mean of its
cells' centres, measured from the south-west corner of the level's die. A
fix takes a spare of the nearest cluster: every free point of a core lies
within 200 um of one.

The engine's eight clusters come from its spare-cell stage, which adds them
to release 1.0's routed engine (``make engine-gds`` on commit
15e1bc6). Every cluster holds 6 dfrtp_1, 10 nand2_1, 10 nor2_1, 10 inv_2,
4 mux2_1, 6 buf_4 and 7 conb_1. Every copy of the engine carries the same
clusters, at the same places within it.

=======  ======  ======
Cluster  x (um)  y (um)
=======  ======  ======
spare_0  120.0   124.6
spare_1  120.7   357.7
spare_2  358.7   123.4
spare_3  362.0   359.3
spare_4  591.7   124.2
spare_5  590.4   359.4
spare_6  819.7   123.7
spare_7  819.4   358.3
=======  ======  ======

The top's 49 clusters come from release 1.1's functional ECO stage, which
adds them after its patch (run R16, ``build/segment_finder/change/spares.txt``).
Each holds one dfrtp_1, nand2_1, nor2_1, inv_2, mux2_1, buf_4 and conb_1.
The top's registers lie far apart, so each cluster's flop takes its clock
through a clkbuf_8 (``clock_spare_N``) beside the nearest register of a leaf
of the tree, and through a second one beside the cluster where that register
is more than 200 um away; with the flops wired to the leaves themselves the
clock slew limit failed at 146 pins.

========  =======  ======  ===============================
Cluster   x (um)   y (um)  Place
========  =======  ======  ===============================
spare_0   137.1    130.0   west section, below the tables
spare_1   137.6    377.9   west section, below the tables
spare_2   136.7    938.6   west section, above the tables
spare_3   417.3    130.4   west section, below the tables
spare_4   417.4    377.1   west section, below the tables
spare_5   417.3    938.2   west section, above the tables
spare_6   697.1    129.6   west section, below the tables
spare_7   697.1    377.1   west section, below the tables
spare_8   696.9    937.0   west section, above the tables
spare_9   967.1    130.0   west section, below the tables
spare_10  966.6    373.6   west section, below the tables
spare_11  971.6    623.1   west section, beside the tables
spare_12  971.6    869.4   west section, beside the tables
spare_13  1,247.4  496.4   west of bank 0
spare_14  1,248.8  869.8   west of bank 0
spare_15  1,530.3  548.9   between engine 0 and bank 0
spare_16  1,800.6  621.9   between banks 0 and 1
spare_17  1,800.4  869.8   between banks 0 and 1
spare_18  2,078.8  497.6   between banks 0 and 1
spare_19  2,080.3  622.7   between banks 0 and 1
spare_20  2,080.2  870.2   between banks 0 and 1
spare_21  2,358.3  550.4   between engine 1 and bank 1
spare_22  2,238.8  871.0   between banks 0 and 1
spare_23  2,629.3  549.2   between engine 1 and bank 1
spare_24  2,749.5  869.4   between banks 1 and 2
spare_25  2,906.8  622.3   between banks 1 and 2
spare_26  3,188.4  496.8   between banks 1 and 2
spare_27  3,186.6  870.6   between banks 1 and 2
spare_28  3,456.4  550.4   between engine 2 and bank 2
spare_29  3,742.3  621.9   between banks 2 and 3
spare_30  3,742.3  870.2   between banks 2 and 3
spare_31  4,012.3  622.7   between banks 2 and 3
spare_32  4,012.2  870.2   between banks 2 and 3
spare_33  4,298.5  548.1   between engine 3 and bank 3
spare_34  4,170.8  871.0   between banks 2 and 3
spare_35  4,568.4  550.4   between engine 3 and bank 3
spare_36  4,681.5  869.4   east of bank 3
spare_37  4,913.9  129.6   east section
spare_38  4,914.2  378.3   east section
spare_39  4,848.7  621.9   east of bank 3
spare_40  4,848.7  869.8   east of bank 3
spare_41  277.5    255.1   west section, below the tables
spare_42  557.2    255.9   west section, below the tables
spare_43  277.6    8.0     west section, below the tables
spare_44  557.3    8.4     west section, below the tables
spare_45  1,108.8  745.1   west of bank 0
spare_46  3,046.2  745.1   between banks 1 and 2
spare_47  1,940.8  744.3   between banks 0 and 1
spare_48  3,046.7  990.7   between banks 1 and 2
========  =======  ======  ===============================

Clusters 41 to 48 reach free rows that the tile points left beyond 185 um,
in the middle of the west section and along its south edge, and in the
gaps beside the banks.

Release 1.2's metal-only change took no spare gate, only one load on the tie
low of cluster 5 (``spare_5_tie_0``, to ``load_slew6377/A``). The list in
``eco/1.2/spares_used.txt`` names it, and ``make check-spares-top`` checks
the list against the layout (run R19). What is left:

=======  ==========  ======================================================
Level    Free gates  By kind
=======  ==========  ======================================================
engine   368         48 buf_4, 48 dfrtp_1, 80 inv_2, 32 mux2_1, 80 nand2_1,
                     80 nor2_1 an engine copy
top      294         49 each of buf_4, dfrtp_1, inv_2, mux2_1, nand2_1,
                     nor2_1
=======  ==========  ======================================================

Every tie cell still ties its cluster's spares, so a later fix may take any
spare gate above, and may hang a few more loads on a tie.

A fix can use a spare with metal alone. ``make spare-trial`` shows it on a
copy of the 1.1 engine: a script finds ``spare_4_buf_5``, 2.1 um from the
load ``rebuffer864/A`` of ``net840``, wires the buffer ahead of that load,
frees its input from the tie net and routes only the touched nets. Sign-off
on the copy (``tests/spare_trial/fit_engine.toml``, with a frozen section
that keeps the base layers of the 1.1 engine) passed ``frozen`` (no cell
added, removed, resized or moved, 3 nets rerouted), ``routing`` and ``lvs``
(run R16). The copy stays outside the release.

Hand-off set
------------

``make handoff`` writes each product's set, release 2.2's into
``build/release_2.2/build/handoff/``, release 3.1's into
``build/release_3.1/build/handoff/`` and release 4.2's into
``build/release_4.2/build/handoff/``, with the same files (Releases 2.2,
3.1 and 4.2 below). Releases 2.1 and 3.0 wrote theirs in the same way. In the release run
R28 both sets passed the GDS check (4 ``fit_engine``, 2 table and 4 bank
SRAMs; 3.0's die 4,096.76 by 998.24 um) and the LEF check (229 pins), and
3.0's set timed flat at +0.349 ns of setup at ss and +0.136 ns of hold at ff
in func mode, +3.713 and +0.136 in shift mode. Each set stands alone:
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
instance) and the written SDC of each mode, beside the engine's Liberty
views and the engine alone. On release 2.1's set, whose layouts, netlists
and parasitics are release 2.0's, it gave in ns (run R25):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss
     - Setup at tt
     - Hold at ff
     - Hold at tt
   * - func
     - +0.340
     - +3.736
     - +0.138
     - +0.236
   * - shift
     - +3.790
     - +7.758
     - +0.138
     - +0.265

Setup at ss and hold at ff equal the project's own flat timing of the same
layout (Flat timing). Setup at tt reads 82 ps less from the set in func mode
(+3.818 in the flat timing check), because the written SDC names the
reference register for the port budgets that the top's own session chose,
whose clock arrives at another time in the flat design than the one that the
project's constraints choose there. The LEF and GDS checks passed on the
same set: 229 pins with both supplies on met5, obstructions on li1 to met5
outside the supply pins, and the merged GDS with 4 ``fit_engine``, 2 table
SRAMs and 4 bank SRAMs.

The set written from the release run R17 (release 1.1) gave +0.577, +4.334,
+0.148 and +0.279 in func mode and +4.580, +8.162, +0.148 and +0.279 in
shift mode, and release 1.0's set (R15) +0.546, +4.655, +0.143 and +0.280 in
func mode.

Estimates
---------

The SRAMs have typical Liberty only. Every timing figure on a path that
starts or ends at an SRAM pin carries a 10% derate each way in place of
slow and fast views, and is an estimate, as are the SRAMs' share of the
power and the static drop (each SRAM taken at the specification's 6 mW).
The top's sign-off times the engines by their Liberty views; the flat timing
(Flat timing) times them by their netlists and parasitics.

Release 3.0
-----------

Release 3.0 is the block for a strip of at most 4,100 um (specification,
Release 3.0 outline). Its ports, port order, clocks, modes, resets and port
budgets are release 2.1's, so the sections above hold for it except for the
figures given here. Both levels are laid out again, and every figure
below is of its sign-off run R27.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - ``fit_engine``
     - 814.20 by 478.72
     - 389,774
     - at most 390,000
   * - ``segment_finder``
     - 4,096.76 by 998.24 (4.1:1)
     - 4,089,550
     - at most 4,092,784

The engines stand at x = 683.56, 1,518.00, 2,352.44 and 3,186.88 um, 834.44
um apart. The r-t tables are stacked at the west edge, table B at y = 27.40
to 473.86 um and table A at y = 527.24 to 973.70 um, and the logic column
between them and engine 0 runs from x = 460.82 to 683.56 um (R27).

The table gives the signal pins by edge, each group in the order of its
first pin along the edge, with positions measured from the south-west corner
of the die, as ``scripts/pin_table.py`` writes
them from the top's final DEF of R27. The hand-off set of release 3.0 is not
written yet, so no LEF has been read back against these positions.

=====  =============  =====  =====  ============================
Edge   Pins           Count  Layer  Position along the edge (um)
=====  =============  =====  =====  ============================
west   hit_data[*]    64     met3   477.02 to 523.94
west   hit_valid[*]   2      met3   508.98 to 509.66
north  scan_in[*]     8      met2   470.81 to 484.15
north  ahb_hwdata[*]  32     met2   485.99 to 630.89
north  ahb_htrans[*]  2      met2   487.83 to 632.73
north  ahb_hready     1      met2   489.67
north  ahb_hsel       1      met2   491.97
north  ahb_haddr[*]   16     met2   493.81 to 642.39
north  ahb_hwrite     1      met2   531.99
north  ahb_hreadyout  1      met2   537.51
north  ahb_hresp      1      met2   539.35
north  ahb_hrdata[*]  32     met2   541.19 to 665.39
north  fabric_clk     1      met2   558.67
north  ahb_hresetn    1      met2   572.01
north  ahb_hsize[*]   3      met2   634.57 to 638.71
north  rst_n          1      met2   644.23
north  test_mode      1      met2   646.07
north  scan_en        1      met2   648.37
north  scan_out[*]    8      met2   667.23 to 680.57
north  clk            1      met2   2048.61
east   seg_data[*]    48     met3   72.42 to 192.10
east   seg_valid      1      met3   209.78
=====  =============  =====  =====  ============================

Every port keeps its edge, layer and order of release 2.1. Sign-off's frozen
check compares the ports and the pin order of both levels with 2.1's final
DEFs, and its ``pin_order`` item found no change at either level (R27). The
hit pins stand in the 53.38 um band between the tables (y = 473.86 to
527.24 um). The AHB-Lite, scan, ``fabric_clk``, reset and ``test_mode`` pins
stand over the logic column, and the chip must bring ``clk`` to x = 2,048.6
um on the north edge, over the middle of the die. The segment pins keep
2.1's positions on the east edge.

Clocks
~~~~~~

``make check-clock-arrivals`` measured the routed top of R27 as described in
Clocks and resets, one corner a session, with the 5% late derate, in ns.
From release 3.0 it fails where the last port register of ``clk`` sees the
clock after 4.502 ns at ss, where those registers spread over more than 0.30
ns at ss, or where an engine's insertion in its view passes 2.5 ns at ss
(specification, Release 3.0 outline), besides 2.1's targets at every corner
(specification, Clock distribution). It passed at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - First
     - Mean
     - Last
     - Spread
   * - ss_100C_1v60
     - ``clk``
     - 128
     - 4.232
     - 4.336
     - 4.400
     - 0.168
   * - ss_100C_1v60
     - ``fabric_clk``
     - 45
     - 1.750
     - 1.782
     - 1.803
     - 0.052
   * - tt_025C_1v80
     - ``clk``
     - 128
     - 2.302
     - 2.365
     - 2.400
     - 0.099
   * - tt_025C_1v80
     - ``fabric_clk``
     - 45
     - 0.950
     - 0.967
     - 0.974
     - 0.024
   * - ff_n40C_1v95
     - ``clk``
     - 128
     - 1.519
     - 1.561
     - 1.588
     - 0.070
   * - ff_n40C_1v95
     - ``fabric_clk``
     - 45
     - 0.631
     - 0.642
     - 0.648
     - 0.017

Each engine's registers see the clock at its ``clk`` pin's arrival plus the
insertion that the engine's view gives at that pin's slew (R27):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` pin, engines 0 / 1 / 2 / 3
     - View insertion
     - Registers, engines 0 / 1 / 2 / 3
   * - ss_100C_1v60
     - 1.991 / 1.990 / 2.106 / 2.014
     - 2.261 to 2.264
     - 4.252 / 4.251 / 4.367 / 4.278
   * - tt_025C_1v80
     - 1.110 / 1.097 / 1.170 / 1.130
     - 1.237 to 1.239
     - 2.347 / 2.334 / 2.407 / 2.369
   * - ff_n40C_1v95
     - 0.738 / 0.727 / 0.777 / 0.753
     - 0.821 to 0.822
     - 1.559 / 1.548 / 1.598 / 1.575

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of release 3.0
     - R27
   * - latest ``clk`` arrival at the top's port registers, at ss
     - at most 4.502 ns
     - 4.400 ns
   * - spread of those arrivals, at ss
     - at most 0.30 ns
     - 0.168 ns
   * - the engine's insertion (view), at ss
     - at most 2.5 ns
     - 2.264 ns
   * - port registers of each clock from their mean, at every corner
     - within 0.5 ns
     - at most 0.104 ns (``clk`` at ss)
   * - engines' registers from the mean at the top's port registers, at
       every corner
     - within 0.21 ns
     - at most 0.085 ns (engine 1 at ss)
   * - ``clk`` pins of neighbouring engines, at ff
     - within 0.15 ns
     - at most 0.050 ns (engines 1 and 2)
   * - slew at register clock pins, at tt
     - at most 150 ps
     - 113 ps

Release 2.1 (R23) gave 4.252 to 4.502 ns at the port registers at ss (mean
4.387), so release 3.0's last port register sees ``clk`` 0.102 ns earlier
and their spread is 0.082 ns narrower. The worst clock slew at ss is 0.181
ns at a flop. At a clock gate it is 0.143, 0.200 and 0.339 ns at ff, tt and
ss, all at one gate of vote unit 2 (``u_vote2.written_group[6].u_clock_gate``).
The target of 150 ps holds for register clock pins, and the check does not
judge the gates (R27).

Scan
~~~~

Release 3.0 keeps 2.1's eight chains, their engine chains and the lockup
latch of chain 7, stitched again from its own placement. The top's stitch
log and the scan shift simulations (``make check-scan-top`` and
``make check-scan-engine``) on the routed netlists of R27 give:

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Engine chain
     - Length (flops)
   * - 0
     - 431
     - ``u_engine0`` chain 1
     - 2,582
   * - 1
     - 430
     - ``u_engine1`` chain 0
     - 2,582
   * - 2
     - 431
     - ``u_engine1`` chain 1
     - 2,582
   * - 3
     - 430
     - ``u_engine2`` chain 0
     - 2,582
   * - 4
     - 430
     - ``u_engine2`` chain 1
     - 2,581
   * - 5
     - 429
     - ``u_engine3`` chain 0
     - 2,581
   * - 6
     - 430
     - ``u_engine3`` chain 1
     - 2,581
   * - 7
     - 82 on ``fabric_clk``, then 347 on ``clk``
     - ``u_engine0`` chain 0
     - 2,581

Every chain shifted correctly, and the engine alone shifted its two chains
of 2,152 and 2,151 flops (R27). One pattern still needs 2,582 shift cycles,
103.28 us at 25 MHz. Chain 6 now enters engine 3's chain straight from
``scan_in[6]`` at the west end of the north edge, and its top flops follow
the engine.

The scan shift with SDF delays (``make check-scan-sdf``) shifted one pattern
through every chain at 40 ns with maximum delays at ss and minimum delays at
ff, and found no violation at either corner. The smallest margins by place,
in ns (R27):

.. list-table::
   :header-rows: 1

   * - Place
     - Hold at ss
     - Setup at ss
     - Hold at ff
     - Setup at ff
   * - lockup latch
     - 0.928
     - 38.828
     - 0.303
     - 39.652
   * - after the lockup latch (domain crossing)
     - 19.161
     - 20.544
     - 19.691
     - 20.281
   * - engine input
     - 1.772
     - 36.634
     - 0.597
     - 36.582
   * - engine output
     - 2.233
     - 35.784
     - 0.738
     - 38.716

The least hold margin is again at the lockup latch at ff, 0.303 ns against
the 0.458 ns of release 2.1 (R25). At the engines' inputs and outputs it is
0.597 and 0.738 ns at ff (0.480 and 0.739 ns in R25).

Per-engine port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``make check-port-budgets`` measured every engine position and port group of
the flat top of R27 as described in Per-engine port budgets, at ss for setup
and at ff for hold, from each engine's own mean register clock. All figures
are in ns.

======  ========  ========  ========  ========  ========  ========  ========
Engine  Group        Setup     At ss     Slack      Hold     At ff     Slack
======  ========  ========  ========  ========  ========  ========  ========
0       best         6.125     1.953     4.172     0.000     0.118     0.118
0       res_in       7.125      tied        ..     0.000      tied        ..
0       res_out      7.125     2.946     4.179    -0.300     0.250     0.550
0       rst_n        6.625     3.192     3.433     0.000     0.670     0.670
0       scan_in     34.625     2.254    32.371     0.000     0.369     0.369
0       scan_out    34.625     1.030    33.595     0.000     0.283     0.283
0       vote         8.125     3.125     5.000     0.000     0.376     0.376
0       win_in       7.125     1.756     5.369     0.000     0.121     0.121
0       win_out      7.125     2.320     4.805    -0.300     0.220     0.520
1       best         6.125     2.027     4.098     0.000     0.197     0.197
1       res_in       7.125     2.845     4.280     0.000     0.449     0.449
1       res_out      7.125     2.841     4.284    -0.300     0.190     0.490
1       rst_n        6.625     3.231     3.394     0.000     0.699     0.699
1       scan_in     34.625     2.502    32.123     0.000     0.294     0.294
1       scan_out    34.625     1.688    32.937     0.000     0.199     0.199
1       vote         8.125     2.627     5.498     0.000     0.380     0.380
1       win_in       7.125     3.323     3.802     0.000     0.509     0.509
1       win_out      7.125     2.215     4.910    -0.300     0.159     0.459
2       best         6.125     1.590     4.535     0.000     0.132     0.132
2       res_in       7.125     2.734     4.391     0.000     0.391     0.391
2       res_out      7.125     2.975     4.150    -0.300     0.281     0.581
2       rst_n        6.625     5.735     0.890     0.000     1.326     1.326
2       scan_in     34.625     1.401    33.224     0.000     0.219     0.219
2       scan_out    34.625     1.010    33.615     0.000     0.130     0.130
2       vote         8.125     2.546     5.579     0.000     0.288     0.288
2       win_in       7.125     3.213     3.912     0.000     0.452     0.452
2       win_out      7.125     2.348     4.777    -0.300     0.250     0.550
3       best         6.125     1.858     4.267     0.000     0.158     0.158
3       res_in       7.125     2.934     4.191     0.000     0.459     0.459
3       res_out      7.125     4.209     2.916    -0.300     0.066     0.366
3       rst_n        6.625     5.857     0.768     0.000     1.367     1.367
3       scan_in     34.625    17.970    16.655     0.000     0.241     0.241
3       scan_out    34.625     0.466    34.159     0.000     0.113     0.113
3       vote         8.125     2.743     5.382     0.000     0.410     0.410
3       win_in       7.125     3.413     3.712     0.000     0.520     0.520
3       win_out      7.125      open        ..    -0.300      open        ..
======  ========  ========  ========  ========  ========  ========  ========

No slack is negative (R27). The least setup slack is again on ``rst_n`` of
engine 3, 0.768 ns (0.887 ns in R23). The least hold slack is 0.113 ns on
engine 3's ``scan_out``, and 0.118 ns on engine 0's ``best`` among the data
groups. The votes take 2.55 to 3.13 ns outside and keep at least
0.288 ns of hold slack (0.020 ns in R23). Engine 3's ``res_out_*`` take 4.21
ns outside and keep 2.92 ns of slack (1.48 ns in R23), since their first
gates at the top lie much closer to the collector (Bus plan, Release 3.0).
Engine 3's ``scan_in`` takes 17.97 ns outside, because chain 6 enters the
engine straight from the ``scan_in[6]`` pin. That figure holds the pin's
input delay of 16 ns (40% of the 40 ns shift period) and about 2 ns of wire
and repeaters from the west end, and it leaves 16.66 ns of slack.

Power and IR
~~~~~~~~~~~~

Power is taken at full rate at tt as for release 2.1 (Static drop and power),
with each engine at the power of its own passthrough run and each SRAM at its
Liberty power and the specification's 6 mW, so the figures are estimates. The
drop is the sign-off IR check's static drop, against 2% at the top and 1% in
each engine. The goals of release 3.0 are 2.1's power (R23).

.. list-table::
   :header-rows: 1

   * - Level
     - Power at tt (mW)
     - Goal (mW)
     - Worst static drop
   * - ``fit_engine``
     - 20.474
     - at most 20.773
     - 0.166 mV (0.009%)
   * - ``segment_finder``
     - 152.103
     - at most 153.045
     - 4.454 mV (0.247%)

The top's worst points, on VGND and on VPWR (4.41 mV), lie at vote unit 1's
bank, near the middle of the strip (R27). The grid and the supply pins are
2.1's (Power), with 36 met5 pins of each net on the west and on the east
edge at 2.1's heights. The east pins now span x = 4,091.24 to 4,096.76 um.
The chip's grid must still join both edges.

Release 4.0
-----------

Release 4.0 is the 120 MHz grade of release 2.1 for the same slot on the
chip (specification, Release 4.0 timing). Its outline, pins, port order,
modes and resets are 2.1's, and clk is 8.333 ns in mode ``func``. Both
levels are laid out again, and every figure below is of run R29.

Outline and pins
~~~~~~~~~~~~~~~~

The top is 4,995.14 by 998.24 um and the engine 945.30 by 478.72 um, as in
2.1. Sign-off's frozen check compared the top's final DEF with 2.1's and
found its ports, pin shapes, pin order and outline unchanged, so the
sections above hold for the chip's floorplan. The engine keeps 2.1's ports
and outline, and its pins follow its own floorplan.

Budgets at 8.333 ns
~~~~~~~~~~~~~~~~~~~

The chip's side of every port is 2.1's: hits and segments 5.0 ns outside,
AHB-Lite 11 ns of the 20 ns ``fabric_clk`` period, scan 40% of its clock's
period, and the same driver and load. Inside the block this leaves 2.958 ns
for the hit and segment paths. Every ``set_max_delay`` bound (the reset from
``rst_n`` and both crossing directions) is 8.333 ns.

Clocks
~~~~~~

``make check-clock-arrivals`` measured the routed top, one corner a session,
with the 5% late derate, in ns. It holds every target of the specification
at every corner, the port registers within 0.15 ns of 2.1's first, mean and
last (R23) and within 0.30 ns of each other at ss, and the engine's
insertion in its view to 2.5 ns at ss. It passed at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers of ``clk``
     - First
     - Mean
     - Last
     - Spread
     - Engine insertion (view)
     - Engines' ``clk`` pins
   * - ss_100C_1v60
     - 129
     - 4.444
     - 4.504
     - 4.584
     - 0.140
     - 2.315 to 2.321
     - 2.039 to 2.189
   * - tt_025C_1v80
     - 129
     - 2.432
     - 2.474
     - 2.548
     - 0.116
     - 1.252 to 1.254
     - 1.125 to 1.217
   * - ff_n40C_1v95
     - 129
     - 1.611
     - 1.641
     - 1.698
     - 0.086
     - 0.837 to 0.838
     - 0.743 to 0.805

Each engine's registers see the clock at its pin's arrival plus the view's
insertion, 4.358 to 4.504 ns at ss, within 0.15 ns of the port registers'
mean. Neighbouring engines' ``clk`` pins lie at most 0.062 ns apart at ff.
The worst clock slew at a register is 0.111 ns at tt. The ``fabric_clk`` port
registers see their clock at 0.958 to 1.020 ns at ss.

Reset
~~~~~

In test mode ``rst_n`` reaches the farthest flop, in the collector at the
east edge, 6.56 ns after the pin at ss through the test-mode multiplexer and
17 buffers and inverters (mostly buf_6 to buf_12), with 2.16 ns of slack
against the 8.333 ns bound (2.1: 8.17 ns through 19 small buffers). The synchronized
reset leaves its synchronizer on two trees: the top's flops, and the four
engines' ``rst_n`` pins on a tree of their own, which reach engine 3's
farthest flop 5.45 ns after the synchronizer's clock at ss with 2.25 ns of
recovery slack (flat timing).

Scan
~~~~

The chains keep 2.1's rules and lengths: four top chains of 2,582 flops and
four of 2,581, each engine chain of 2,152 and 2,151 flops, the lockup latch
after the 82 ``fabric_clk`` flops of chain 7. Every chain shifted correctly
in ``check-scan-top`` and ``check-scan-engine``. The scan shift with SDF
delays (``make check-scan-sdf``) shifted one pattern at 40 ns at ss and ff with
no timing violation, and the least hold margin is again at the lockup latch
at ff, 0.437 ns (2.1: 0.458 ns).

Per-engine port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``make check-port-budgets`` measured every engine position and port group of
the flat top, on sign-off's own extraction of both levels, as described in
Per-engine port budgets, against the budgets of release 4.0 (specification,
Release 4.0 timing). All figures are in ns.

======  ========  ========  ========  ========  ========  ========  ========
Engine  Group        Setup     At ss     Slack      Hold     At ff     Slack
======  ========  ========  ========  ========  ========  ========  ========
0       best         3.458     2.231     1.227     0.000     0.158     0.158
0       res_in       4.258      tied        ..     0.000      tied        ..
0       res_out      4.658     3.110     1.548    -0.300     0.241     0.541
0       rst_n        4.458     2.340     2.118     0.000     0.517     0.517
0       scan_in     34.625     1.677    32.948     0.000     0.314     0.314
0       scan_out    34.625     0.887    33.738     0.000     0.217     0.217
0       vote         3.958     2.490     1.468     0.000     0.211     0.211
0       win_in       4.658     1.781     2.877     0.000     0.148     0.148
0       win_out      4.258     2.263     1.995    -0.300     0.202     0.502
1       best         3.458     1.762     1.696     0.000     0.148     0.148
1       res_in       4.258     2.849     1.409     0.000     0.483     0.483
1       res_out      4.658     2.939     1.719    -0.300     0.148     0.448
1       rst_n        4.458     2.456     2.002     0.000     0.553     0.553
1       scan_in     34.625     2.548    32.077     0.000     0.486     0.486
1       scan_out    34.625     1.984    32.641     0.000     0.338     0.338
1       vote         3.958     2.887     1.071     0.000     0.358     0.358
1       win_in       4.658     3.227     1.431     0.000     0.511     0.511
1       win_out      4.258     2.092     2.166    -0.300     0.109     0.409
2       best         3.458     1.558     1.900     0.000     0.113     0.113
2       res_in       4.258     2.669     1.589     0.000     0.395     0.395
2       res_out      4.658     3.086     1.572    -0.300     0.251     0.551
2       rst_n        4.458     2.480     1.978     0.000     0.545     0.545
2       scan_in     34.625     1.827    32.798     0.000     0.175     0.175
2       scan_out    34.625     1.108    33.517     0.000     0.083     0.083
2       vote         3.958     2.239     1.719     0.000     0.320     0.320
2       win_in       4.658     3.047     1.611     0.000     0.423     0.423
2       win_out      4.258     2.239     2.019    -0.300     0.213     0.513
3       best         3.458     1.741     1.717     0.000     0.160     0.160
3       res_in       4.258     2.889     1.369     0.000     0.472     0.472
3       res_out      4.658     4.169     0.489    -0.300     0.045     0.345
3       rst_n        4.458     3.188     1.270     0.000     0.704     0.704
3       scan_in     34.625     1.469    33.156     0.000     0.254     0.254
3       scan_out    34.625     0.849    33.776     0.000     0.067     0.067
3       vote         3.958     2.130     1.828     0.000     0.300     0.300
3       win_in       4.658     3.267     1.391     0.000     0.500     0.500
3       win_out      4.258      open        ..    -0.300      open        ..
======  ========  ========  ========  ========  ========  ========  ========

No slack is negative. The least setup slack is on ``res_out_*`` of engine 3
(0.489 ns), which pass the collector's quality compare on their way to the
segment register. The least hold slack is on ``scan_out`` of engine 3
(0.067 ns) and ``win_out_*`` of engine 1 (0.409 ns against its -0.30 ns
budget). The vote captures keep at least 0.113 ns on ``best_*`` and 0.211 ns
on ``vote_*`` at ff, since the routed repair gives their clock pins 0.35 ns of
hold uncertainty, as in 3.0.

Power and IR
~~~~~~~~~~~~

Each engine draws 32.928 mW at full rate at tt on its passthrough run at
8.333 ns (internal 21.126, switching 11.801, clock 9.930 mW), against
20.773 mW in 2.1, and its static IR drop at that power is 0.013% (0.242 mV).
The top's power is not signed off: the locked bench runs ``fabric_clk`` at
13.352 ns in the workload run, and sign-off computes power only at the
20 ns of mode ``func`` (release notes, Release 4.0). Sign-off's own power
files of R29, with the activity of that run over the traffic window
(36,602 to 42,965 ns, the cycles 4,392 to 5,156 of the workload, which 2.1's
run at 12.5 ns covers at 54,895 to 64,425 ns), give 52.116 mW for the top's
own cells, 25.976 mW of it in the SRAMs, and 219.8 mW with the six SRAMs'
stated 6 mW each and four engines, like for like with 2.1's 153.045 mW,
which holds the same 36 mW term. The 183.8 mW first given here left that
term out. The ``fabric_clk`` domain runs 1.5 times as often there as on the
chip, so this estimate is high by the AHB side's clock power. The top's IR
drop at full rate is not computed; release 4.1 signs both off (below).

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes 4.0's set in ``build/release_4.0/build/handoff/``, in
the same form as 2.1's. Its GDS and LEF checks passed, and the flat timing of
the set, on the router's extraction that the set carries, gave +0.260 ns of
setup at ss and +0.132 ns of hold at ff in mode ``func``, and +2.118 ns of
setup in mode ``shift`` (R29). On sign-off's extraction the flat setup is
+0.319 ns (Flat timing of release 4.0).

Release 4.1
-----------

Release 4.1 is release 4.0's layout with a bench that runs ``fabric_clk``
at 20 ns beside ``clk`` at 8.333 ns. Its final DEFs are 4.0's byte for byte,
so every section of release 4.0 above holds for it, and its sign-off (run
R33) adds the top's power and IR drop at full rate.

Power and IR at 120 MHz
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure, tt, workload's traffic window
     - 2.1 (R23)
     - 4.0 estimate (R29)
     - 4.1 (R33)
   * - traffic window
     - 54,895 to 64,425 ns
     - 36,602 to 42,965 ns, ``fabric_clk`` at 13.35 ns
     - 54,836 to 61,260 ns, ``fabric_clk`` at 20.03 ns
   * - top with four engines and six SRAMs
     - 153.045 mW
     - 219.8 mW
     - 218.6 mW
   * - of it, the four engines
     - 83.092 mW
     - 131.712 mW
     - 131.728 mW
   * - static IR drop, VPWR
     - 0.30%
     - not run
     - 0.451% (8.12 mV, at engine 1)
   * - static IR drop, VGND
     - 0.30%
     - not run
     - 0.380% (6.84 mV, at vote unit 1's bank)

The traffic window starts later in 4.1 than in 4.0, since the table load
runs on the AHB side at 20 ns. It spans 771 core cycles, against 764 in 4.0
and 762 in 2.1, since the window ends after the bench's read of DROPS,
which takes more core cycles with the fabric at 20 ns. 4.1's figure lies 1.2 mW below 4.0's estimate,
which ran the AHB side at 13.35 ns; the difference is not split further.
Each engine counts
with its own signed-off 32.932 mW (4.0's 32.928 mW, with the engine bench's
clock now exactly at 8.333 ns), and its own static drop at that power is
0.013%. The SRAMs' power rests on the specification's 6 mW each and their
Liberty, so the top's figure is an estimate in that term (Estimates, above; Release
notes, Open items of the products).

Hand-off set
~~~~~~~~~~~~

4.1's set was written in ``build/release_4.1/build/handoff/``, in the same
form as 4.0's, from the same layouts; 4.2's takes its place.

Releases 2.2, 3.1 and 4.2
-------------------------

Each of the three products now stands as its reset mend release: 2.2 in
2.1's slot, 3.1 in 3.0's and 4.2 in 4.1's. Sign-off's frozen check held each
top's ports, pin shapes, pin order and outline to the product's final DEF,
so the chip sees the same pins, and each engine is the product's byte for
byte. The top is laid out again, so its timing views, netlists and
parasitics are new, and the chip takes them from each release's hand-off
set. The block's behaviour at the pins changes only under a reset
(interface notes, Registers and Resets).

.. list-table::
   :header-rows: 1

   * - Figure (R36)
     - 2.2
     - 3.1
     - 4.2
   * - ``clk`` at the top's port registers, ss: first, last, mean
     - 4.328, 4.530, 4.420 ns
     - 4.266, 4.432, 4.352 ns
     - 4.324, 4.575, 4.506 ns
   * - flat setup at ss, func and shift
     - +0.340, +3.857 ns
     - +0.349, +2.328 ns
     - +0.229, +0.682 ns
   * - top power at full rate, tt, with four engines
     - 153.125 mW
     - 152.060 mW
     - 218.388 mW
   * - static IR drop of the top, VPWR
     - 0.30% (5.49 mV)
     - 0.25% (4.45 mV)
     - 0.451% (8.12 mV)
   * - scan: longest chain, a pattern at 25 MHz
     - 2,586 flops, 103.44 us
     - the same
     - the same

The SRAMs' power and timing in these figures rest on the same estimates as
before (Estimates, above).
