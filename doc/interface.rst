Segment finder interface
========================

This note gives what is seen at the ports and registers of ``segment_finder``
and ``fit_engine``, fully enough to verify from. Number formats, pipelines and
cycle counts are in the specification (Segment finder specification, sections
Number formats and Data flow).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ``fabric_clk``
     - AHB reset, active low, released synchronously
   * - ``hit_valid``
     - in
     - 2
     - ``clk``
     - one bit per lane
   * - ``hit_data``
     - in
     - 64
     - ``clk``
     - lane 0 in [31:0], lane 1 in [63:32]
   * - ``seg_valid``
     - out
     - 1
     - ``clk``
     - one segment per cycle at most
   * - ``seg_data``
     - out
     - 48
     - ``clk``
     - segment, zero while ``seg_valid`` is low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the core reset synchronizer, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the synchronized core reset; its assertion clears the
       engine's reset registers at once, without a clock edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``win_in_valid``, ``win_in_target``, ``win_in_bx``,
       ``win_in_hit_valid``, ``win_in_tube``, ``win_in_radius``
     - in
     - 1, 4, 12, 4, 32, 32
     - window bus from the west
   * - ``win_out_*``
     - out
     - as above
     - window bus to the east, target rotated right by one
   * - ``res_in_valid``, ``res_in_segment``
     - in
     - 1, 48
     - result bus from the west
   * - ``res_out_valid``, ``res_out_segment``
     - out
     - 1, 48
     - result bus to the east
   * - ``vote_first``, ``vote_last``, ``vote_valid``, ``vote_bin``,
       ``vote_intercept``
     - out
     - 1, 1, 1, 8, 16
     - one tangent slot per cycle to the vote unit
   * - ``best_valid``, ``best_bin``, ``best_count``,
       ``best_intercept_sum``
     - in
     - 1, 8, 5, 24
     - best bin of a window from the vote unit

Every engine output is driven from a register. ``vote_bin`` and
``vote_intercept`` are zero when ``vote_valid`` is low.

Window bus
~~~~~~~~~~

From release 2.0 the ``win_out_*`` data hold the last window while
``win_out_valid`` is low, through ``rst_n`` as well. After power-up they are
unknown until the first window.

Result bus
~~~~~~~~~~

``res_out_valid`` is high in each cycle that carries a segment, the engine's
own or one passed on from ``res_in_*`` one cycle later. From release 2.0,
``res_out_segment`` holds the last segment sent while ``res_out_valid`` is
low, so the bus stays still between segments. A segment whose cycle is cut
short by ``rst_n`` counts as sent.

The segment register has no reset. After power-up ``res_out_segment`` is
unknown until the first segment, and ``rst_n`` leaves it at the last segment
sent before the reset. This needs ``res_in_valid`` to be low while ``rst_n``
is low, which always holds in the top, because engine 0's result inputs are
tied off and every other engine's come from its neighbour in the same reset.

Hits and segments
-----------------

A hit on lane i is taken when ``hit_valid[i]`` is high at a rising edge of
``clk`` while the core runs. The core runs when it is out of reset and its
synchronized copy of the stop bit is 0. Hits presented while the core is
stopped or in reset are ignored, so no hit is accepted while the logic behind
the port is in reset.

A segment is presented for one cycle with ``seg_valid`` high. Segments leave
in the order in which their windows were dispatched, L + 5 = 90 cycles after
the window stood in the dispatcher's output register, whichever engine took
it. A window whose best bin has fewer than two votes gives no segment.

AHB-Lite slave
--------------

Every transfer (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high at a
rising edge) gets exactly one wait state. ``ahb_hsize`` is not decoded, and
SEQ is served as NONSEQ. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - Cycle
     - OKAY transfer
     - ERROR transfer
   * - address phase A
     - a table read address is sampled by port 0 at the end of A
     - same
   * - first data cycle D1
     - ``hreadyout`` 0, ``hresp`` 0; a write takes effect at the end of D1
       (table writes on port 0 of both tables); a register read takes the
       register's value at the end of D1
     - ``hreadyout`` 0, ``hresp`` 0
   * - D2
     - ``hreadyout`` 1, ``hresp`` 0, read data on ``ahb_hrdata``
     - ``hreadyout`` 0, ``hresp`` 1
   * - D3
     -
     - ``hreadyout`` 1, ``hresp`` 1

Outside the data phase of a transfer, and during ``ahb_hresetn``,
``hreadyout`` is 1 and ``hresp`` 0. The error decision is registered at the end of D1, because a refused change
of the stop bit depends on ``ahb_hwdata``, which arrives late in D1.
``ahb_hrdata`` is zero outside the last cycle of an OKAY read.

A write followed at once by a read is served without conflict on port 0. The
write uses port 0 at the end of its D1, while ``hreadyout`` is low, and the
read's address phase completes only in the write's D2, so port 0 samples the
read address one cycle after the write.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - CTRL
     - RW
     - 0x1
     - [0] stop: 1 stops the core's lookups and hit intake
   * - 0x0004
     - STATUS
     - RO
     - 0x0
     - [0] stop acknowledge from the core, as synchronized into the fabric
       domain
   * - 0x0008
     - DROPS
     - RO
     - 0x0
     - [15:0] windows dropped at the full queue, saturating. From
       releases 2.2, 3.1 and 4.2 a read returns a count that the core
       held, as it stood at most four ``fabric_clk`` cycles before the end
       of the read's D1. Only in a burst of drops at two ``fabric_clk``
       edges in a row or more can it return an older count. After
       ``ahb_hresetn`` a read whose address phase falls in one of the
       first three ``fabric_clk`` cycles after the release returns 0
   * - 0x000C
     - ID
     - RO
     - 0x53460002
     - block identifier: [31:16] 0x5346, [15:0] the revision of this
       register interface, 1 in releases 1.0 and 1.1 and 2 from release 1.2
   * - 0x0010
     - QMIN
     - RW
     - 0x0
     - segment quality threshold (from release 1.1): [2:0] minimum hits
       used, [3] drop rejected segments; [31:4] read 0 and are ignored on
       write. Every write is accepted (release 1.1: only while the stop bit
       and the synchronized acknowledge are 1)
   * - 0x1000 to 0x1FFC
     - TABLE_A
     - RW
     -
     - [7:0] radius for drift time ``haddr[11:2]``; a read returns table A
   * - 0x2000 to 0x2FFC
     - TABLE_B
     - RW
     -
     - [7:0] as TABLE_A; a read returns table B

A write to either table range writes the entry of both tables.
``haddr[1:0]`` is ignored at every address. Any other address, and a write
to a read-only register, gets ERROR and changes nothing. Bits that a
register does not list read 0 and are ignored on write.

Release 1.1 added QMIN without changing ID, so software tells release 1.1
from 1.0 only by the response to a QMIN access, which 1.0 answers with
ERROR. Release 1.2 reads ID 0x53460002.

With QMIN unwritten since both resets the block behaves as release 1.0, bit
for bit, apart from a read or write of 0x0010, which release 1.0 answered
with ERROR, and the ID. A read of QMIN returns the value that the next start
after an acknowledged stop takes, which can differ from the threshold in force after a write while
running. A
segment leaves only if its hits used (``seg_data[14:12]``) is at least
QMIN[2:0] and, with QMIN[3] set, its rejected bit (``seg_data[15]``) is 0; a
segment that fails leaves ``seg_valid`` low and ``seg_data`` zero in its
cycle, and one that passes leaves in the same cycle as in release 1.0. The
core judges segments by its own copy of QMIN, which it takes when it starts
(Stop bit and table writes).

Stop bit and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes the stop bit through a two-flop synchronizer. Its acknowledge
is high only once the synchronized stop bit has been high for three cycles,
which covers the lookups still in flight, and it falls in the cycle after the
synchronized stop bit falls, before the first new lookup reaches a table. The
acknowledge reaches the fabric through a two-flop synchronizer whose reset
value is 0.

- A table write is accepted only while the stop bit is 1 and the
  synchronized acknowledge is 1. Otherwise it gets ERROR and neither table
  is written.
- A write to CTRL that would change the stop bit is accepted only while the
  synchronized acknowledge equals the stop bit's present value. Otherwise it
  gets ERROR and the bit keeps its value. A write of the present value is
  always accepted.
- An AHB read of a table while the core runs is allowed; both ports then
  read.
- A write to QMIN is always accepted and changes QMIN, and a read returns
  it (release 1.2). In release 1.1 a QMIN write followed the table write's
  rule, and got ERROR while running or before the acknowledge.
- The core does not read QMIN. A hold register on the fabric side follows
  QMIN only while the stop bit is 1, the synchronized acknowledge is 1 and
  ``ahb_hresetn`` is high, and the core's copy takes the hold register only
  in the first cycle of a run, the cycle in which the core's synchronized
  stop bit falls. A QMIN write therefore takes effect at the first start
  after an acknowledged stop. A write while running, or just after the
  start write while the synchronized acknowledge is still 1, changes QMIN
  but not the running core, and waits for the next stop and start. A write
  after a stop but before its acknowledge is taken by the hold register
  once the acknowledge arrives.
- A segment is judged by the copy in force in the cycle in which it stands
  on engine 3's result bus, one cycle before ``seg_valid``. The stop bit halts only the lookups and the hit intake, and
  windows already taken drain for up to about 150 cycles of ``clk``. If the
  core is started again within that time, the stopped run's last segments
  are judged by the copy taken at that start. To judge every segment of a run by its own
  QMIN, wait 150 cycles of ``clk`` after the acknowledge before the next
  start.

So a stop, run, stop sequence followed by a table write is served in the
order in which each step's acknowledge arrives, and a stale acknowledge can
never admit a write while the core reads.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - votes to one bin in consecutive slots
     - each vote takes the youngest unwritten result of that bin, so the
       count equals the number of votes
   * - a bank read and write of one address at one edge
     - the read data is not used, because the pending result is forwarded
   * - vote of a new window to a bin written by the previous window
     - the forwarded or read word has an old epoch tag and counts as empty
   * - AHB table write while the core runs
     - ERROR, nothing written
   * - AHB table read while the core looks up
     - both served
   * - engine's own segment and a valid segment on the incoming result bus
     - never happens by construction; the own segment wins and an assertion
       fails
   * - window emitted while the queue holds 8 windows
     - dropped and counted in DROPS, even if a window leaves in that cycle
   * - two hits of one layer in one window
     - the second closes the window and opens a new one
   * - two lanes in one cycle
     - lane 0 is taken first
   * - QMIN write while the core runs, or in the cycles after the start
       write while the synchronized acknowledge is still 1
     - OKAY, QMIN changes; the running core keeps its copy, and the next
       start after an acknowledged stop takes the new value (release 1.1:
       ERROR, QMIN unchanged)
   * - QMIN write after a stop, before the synchronized acknowledge is 1
     - OKAY, QMIN changes; the hold register takes it when the acknowledge
       arrives (release 1.1: ERROR)
   * - QMIN write during ``rst_n`` alone
     - OKAY, QMIN changes; with the stop bit at 1 the hold register takes
       it, with the stop bit at 0 the core restarts with the held value
   * - start while the stopped run's segments still drain
     - those segments are judged by the copy taken at that start
   * - ``ahb_hresetn`` asserted in any cycle of a start
     - QMIN clears, but the hold register keeps the value it had at the
       start write until the stop that the reset forces is acknowledged; if
       the core's synchronizer has taken the start, the copy takes that
       value, and never a cleared or mixed one

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - First accepting cycle after release
   * - ``rst_n``
     - 2 cycles of ``clk``
     - core logic and the four engines: open window, queue, dispatcher,
       windows and segments in flight, vote units, drop count, the core's
       copy of QMIN (to 0); the core's stop synchronizer returns to stopped
     - with the stop bit at 0, the hit at the fifth rising edge of ``clk``
       after ``rst_n`` rises (two for the reset synchronizer, two for the
       stop synchronizer)
   * - ``ahb_hresetn``
     - 2 cycles of ``fabric_clk``
     - AHB slave: CTRL (stop = 1), QMIN (0), a transfer in progress, the
       fabric's acknowledge and drop count synchronizers; not the QMIN hold
       register. From releases 2.2, 3.1 and 4.2 the acknowledge
       synchronizer's second stage clears at the first rising edge of
       ``fabric_clk`` in the reset
     - the address phase in the first cycle after the release

A reset of one domain alone leaves the other running. After ``rst_n`` alone
the core is stopped until its synchronizer has taken the fabric's stop bit,
and the acknowledge reads 1 while the core is in reset. After
``ahb_hresetn`` alone the stop bit is 1, so the core stops within a few
cycles, and table writes are refused until the core's acknowledge has
arrived. Table contents are kept through both resets. From releases 2.2,
3.1 and 4.2 a table write that ``ahb_hresetn`` cuts in its D1 still takes
effect at the end of D1, one cut in its address phase does not, and no
other entry changes.

The QMIN threshold under each reset: during ``ahb_hresetn`` the slave takes
no transfer, so no write reaches QMIN. After ``ahb_hresetn`` alone QMIN reads
0, but the core's copy keeps the value it took at the last start until the
next start loads the new one. After ``rst_n`` alone QMIN and the hold
register keep their values; the copy is 0 while the core is in reset, and
with the stop bit at 0 the core starts as it leaves reset and the copy takes
the hold register, not a QMIN written since the last start. ID reads
0x53460002 after either reset (release 1.2). After both, QMIN and the copy are 0. The specification
tables every case (Segment quality threshold).

In ``test_mode`` the core reset synchronizer is bypassed and ``rst_n`` resets
the core directly.

Edges of ``clk`` are counted as the block's registers see them, up to about
4.5 ns after the pin at ss (Clocks and resets, in the integration notes). At
the pins the count above holds for a release of ``rst_n`` between a falling
edge of ``clk`` and the next rising edge. A release in the first half of a
cycle can be taken one edge earlier.
