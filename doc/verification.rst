Verification
============

We verify the design with two self-checking testbenches, one for the top
(``segment_finder_tb``) and one for the hardened partition
(``fit_engine_tb``). Both are written from the specification (Segment finder
specification) and the interface notes (Segment finder interface), and take
their expected data from the reference model through the vector files in
``tests/cases``. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends a run that hangs.

The benches check every output in every cycle, valid or not. ``seg_data`` must
be zero while ``seg_valid`` is low, ``vote_bin`` and ``vote_intercept`` zero
while ``vote_valid`` is low, and ``ahb_hrdata`` zero outside the last cycle of
an OKAY read. A valid or handshake output that is unknown fails the run.

Engine bench
------------

The bench drives ``win_in_*`` and acts as the vote unit and as the result bus
from the west. A window of this engine is applied with target bit 0 every 24
cycles, and a quarter of the gaps are 25 to 64 cycles. With c0 the cycle in
which the window station holds the window, the bench expects:

.. list-table::
   :header-rows: 1

   * - Output or input
     - Cycle
     - Check
   * - ``vote_*``, slot j
     - c0 + 34 + j
     - first, last, valid, bin and intercept against the file; idle in every
       other cycle
   * - ``best_*`` (driven)
     - c0 + 61
     - the file's best line, ``best_valid`` for one cycle
   * - ``res_out_*``
     - c0 + 85
     - the file's segment, or the incoming bus when the window gives none
   * - ``win_out_*``
     - window on ``win_in_*`` + 1
     - windows for other engines pass with the target rotated right by one

Free cycles carry windows for engines 1 to 3 and segments on ``res_in_*``,
which must come out one cycle later. No segment is driven in the cycle before
the engine inserts its own, because that collision never happens in the top.
When the window gives no segment the incoming bus is passed in that cycle.

Top bench
---------

The bench runs ``clk`` at the ``period_ns`` it is given and ``fabric_clk`` at
1.6 times that, 0.07% to 0.35% slow, with a start phase taken from
``seed``. The phase between the clocks therefore sweeps through the whole
period during a run. Inputs change 10% of a period after the rising edge,
``ahb_hwdata`` only at 45% of the first data cycle with junk before it, and
junk stands on the hit lanes and on the AHB address lines whenever they are not
valid.

The AHB master issues transfers back to back, NONSEQ or SEQ, and fills idle
cycles with IDLE, BUSY and unselected transfers. It checks the wait state of
every transfer (``hreadyout`` and ``hresp`` low in D1), the OKAY and the
two-cycle ERROR responses, and a zero-wait OKAY in every other cycle.

The bench rebuilds the stop acknowledge from the interface's description:
the stop bit from the accepted CTRL writes, the core's reset and stop
synchronizers, the three stopped cycles before the acknowledge rises and the
fabric's synchronizer. Every STATUS read in every run must return the
rebuilt acknowledge of D1 or of the address phase. Because both clocks are
simulated without metastability, the rebuilt bit changes in exactly the
cycle in which the design's does.

A stream run loads ``rt_table.hex`` over AHB, reads back a sample of both
tables, clears the stop bit, waits for STATUS to read 0 and plays the hits
file one line per cycle. The segments must match the expect file in order,
and DROPS must read the expected count. The bench also replays the window
builder, queue and dispatcher from the hits alone. Every segment must then
leave exactly 90 cycles after a window left the dispatcher (93 cycles after
the builder took the line), with that window's bunch crossing.

The resets and AHB runs use perpendicular tracks as well: four hits in one
tube, radius 100 on even layers and 155 on odd ones, two hits a cycle. The
first such track of a run gives the reference segment, and the others must
give the same slope and quality, their own position and bunch crossing, 96
cycles after their last hit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review finding
   * - ``case=random``
     - engine: 200 windows against the model, varied gaps, passing traffic
     - S4
   * - ``case=edges``
     - engine: edge windows (D = 0, R near H, nearly touching circles,
       residual rejection, slopes out of range, saturation), every best count
       from 2 to 24 but 23, every layer state of the fit with one to four
       hits, seeds on the edge of a side decision
     - 2, S3, S4
   * - ``test=passthrough,seed=2``
     - engine: a window for another engine in every free cycle, a passing
       segment in 90% of them
     -
   * - ``test=reset,seed=3``
     - engine: ``rst_n`` for 2 cycles while one window is in its slots and
       three are in the fit; nothing of them leaves, and the window in the
       first cycle after the release is processed exactly. A passing window
       and segment stand in both stations when the reset falls, and must
       vanish at once
     -
   * - ``test=workload,case=workload,seed=1``
     - top: full rate and above; prints ``FIGURE cycles_per_window`` and the
       traffic window (``traffic_start_ns``, ``traffic_end_ns``) for power
     -
   * - ``test=stream,case=rate,seed=2``
     - top: four-hit windows every 6 cycles, then noise windows whose
       segment changes when the seed moves by one LSB, 24 for each engine
     -
   * - ``test=stream,case=random_1,seed=3``, ``case=random_2,seed=4``
     - top: random traffic, segments, order, latency and DROPS
     -
   * - ``test=stream,case=wrap,seed=5``
     - top: two laps of the epoch tag per engine, old bins in slots 0, 1 and
       23, with the X-returning bank model
     - 1, 4, S1
   * - ``test=stream,case=samebin,seed=6``
     - top: back-to-back votes to one bin
     - 3, 4, S3
   * - ``test=stream,case=overflow,seed=7``
     - top: bursts past the queue, DROPS
     -
   * - ``test=ahb,case=random_2,seed=8``
     - top: full read-back of both tables, ERROR for unmapped addresses and
       read-only registers with nothing changed, table write then read back
       without idle cycles, stop, run, stop and table writes back to back at
       varied phases, table reads while the core runs the random_2 hits
     - 2, 5 (S5), 6, 11, S2
   * - ``test=resets,seed=9``
     - top: see below
     - 5

The resets run does the following, each reset at its minimum length of two
cycles of its clock:

- ``rst_n`` alone twice while tracks arrive every 8 cycles. Segments due
  before the reset must come out, nothing in flight may come out after it, a
  track whose first hits come one cycle before the first accepting cycle
  (the fifth rising edge after the release) gives nothing, and a track whose
  first hits come in that cycle gives its segment. DROPS reads 0 afterwards.
- The same with ``test_mode`` high. The reset synchronizer is then bypassed,
  so the first accepting cycle is the third rising edge after the release.
- ``ahb_hresetn`` alone in traffic. The stop bit returns to 1, so the tracks
  stop within a few cycles. A CTRL write in the first cycle after the release
  and a read right behind it are served. The acknowledge then returns to 1.
- Both resets, with ``ahb_hresetn`` released first. A table write in the
  first cycle gets ERROR, STATUS reads 1 while the core is in reset, and a
  track after the release of ``rst_n`` gives its segment.
- ``rst_n`` asserted 0 to 11 cycles after a run request, which covers both
  synchronizers and the acknowledge. The handshake must then settle at each
  value of the stop bit.
- ``ahb_hresetn`` asserted in the address phase, D1 and D2 of a table read
  and of a CTRL write, and during the stop request that follows. The outputs
  must be idle after the release, the first transfer is served, table writes
  are refused until the acknowledge has arrived, and a reference track ends
  the run.

Running the benches
-------------------

The file lists ``tb/fit_engine.f`` and ``tb/segment_finder.f`` name the
benches, the RTL folder, the bench's SRAM models in ``tb/models`` and the
kit's cell models. From the project root, with Verilator:

::

   verilator --binary --timing -j 2 -f tb/segment_finder.f --top segment_finder_tb -Mdir build/tb_top
   build/tb_top/Vsegment_finder_tb +test=stream +case=wrap +seed=5 +period_ns=12.5

The README names the same runs for the simulator. ``+vectors=DIR`` reads the
vector files from another folder.

The SRAM models register their inputs at the rising edge, write at the
falling edge and give read data 3 ns after the falling edge, held until the
next read. A read that overlaps a write to its address on the other port
returns X, so a design that used such data would fail.

Not covered
-----------

- Scan shift. ``scan_en`` is tied to 0, and ``test_mode`` is high only in
  the resets run, without a scan shift.
- Metastability. The synchronizers are simulated without it, and the
  outcome of a stop bit change whose acknowledge is in flight is checked only
  for the transfer right after the change, where the old acknowledge is
  certain.
- ``hready`` low from another slave. The bench returns ``ahb_hreadyout`` as
  ``ahb_hready``, so a pending address is only held during the slave's own
  wait states.
- The collision assertion of the result station, which the engine bench
  never provokes.
- A best count of 23. A window of points on one line gives 24 votes, and
  every search of small radii lost its votes in pairs, so the table entry
  for 23 is not reached. The entries for 25 to 31 are excluded from
  coverage, because a window has only 24 slots.

Mutants left
------------

Some mutants survive the runs for reasons that no test at the ports can
change, and some need more traffic than the runs allow:

- The valid bits of engine 0's window and result stations without their
  reset, in the top. The reset reaches every register that they feed in the
  same instant, and after one edge the stations take 0 from their own reset
  inputs. Only the engine bench can see the difference, and its reset run
  does.
- The fit's sum registers loaded in every cycle rather than in their two
  steps. Their inputs change only in steps that no product reads between a
  load and its use, as long as windows come at least 24 cycles apart.
- Bit 20 of the divider's remainder after stage 6, where it feeds stage 7's
  difference. That bit of the difference can be set only for a denominator of
  2^21 or more, which only conjugate tangents of hits four tubes apart
  reach.
- Bit 11 of the Gray drop count stuck in the conversion to binary, and the
  saturation flag stuck at 0. The overflow runs give at most 92 drops, and
  neither this bit nor the saturation of DROPS at 65,535 is reached.
- The stop acknowledge rising one cycle early. The STATUS check accepts the
  value of either of two fabric cycles, which does not resolve two core
  cycles, and no table lookup is in flight in that cycle in any run.
- A vote unit's ``best_valid`` without its reset, and the written-vector
  clear inverted in vote unit 0. The first depends on the random start of
  the register, the second on the random start of the written vector, which
  has no reset; a first window that votes many bins would catch it reliably.

The last sign-off run (R10) gives 26 of 30 mutants caught over all modules
and 17 of 20 in control logic, both at or over the bars; the engine's own
run (R09) gives 29 of 30 and 19 of 20. These survivors are the project's
listed weaknesses until better tests catch them.
