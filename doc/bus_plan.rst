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
  west edge, and the collector in the 90 um east section next to the
  ``seg_*`` pins, so the first and last hops are short.

Measured layout
---------------

The bus plan script (``make check-bus-plan``) measures both buses on the
final layouts. It reads the engine's final DEF in one session, then the
top's final database with its routed parasitics at ss for setup and at ff
for hold, one corner a session, in the func mode. Every bit of a hop is
traced from its source pin through the repeaters to the first pin that is
not a repeater's, and that bit's worst path through both pins gives its
delay and slack. The engines are found by query and ordered from west to
east, and the stations are the registers that drive ``win_out_valid``,
``res_out_valid`` and ``seg_valid`` and the one that feeds engine 0's
``win_in_valid``.

The tables below are the script's output on the final databases of run R16
(release 1.1, commit b0e2d25), as ``make check-bus-plan`` writes them into
``build/checks/bus_plan/bus_plan.rst``: the stations' registers and places,
then each hop's wire, repeaters, layers and channel track, then its timing.
Registers are placed at the centre of their cells, and the engines'
stations are moved into the top's coordinates by each engine's placement.

.. list-table::
   :header-rows: 1

   * - Station
     - Register
     - Placed at x, y (um)
   * - dispatcher
     - ``u_dispatcher.win_valid$_DFF_PP0_``
     - 1026.0, 322.3
   * - window station
     - ``u_window_station.out_valid$_DFF_PN0_``
     - u_engine0 1465.8, 412.1; u_engine1 2431.8, 412.1; u_engine2 3397.8, 412.1; u_engine3 4363.8, 412.1
   * - result station
     - ``u_result_station.out_valid$_DFF_PN0_``
     - u_engine0 1450.6, 164.6; u_engine1 2416.6, 164.6; u_engine2 3382.6, 164.6; u_engine3 4348.6, 164.6
   * - collector
     - ``u_collector.seg_valid$_DFF_PP0_``
     - 4915.3, 205.4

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
     - 22.2 to 237.7
     - 786.8
     - 19 (0 to 1 a bit): 8 buf_2, 7 buf_1, 4 clkbuf_1; spacing 65 um on average
     - 157 (1 to 3 a bit): 77 buf_2, 74 clkbuf_1, 3 buf_4, 2 other kinds; spacing 149 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine0 to u_engine1
     - 85
     - 21.2
     - 1291.7
     - none
     - 548 (1 to 5 a bit): 192 buf_2, 169 clkbuf_1, 112 inv_1, 6 other kinds; spacing 124 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine1 to u_engine2
     - 85
     - 21.2
     - 1291.7
     - none
     - 548 (1 to 5 a bit): 192 buf_2, 169 clkbuf_1, 112 inv_1, 6 other kinds; spacing 124 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine2 to u_engine3
     - 85
     - 21.2
     - 1291.7
     - none
     - 548 (1 to 5 a bit): 192 buf_2, 169 clkbuf_1, 112 inv_1, 6 other kinds; spacing 124 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - result, u_engine0 to u_engine1
     - 49
     - 21.2
     - 1072.3
     - none
     - 252 (1 to 5 a bit): 81 buf_2, 56 clkbuf_1, 51 inv_1, 5 other kinds; spacing 140 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine1 to u_engine2
     - 49
     - 21.2
     - 1072.3
     - none
     - 252 (1 to 5 a bit): 81 buf_2, 56 clkbuf_1, 51 inv_1, 5 other kinds; spacing 140 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine2 to u_engine3
     - 49
     - 21.2
     - 1072.3
     - none
     - 252 (1 to 5 a bit): 81 buf_2, 56 clkbuf_1, 51 inv_1, 5 other kinds; spacing 140 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - u_engine3 to the collector
     - 49
     - 12.3 to 56.5
     - 848.9
     - none
     - 203 (4 to 5 a bit): 56 clkbuf_1, 51 inv_1, 48 buf_2, 4 other kinds; spacing 120 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 69.5 to 191.6
   * - collector to the seg_* pins
     - 49
     - 60.8 to 507.8
     - 507.8
     - 199 (2 to 5 a bit): 66 clkbuf_1, 50 buf_1, 26 dlygate4sd1_1, 6 other kinds; spacing 13 um on average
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
     - 1.433
     - 0.499
     - 8.803
     - 0.204
     - 0.429
   * - window, u_engine0 to u_engine1
     - 4.951
     - 0.000
     - 7.355
     - 1.181
     - 0.725
   * - window, u_engine1 to u_engine2
     - 4.949
     - 0.000
     - 7.543
     - 1.180
     - 0.633
   * - window, u_engine2 to u_engine3
     - 4.951
     - 0.000
     - 7.356
     - 1.180
     - 0.740
   * - result, u_engine0 to u_engine1
     - 4.479
     - 0.000
     - 7.604
     - 1.162
     - 0.708
   * - result, u_engine1 to u_engine2
     - 4.478
     - 0.000
     - 7.793
     - 1.162
     - 0.616
   * - result, u_engine2 to u_engine3
     - 4.480
     - 0.000
     - 7.606
     - 1.162
     - 0.723
   * - u_engine3 to the collector
     - 4.457
     - 0.001
     - 4.881
     - 1.152
     - 0.481
   * - collector to the seg_* pins
     - 2.594
     - 1.906
     - 4.063
     - 0.532
     - 0.371

Every channel hop between engines is a straight met3 wire of 21.2 um with no
repeater, and it adds less than 1 ps. What a hop costs lies inside the
engines, up to five repeaters a bit. Setup slack at ss is at least 7.35 ns
on the hops between engines, 4.88 ns on the hop into the collector, which
passes the quality compare of release 1.1 (5.32 ns to the output hop in
release 1.0, R14), and 4.06 ns on the output hop, so the buses do not limit
the clock. The shortest hold slack at ff is 0.371 ns, on the output hop.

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
  reaches logic (the collector's data gate and select), so its wire at the
  top is that first net only. Its timing still covers the whole path to the
  collector's registers.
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
the routed netlists of run R16 (release 1.1, QMIN at 0): the top's netlist with the engines' netlists,
with the cells' functional models and no delays. It loads the r-t table over
AHB, clears the stop bit, sends one window to each engine, counts the
register stages between the dispatcher's output register and each station by
tracing the netlists, and measures the latency at the ports. The last hit of
each window reaches ``seg_valid`` 96 cycles later at every engine. A netlist
edited to hold one more register after an engine's result valid makes the
check fail, as it must.
