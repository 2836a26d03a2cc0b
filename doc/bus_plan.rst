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

The tables below are the script's output at commit 5bdfd0e on the final
databases of runs R09 and R10 (commit 4c1b00d), copied into the build folder
``wt_handoff`` under ``/var/cache/segment_finder``.

Stations
~~~~~~~~

Each register is placed at the centre of its cell, taken from the final DEF
and, for the engines' stations, moved into the top's coordinates by each
engine's placement.

.. list-table::
   :header-rows: 1

   * - Station
     - Register
     - Placed at x, y (um)
   * - dispatcher
     - ``u_dispatcher.win_valid$_DFF_PP0_``
     - 1024.7, 398.5
   * - window station
     - ``u_window_station.out_valid$_DFF_PN0_``
     - u_engine0 1522.4, 414.8; u_engine1 2488.4, 414.8; u_engine2 3454.4, 414.8; u_engine3 4420.4, 414.8
   * - result station
     - ``u_result_station.out_valid$_DFF_PN0_``
     - u_engine0 1461.2, 161.8; u_engine1 2427.2, 161.8; u_engine2 3393.2, 161.8; u_engine3 4359.2, 161.8
   * - collector
     - ``u_collector.seg_valid$_DFF_PP0_``
     - 4923.1, 194.5

Hops
~~~~

The wire at the top is the routed length of the nets between the source and
sink pins. The wire in all adds, bit by bit, the run inside the engine that
launches the hop (station register to east pin) and inside the engine that
captures it (west pin to the station register). The track is the y of the
sink pins. Repeaters are buffers, inverters and delay cells on the traced
nets.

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
     - 23.5 to 252.5
     - 870.1
     - 16 (0 to 2 a bit): 9 buf_2, 4 inv_1, 2 clkbuf_1, 1 other kind; spacing 84 um on average
     - 143 (1 to 3 a bit): 83 buf_2, 53 clkbuf_1, 3 buf_1, 2 other kinds; spacing 161 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine0 to u_engine1
     - 85
     - 21.2 to 22.2
     - 1376.9
     - none
     - 398 (1 to 5 a bit): 127 buf_2, 91 buf_1, 53 clkbuf_1, 6 other kinds; spacing 153 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine1 to u_engine2
     - 85
     - 21.2 to 22.2
     - 1376.9
     - none
     - 398 (1 to 5 a bit): 127 buf_2, 91 buf_1, 53 clkbuf_1, 6 other kinds; spacing 153 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - window, u_engine2 to u_engine3
     - 85
     - 21.2 to 22.2
     - 1376.9
     - none
     - 398 (1 to 5 a bit): 127 buf_2, 91 buf_1, 53 clkbuf_1, 6 other kinds; spacing 153 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 196.2 to 424.7
   * - result, u_engine0 to u_engine1
     - 49
     - 21.6 to 22.2
     - 1084.6
     - none
     - 205 (1 to 4 a bit): 64 buf_1, 48 buf_2, 46 inv_1, 3 other kinds; spacing 152 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine1 to u_engine2
     - 49
     - 21.6 to 22.2
     - 1084.6
     - none
     - 205 (1 to 4 a bit): 64 buf_1, 48 buf_2, 46 inv_1, 3 other kinds; spacing 152 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - result, u_engine2 to u_engine3
     - 49
     - 21.6 to 22.2
     - 1084.6
     - none
     - 205 (1 to 4 a bit): 64 buf_1, 48 buf_2, 46 inv_1, 3 other kinds; spacing 152 um on average
     - met3
     - li1, met1, met2, met3, met4
     - 62.9 to 193.5
   * - u_engine3 to the collector
     - 49
     - 12.1 to 31.8
     - 867.1
     - none
     - 156 (3 to 4 a bit): 50 buf_1, 46 inv_1, 41 inv_2, 3 other kinds; spacing 150 um on average
     - li1, met1, met2, met3, met4
     - li1, met1, met2, met3, met4
     - 75.0 to 191.8
   * - collector to the seg_* pins
     - 49
     - 46.3 to 90.8
     - 90.8
     - 57 (1 to 4 a bit): 41 dlygate4sd3_1, 6 buf_1, 4 clkbuf_1, 4 other kinds; spacing 27 um on average
     - -
     - li1, met1, met2, met3
     - -
     - 75.1 to 203.0

Timing
~~~~~~

The path delay counts from the clock pin of the launching register or
engine to the sink pin, so an engine's clock-to-output, which holds its
east-bound run, is in it, while the run inside the capturing engine is in
that engine's setup and hold times. The column between the pins gives the
part of the delay on the top's own nets and repeaters.

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at ss, path delay (ns)
     - of it between the pins (ns)
     - Setup slack (ns)
     - Hold at ff, path delay (ns)
     - Hold slack (ns)
   * - dispatcher to u_engine0
     - 1.381
     - 0.515
     - 8.539
     - 0.204
     - 0.310
   * - window, u_engine0 to u_engine1
     - 4.921
     - 0.000
     - 7.035
     - 1.118
     - 0.570
   * - window, u_engine1 to u_engine2
     - 4.922
     - 0.000
     - 7.342
     - 1.118
     - 0.577
   * - window, u_engine2 to u_engine3
     - 4.921
     - 0.000
     - 7.049
     - 1.118
     - 0.612
   * - result, u_engine0 to u_engine1
     - 5.016
     - 0.000
     - 6.762
     - 1.127
     - 0.605
   * - result, u_engine1 to u_engine2
     - 5.017
     - 0.000
     - 7.070
     - 1.127
     - 0.611
   * - result, u_engine2 to u_engine3
     - 5.016
     - 0.000
     - 6.777
     - 1.127
     - 0.647
   * - u_engine3 to the collector
     - 4.763
     - 0.000
     - 7.534
     - 1.102
     - 0.418
   * - collector to the seg_* pins
     - 2.242
     - 1.475
     - 4.283
     - 0.398
     - 0.258

Every channel hop is a straight met3 wire of 21.2 to 22.2 um with no
repeater, and it adds less than 1 ps. What a hop costs lies inside the
engines, up to 1,377 um of wire and five repeaters a bit on the window bus.
Setup slack at ss is at least 6.76 ns on the hops between engines and
4.28 ns on the output hop, so the buses do not limit the clock. The
shortest hold slack at ff is 0.258 ns, on the output hop, where 41 of the 49
port buffers are delay cells.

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
budgets leave every hop several nanoseconds of slack. The delay cells on the
output hop are hold repair's work: at ff the collector's registers take the
clock about 0.25 ns before the registers' mean arrival, from which the
output delays count, and the minimum output delay is zero.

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
the routed netlists of run R05: the top's netlist with the engines' netlists,
with the cells' functional models and no delays. It loads the r-t table over
AHB, clears the stop bit, sends one window to each engine, counts the
register stages between the dispatcher's output register and each station by
tracing the netlists, and measures the latency at the ports. The last hit of
each window reaches ``seg_valid`` 96 cycles later at every engine. A netlist
edited to hold one more register after an engine's result valid makes the
check fail, as it must.
