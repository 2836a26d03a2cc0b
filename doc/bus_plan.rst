Bus plan
========

Two buses run the length of the strip: the window bus (85 bits) from the
dispatcher in the west section through all four engines, and the result bus
(49 bits) from engine 0 through engines 1 to 3 to the collector in the east
section. The top routes only on met1 to met4, and the engines own those
layers, so a top wire can cross an engine only through the engine itself.
Each engine therefore carries both buses through a register station of its
own, which is the engine's feedthrough.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Station
     - Bus
     - Register
     - Drives
   * - dispatcher output (west section, beside engine 0)
     - window
     - ``u_dispatcher`` output register
     - engine 0's ``win_in_*``
   * - engine k window station
     - window
     - ``u_window_station`` in engine k
     - engine k+1's ``win_in_*`` (engine 3's output is left open)
   * - engine k result station
     - result
     - ``u_result_station`` in engine k
     - engine k+1's ``res_in_*``, or the collector for engine 3
   * - collector (east section)
     - result
     - ``u_collector``
     - ``seg_valid``, ``seg_data``

Engine 0's ``res_in_*`` is tied to zero at the top. The target of the window
bus is rotated at each station, so every engine takes the window whose
target bit 0 is set without a position input.

Pins, channels and repeaters
----------------------------

- Both buses enter on each engine's west edge and leave on its east edge on
  met3, with bit i of each input on the same track as bit i of its output.
  The 134 pin pairs are spread over the middle of the edge at four tracks
  (2.72 um) apart, so the wires cross the 20.7 um channels straight on met3
  and need no repeater there.
- Inside an engine, the path from the west pin to the station register and
  from the register to the east pin spans up to the engine's width
  (about 930 um). The engine's repair buffers these nets on met1 to met4 as
  its port budget asks: 4.0 ns of the 12.5 ns period stays outside the
  engine on each side, which covers the channel wire and the neighbour's
  pin buffer.
- The dispatcher sits in the 470 um below the r-t tables, next to engine 0's
  west edge, and the collector's registers in the 90 um east section next to
  the ``seg_*`` pins, so the first hop is short. Release 2.0 places the
  collector's quality compare far to the west, which lengthens the last hop
  (Measured layout).

Measured layout
---------------

The bus plan script (``make check-bus-plan``) measures both buses on the
final layouts. It reads the engine's final DEF in one session, then the
top's final database with its routed parasitics at ss for setup and at ff
for hold, one corner a session, in the func mode. Every bit of a hop is
traced from its source pin through the repeaters to the first pin that is
not a repeater's, or to the first sink that the database lists where its net
branches, and that bit's worst path through both pins gives its delay and
slack. The engines are found by query and ordered from west to east, and the
stations are the registers that drive ``win_out_valid``, ``res_out_valid``
and ``seg_valid`` and the one that feeds engine 0's ``win_in_valid``.

The tables below are the script's output on the final databases of run R25
(release 2.1, whose layouts are release 2.0's), as ``make check-bus-plan``
writes them into ``build/checks/bus_plan/bus_plan.rst``: the stations'
registers and places, then each hop's wire, repeaters, layers and channel
track, then its timing. Registers are placed at the centre of their cells,
and the engines' stations are moved into the top's coordinates by each
engine's placement.

.. list-table::
   :header-rows: 1

   * - Station
     - Register
     - Placed at x, y (um)
   * - dispatcher
     - ``u_dispatcher.win_valid$_DFF_PP0_``
     - 1034.8, 382.2
   * - window station
     - ``u_window_station.out_valid$_DFF_PN0_``
     - u_engine0 1477.1, 414.8; u_engine1 2443.1, 414.8; u_engine2 3409.1, 414.8; u_engine3 4375.1, 414.8
   * - result station
     - ``u_result_station.out_valid$_DFF_PN0_``
     - u_engine0 1504.4, 175.4; u_engine1 2470.4, 175.4; u_engine2 3436.4, 175.4; u_engine3 4402.4, 175.4
   * - collector
     - ``u_collector.seg_valid$_DFF_PP0_``
     - 4917.6, 197.2

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Wire at the top (um)
     - Wire in all, longest bit (um)
     - Repeaters at the top
     - Repeaters in the engines
     - Layers at the top
     - Layers in the engines
     - Track y (um)
   * - dispatcher to u_engine0
     - 85
     - 21.5 to 210.6
     - 695.5
     - 13 (0 to 1 a bit): 11 buf_2, 1 clkbuf_1, 1 buf_1; spacing 78 um on average
     - 85 (1 a bit): 79 buf_2, 4 clkbuf_1, 2 buf_1; spacing 193 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine0 to u_engine1
     - 85
     - 21.2
     - 1290.9
     - none
     - 479 (1 to 6 a bit): 195 buf_2, 120 inv_1, 106 clkbuf_1, 6 other kinds; spacing 149 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine1 to u_engine2
     - 85
     - 21.2
     - 1290.9
     - none
     - 479 (1 to 6 a bit): 195 buf_2, 120 inv_1, 106 clkbuf_1, 6 other kinds; spacing 149 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine2 to u_engine3
     - 85
     - 21.2
     - 1290.9
     - none
     - 479 (1 to 6 a bit): 195 buf_2, 120 inv_1, 106 clkbuf_1, 6 other kinds; spacing 149 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - result, u_engine0 to u_engine1
     - 49
     - 21.2
     - 1087.0
     - none
     - 267 (1 to 5 a bit): 91 buf_2, 87 clkbuf_1, 38 inv_1, 4 other kinds; spacing 131 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine1 to u_engine2
     - 49
     - 21.2
     - 1087.0
     - none
     - 267 (1 to 5 a bit): 91 buf_2, 87 clkbuf_1, 38 inv_1, 4 other kinds; spacing 131 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine2 to u_engine3
     - 49
     - 21.2
     - 1087.0
     - none
     - 267 (1 to 5 a bit): 91 buf_2, 87 clkbuf_1, 38 inv_1, 4 other kinds; spacing 131 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - u_engine3 to the collector
     - 49
     - 12.3 to 2019.3
     - 2598.2
     - 8 (0 to 5 a bit): 3 inv_4, 2 buf_4, 1 inv_2, 2 other kinds; spacing 202 um on average
     - 218 (4 to 5 a bit): 86 clkbuf_1, 63 buf_2, 38 inv_1, 3 other kinds; spacing 112 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 64.2 to 539.8
   * - collector to the seg_* pins
     - 49
     - 66.3 to 512.0
     - 512.0
     - 145 (2 to 3 a bit): 81 clkbuf_1, 52 buf_1, 7 clkbuf_2, 2 other kinds; spacing 17 um on average
     - -
     - li1, met1, met2, met3
     - -
     - 72.4 to 209.8

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at ss, path delay (ns)
     - of it between the pins (ns)
     - Setup slack (ns)
     - Hold at ff, path delay (ns)
     - Hold slack (ns)
   * - dispatcher to u_engine0
     - 1.440
     - 0.472
     - 8.708
     - 0.201
     - 0.338
   * - window, u_engine0 to u_engine1
     - 5.314
     - 0.000
     - 7.079
     - 1.252
     - 0.618
   * - window, u_engine1 to u_engine2
     - 5.314
     - 0.000
     - 6.847
     - 1.252
     - 0.675
   * - window, u_engine2 to u_engine3
     - 5.314
     - 0.000
     - 6.879
     - 1.252
     - 0.714
   * - result, u_engine0 to u_engine1
     - 4.979
     - 0.000
     - 6.824
     - 1.249
     - 0.614
   * - result, u_engine1 to u_engine2
     - 4.979
     - 0.000
     - 6.592
     - 1.250
     - 0.671
   * - result, u_engine2 to u_engine3
     - 4.980
     - 0.000
     - 6.624
     - 1.250
     - 0.710
   * - u_engine3 to the collector
     - 6.187
     - 1.549
     - 3.595
     - 1.233
     - 0.476
   * - collector to the seg_* pins
     - 1.620
     - 0.983
     - 5.193
     - 0.412
     - 0.248

Every channel hop between engines is a straight met3 wire of 21.2 um with no
repeater, and it adds less than 1 ps. What a hop between engines costs lies
inside the engines, up to six repeaters a bit. Setup slack at ss is at least
6.59 ns on the hops between engines, 3.60 ns on the hop into the collector
and 5.19 ns on the output hop, so the buses do not limit the clock. The
shortest hold slack at ff is 0.248 ns, on the output hop.

The hop into the collector is the one that changed with release 2.0. The
collector's registers and the data gates of 48 of its 49 bits sit next to
the ``seg_*`` pins as before, but the quality compare (QMIN against hits
used, bits 12 to 14, and the rejected bit 15) lies between them and the
core's copy of QMIN, which 2.0 places at the west end beside the AHB slave
(x = 568 to 614 um), where release 1.1 had it beside the collector. Most of
the compare sits beside vote unit 2's bank (x = 3,200 um, y = 729 to 775
um), its rejected-bit term between banks 0 and 1 (x = 1,910 um), and bit
14's data gate at x = 3,711 um, 1.2 to 3.0 mm west of the registers. Bits
12 to 15 and ``res_out_valid`` therefore branch at the top, to their data
gate and through the timing repair's inverters towards the compare. Bit 14
runs through five inverters and 2,019 um of wire at the top before it
branches, 1.55 ns from the engine's pin. The hop's worst setup path runs
from bit 15 out to the rejected-bit term and back through the compare and
bit 14's gate into ``seg_data[14]``, with 3.60 ns of slack. Release 1.1 had
4.88 ns on this hop, with at most 57 um of wire to the first logic (R16),
and release 1.0 had 5.32 ns to the output hop (R14).

Layers and repeaters
~~~~~~~~~~~~~~~~~~~~

No script chooses a layer or a repeater for the buses. Both levels route
signals on met1 to met4 by ``set_routing_layers`` alone, with no layer rule
for a bus net, because met5 carries the supply grid and the engines own
met1 to met4. The channel layer follows from the pins: both levels place the
bus pins on met3, with bit i of an input on the track of bit i of its output,
so the router lays each channel hop as one straight met3 run. Inside the
engines and in the top's west and east sections the router picks among met1
to met4.

The repeaters are left to the repair steps. Each port gets its own buffer
(``buffer_ports``) so that the outside sees one known load and drive, then
``repair_design`` mends slew, load and fan-out at placement, ``repair_timing``
mends setup and hold before routing, and the timing ECO mends hold, slew and
load on the routed parasitics. Nothing more is planned, because the port
budgets leave every hop several nanoseconds of slack. The engine drives its
own ports under 0.5 ns with the next engine's load, so the top's repair
leaves the channel hops alone, since it could only place a buffer outside
the closed channels.

Weaknesses of the measurement:

- The hop from engine 3 to the collector stops where the engine's net first
  reaches logic (the collector's data gate and select) or first branches.
  For bits 12 to 15 and the valid the sink listed first is the repeater
  towards the quality compare, so their wire at the top counts the nets up
  to that repeater, the branching net whole, and their track y is that
  repeater's. Their timing still covers the worst path through that
  repeater to the collector's registers.
- The engines' runs are measured once, on the engine's DEF, and hold for all
  four engines, which are one hardened block placed without rotation.
- The setup and hold figures rest on the engines' timing views for the parts
  inside the engines, and the flat timing check is the one that times the
  engines' own cells with their parasitics.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, engine 0 / 1 / 2 / 3
     - Limit
   * - dispatcher output register to the engine's window station
     - 1 / 2 / 3 / 4
     - at most 4
   * - the engine's result station to ``seg_valid``
     - 4 / 3 / 2 / 1
     - at most 5
   * - window issue to ``seg_valid``
     - 90 / 90 / 90 / 90
     - equal for all engines (L + 5)

The figures come from the bus latency simulation (``make check-latency``) on
the routed netlists of run R25 (release 2.1, whose netlists are release
2.0's, QMIN at 0): the top's netlist with the engines' netlists, with the
cells' functional models and no delays. It loads the r-t table over
AHB, clears the stop bit, sends one window to each engine, counts the
register stages between the dispatcher's output register and each station by
tracing the netlists, and measures the latency at the ports. The last hit of
each window reaches ``seg_valid`` 96 cycles later at every engine, as in
release 1.1 (R16). A netlist
edited to hold one more register after an engine's result valid makes the
check fail, as it must.

Release 3.0
-----------

Release 3.0 keeps 2.1's stations, bus pins and channel tracks on the shorter
strip. The engines stand 834.44 um apart (814.20 um of engine and a channel
of 20.24 um), against 966.00 um in 2.1. The dispatcher now sits in the logic
column between the stacked r-t tables and engine 0, at mid-height, and the
collector stays in the 90 um east section beside the ``seg_*`` pins.

The tables below are the output of ``make check-bus-plan`` on the final
databases of run R27, measured as in Measured layout: the stations, each
hop's wire, repeaters, layers and channel track, then its timing.

.. list-table::
   :header-rows: 1

   * - Station
     - Register
     - Placed at x, y (um)
   * - dispatcher
     - ``u_dispatcher.win_valid$_DFF_PP0_``
     - 723.6, 523.6
   * - window station
     - ``u_window_station.out_valid$_DFF_PN0_``
     - u_engine0 1057.1, 423.0; u_engine1 1891.5, 423.0; u_engine2 2726.0, 423.0; u_engine3 3560.4, 423.0
   * - result station
     - ``u_result_station.out_valid$_DFF_PN0_``
     - u_engine0 985.1, 180.9; u_engine1 1819.5, 180.9; u_engine2 2654.0, 180.9; u_engine3 3488.4, 180.9
   * - collector
     - ``u_collector.seg_valid$_DFF_PP0_``
     - 4016.9, 189.0

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Wire at the top (um)
     - Wire in all, longest bit (um)
     - Repeaters at the top
     - Repeaters in the engines
     - Layers at the top
     - Layers in the engines
     - Track y (um)
   * - dispatcher to u_engine0
     - 85
     - 20.9 to 294.7
     - 735.0
     - 42 (0 to 2 a bit): 27 buf_2, 8 buf_1, 2 clkbuf_1, 3 other kinds; spacing 81 um on average
     - 123 (1 to 2 a bit): 43 buf_2, 41 buf_1, 38 clkbuf_1, 1 other kind; spacing 135 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine0 to u_engine1
     - 85
     - 20.7
     - 1150.3
     - none
     - 492 (1 to 6 a bit): 179 buf_2, 123 clkbuf_1, 103 buf_1, 6 other kinds; spacing 115 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine1 to u_engine2
     - 85
     - 20.7
     - 1150.3
     - none
     - 492 (1 to 6 a bit): 179 buf_2, 123 clkbuf_1, 103 buf_1, 6 other kinds; spacing 115 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine2 to u_engine3
     - 85
     - 20.7
     - 1150.3
     - none
     - 492 (1 to 6 a bit): 179 buf_2, 123 clkbuf_1, 103 buf_1, 6 other kinds; spacing 115 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - result, u_engine0 to u_engine1
     - 49
     - 20.7
     - 946.0
     - none
     - 266 (1 to 5 a bit): 61 buf_2, 55 clkbuf_1, 52 inv_1, 2 other kinds; spacing 109 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine1 to u_engine2
     - 49
     - 20.7
     - 946.0
     - none
     - 266 (1 to 5 a bit): 61 buf_2, 55 clkbuf_1, 52 inv_1, 2 other kinds; spacing 109 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine2 to u_engine3
     - 49
     - 20.7
     - 946.0
     - none
     - 266 (1 to 5 a bit): 61 buf_2, 55 clkbuf_1, 52 inv_1, 2 other kinds; spacing 109 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - u_engine3 to the collector
     - 49
     - 15.1 to 848.8
     - 1357.5
     - 6 (0 to 2 a bit): 5 buf_4, 1 inv_4; spacing 179 um on average
     - 217 (4 to 5 a bit): 55 clkbuf_1, 52 inv_1, 50 buf_2, 2 other kinds; spacing 91 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 85.8 to 496.2
   * - collector to the seg_* pins
     - 49
     - 61.7 to 304.9
     - 304.9
     - 100 (2 to 3 a bit): 49 buf_1, 23 clkbuf_2, 14 buf_2, 2 other kinds; spacing 22 um on average
     - -
     - li1, met1, met2, met3, met4
     - -
     - 72.4 to 209.8

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at ss, path delay (ns)
     - of it between the pins (ns)
     - Setup slack (ns)
     - Hold at ff, path delay (ns)
     - Hold slack (ns)
   * - dispatcher to u_engine0
     - 1.447
     - 0.731
     - 8.567
     - 0.203
     - 0.318
   * - window, u_engine0 to u_engine1
     - 5.389
     - 0.000
     - 7.074
     - 1.299
     - 0.686
   * - window, u_engine1 to u_engine2
     - 5.390
     - 0.000
     - 7.179
     - 1.299
     - 0.626
   * - window, u_engine2 to u_engine3
     - 5.389
     - 0.000
     - 7.040
     - 1.299
     - 0.715
   * - result, u_engine0 to u_engine1
     - 4.907
     - 0.000
     - 6.680
     - 1.237
     - 0.650
   * - result, u_engine1 to u_engine2
     - 4.907
     - 0.000
     - 6.785
     - 1.237
     - 0.590
   * - result, u_engine2 to u_engine3
     - 4.907
     - 0.000
     - 6.646
     - 1.237
     - 0.679
   * - u_engine3 to the collector
     - 4.976
     - 0.742
     - 5.818
     - 1.231
     - 0.459
   * - collector to the seg_* pins
     - 1.752
     - 1.046
     - 4.884
     - 0.379
     - 0.252

What changed against 2.1 in R27, with 2.1's figures of R25 in parentheses:

- Every channel hop is still a straight met3 wire without a repeater, now
  20.7 um long (21.2 um). The longest bit of a hop between engines
  runs 1,150 um on the window bus and 946 um on the result bus (1,291 and
  1,087 um), because each engine is 131 um narrower.
- The engines' repair still buffers those runs with up to six repeaters a
  bit on the window bus and five on the result bus, 492 and 266 a hop
  (479 and 267), at 115 and 109 um on average (149 and 131 um). The hops
  between engines keep 6.65 to 7.18 ns of setup slack at ss and 0.590 to
  0.715 ns of hold slack at ff (6.59 to 7.08 and 0.614 to 0.714 ns).
- The first hop leaves the dispatcher at y = 523.6 um for engine 0's window
  pins at y = 196.2 to 424.7 um, so its top wires run 20.9 to 294.7 um with
  42 repeaters (13). It keeps 8.57 ns of setup slack (8.71 ns).
- The hop into the collector is much shorter. Bit 14, the longest, reaches
  its first gate at x = 3,651 um, 0.37 mm west of the collector's registers,
  after 849 um of wire at the top (2,019 um in 2.1, where the quality compare
  lay 1.2 to 3.0 mm west). The hop takes 0.742 ns between the pins
  (1.549 ns) and keeps 5.82 ns of setup slack (3.60 ns).
- The output hop has 100 repeaters (145) on wires of at most 305 um
  (512 um). Its 4.88 ns of setup slack (5.19 ns) is now the least of all
  hops, and its 0.252 ns of hold slack at ff (0.248 ns) the least hold
  slack.

As in 2.1 no layer or repeater is planned for the buses (Layers and
repeaters). The register stations are unchanged, so the cycle counts of the
bus latency simulation (``make check-latency``) on the routed netlists of
R27 equal 2.1's:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, engine 0 / 1 / 2 / 3
     - Limit
   * - dispatcher output register to the engine's window station
     - 1 / 2 / 3 / 4
     - at most 4
   * - the engine's result station to ``seg_valid``
     - 4 / 3 / 2 / 1
     - at most 5
   * - window issue to ``seg_valid``
     - 90 / 90 / 90 / 90
     - equal for all engines (L + 5)

The last hit of each window reaches ``seg_valid`` 96 cycles later at every
engine (R27).

Release 4.0
-----------

Release 4.0 keeps 2.1's outline, stations, bus pins and channel tracks, so
the engines stand 966.00 um apart as in 2.1, and only the timing changes:
every hop now has the 8.333 ns period less the 0.375 ns uncertainty, against
12.125 ns in 2.1. The tables below are the output of ``make check-bus-plan``
on the final databases of run R29, measured as in Measured layout.

.. list-table::
   :header-rows: 1

   * - Station
     - Register
     - Placed at x, y (um)
   * - dispatcher
     - ``u_dispatcher.win_valid$_DFF_PP0_``
     - 1034.8, 428.4
   * - window station
     - ``u_window_station.out_valid$_DFF_PN0_``
     - u_engine0 1510.4, 420.2; u_engine1 2476.4, 420.2; u_engine2 3442.4, 420.2; u_engine3 4408.4, 420.2
   * - result station
     - ``u_result_station.out_valid$_DFF_PN0_``
     - u_engine0 1271.7, 167.3; u_engine1 2237.7, 167.3; u_engine2 3203.7, 167.3; u_engine3 4169.7, 167.3
   * - collector
     - ``u_collector.seg_valid$_DFF_PP0_``
     - 4919.5, 205.4

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Wire at the top (um)
     - Wire in all, longest bit (um)
     - Repeaters at the top
     - Repeaters in the engines
     - Layers at the top
     - Layers in the engines
     - Track y (um)
   * - dispatcher to u_engine0
     - 85
     - 24.0 to 191.3
     - 676.4
     - 16 (0 to 1 a bit): 9 buf_1, 6 buf_2, 1 clkbuf_1; spacing 67 um on average
     - 108 (1 to 2 a bit): 81 buf_2, 23 clkbuf_1, 3 clkbuf_4, 1 other kind; spacing 187 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine0 to u_engine1
     - 85
     - 21.2 to 22.2
     - 1277.8
     - none
     - 488 (1 to 5 a bit): 192 buf_2, 120 inv_1, 109 clkbuf_1, 5 other kinds; spacing 145 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine1 to u_engine2
     - 85
     - 21.2 to 22.2
     - 1277.8
     - none
     - 488 (1 to 5 a bit): 192 buf_2, 120 inv_1, 109 clkbuf_1, 5 other kinds; spacing 145 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine2 to u_engine3
     - 85
     - 21.2 to 22.2
     - 1277.8
     - none
     - 488 (1 to 5 a bit): 192 buf_2, 120 inv_1, 109 clkbuf_1, 5 other kinds; spacing 145 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - result, u_engine0 to u_engine1
     - 49
     - 21.6 to 22.2
     - 1065.6
     - none
     - 281 (1 to 6 a bit): 88 buf_2, 80 clkbuf_1, 48 inv_1, 7 other kinds; spacing 132 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine1 to u_engine2
     - 49
     - 21.6 to 22.2
     - 1065.6
     - none
     - 281 (1 to 6 a bit): 88 buf_2, 80 clkbuf_1, 48 inv_1, 7 other kinds; spacing 132 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine2 to u_engine3
     - 49
     - 21.6 to 22.2
     - 1065.6
     - none
     - 281 (1 to 6 a bit): 88 buf_2, 80 clkbuf_1, 48 inv_1, 7 other kinds; spacing 132 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - u_engine3 to the collector
     - 49
     - 12.3 to 489.8
     - 1253.3
     - 5 (0 to 2 a bit): 2 buf_2, 2 inv_2, 1 inv_4; spacing 49 um on average
     - 232 (4 to 6 a bit): 78 clkbuf_1, 53 buf_2, 48 inv_1, 6 other kinds; spacing 108 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 69.5 to 305.8
   * - collector to the seg_* pins
     - 49
     - 62.4 to 93.3
     - 93.3
     - 87 (1 to 2 a bit): 69 buf_1, 15 buf_2, 3 clkbuf_1; spacing 24 um on average
     - -
     - li1, met1, met2, met3
     - -
     - 72.4 to 209.8

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at ss, path delay (ns)
     - of it between the pins (ns)
     - Setup slack (ns)
     - Hold at ff, path delay (ns)
     - Hold slack (ns)
   * - dispatcher to u_engine0
     - 1.482
     - 0.543
     - 4.582
     - 0.205
     - 0.346
   * - window, u_engine0 to u_engine1
     - 5.362
     - 0.000
     - 3.246
     - 1.331
     - 0.678
   * - window, u_engine1 to u_engine2
     - 5.360
     - 0.000
     - 3.419
     - 1.331
     - 0.586
   * - window, u_engine2 to u_engine3
     - 5.355
     - 0.000
     - 3.264
     - 1.330
     - 0.687
   * - result, u_engine0 to u_engine1
     - 4.928
     - 0.000
     - 2.318
     - 1.295
     - 0.680
   * - result, u_engine1 to u_engine2
     - 4.926
     - 0.000
     - 2.491
     - 1.294
     - 0.588
   * - result, u_engine2 to u_engine3
     - 4.922
     - 0.000
     - 2.336
     - 1.293
     - 0.688
   * - u_engine3 to the collector
     - 4.805
     - 0.374
     - 1.534
     - 1.280
     - 0.427
   * - collector to the seg_* pins
     - 1.444
     - 0.724
     - 1.161
     - 0.326
     - 0.178

As in 2.1 no layer or repeater is planned for the buses. Every hop keeps
positive setup and hold slack at 8.333 ns, and the register stations are
unchanged, so the bus latency simulation (``make check-latency``) on the
routed netlists of R29 gives 2.1's cycles: 1 to 4 cycles from the
dispatcher to the engines' window stations, 4 to 1 from their result
stations to ``seg_valid``, 90 cycles from window issue and 96 from the last
hit at every engine.
