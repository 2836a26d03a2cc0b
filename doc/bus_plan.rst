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
