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
while ``vote_valid`` is low, ``res_out_segment`` must hold the last segment
sent while ``res_out_valid`` is low, and ``ahb_hrdata`` must be zero outside
the last cycle of an OKAY read. A valid or handshake output that is unknown
fails the run.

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
   * - ``res_out_segment``
     - every cycle with ``res_out_valid`` low
     - the last segment sent, from the first segment of the run on, in reset
       cycles too
   * - ``win_out_*``
     - window on ``win_in_*`` + 1
     - windows for other engines pass with the target rotated right by one

Free cycles carry windows for engines 1 to 3 and segments on ``res_in_*``,
which must come out one cycle later. No segment is driven in the cycle before
the engine inserts its own, because that collision never happens in the top.
When the window gives no segment the incoming bus is passed in that cycle.

The result station's segment register has no reset, so the check of the idle
result bus starts with the first segment of a run (Segment finder interface,
section Result bus). The segment that the reset run cuts short counts as
sent. The bench drives ``res_in_segment`` to zero while ``res_in_valid`` is
low, so a station that loads its register in every cycle shows zeros between
segments and fails every run.

The collision run (``test=collision``) drives exactly that case. For each of
the first eight windows that give a segment, a passing segment stands on
``res_in_*`` in the cycle in which the engine inserts its own. The own segment
must win, so every check of the bench is met, and the result station's
collision assertion must fail. The run is kept out of the sign-off set.
``make ci-collision-bad`` runs it in the simulator and passes only when the
run exits non-zero, the simulator reports the failed assertion in the result
station and the bench's last line is ``BENCH PASS``. CI runs it after the
source checks. On the frozen RTL the assertion fails seven times, once for
each of the seven windows among the first eight that give a segment.

Top bench
---------

The bench runs ``clk`` at the ``period_ns`` it is given and ``fabric_clk`` at
its own ``fabric_period_ns`` (release 4.1; 1.6 times ``period_ns`` when the
option is not given), 0.07% to 0.35% slow, with a start phase taken from
``seed``. The phase between the clocks therefore sweeps through the whole
period during a run. Inputs change 10% of a period after the rising edge,
``ahb_hwdata`` only at 45% of the first data cycle with junk before it, and
junk stands on the hit lanes and on the AHB address lines whenever they are not
valid.

The AHB master issues transfers back to back, NONSEQ or SEQ, and fills idle
cycles with IDLE, BUSY and unselected transfers. An address phase stays on
the bus unchanged until HREADY takes it. The master checks the wait state of
every transfer (``hreadyout`` and ``hresp`` low in D1), the OKAY and the
two-cycle ERROR responses, and a zero-wait OKAY in every other cycle.

A second slave sits on the same AHB-Lite bus. It has its own select, draws 0
to 3 wait states for each transfer, holds 16 words of its own read data and
gives the two-cycle ERROR for a write to its last word. HREADY, HRESP and
HRDATA come from the slave of the data phase, or from a default slave with a
zero-wait OKAY when no slave was selected, and ``ahb_hready`` is that
multiplexed HREADY. The block therefore sees HREADY low while the other
slave waits, with its own next address phase pending on the bus. The master
checks the other slave's responses and read data as well. Transfers to the
other slave are interleaved with the block's as follows:

- before 20% of the block's transfers in the table load and the table checks
  of every run;
- before every transfer of the block in one section of the ahb run, 12 rounds
  of table reads and writes, register reads, a refused write and CTRL;
- before 30% of the table reads that the ahb run makes while the core runs.

Three assertions of the bench hold at every edge of ``fabric_clk`` outside
the AHB reset:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``block_takes_address_phase``
     - ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high are followed by
       D1 (``ahb_hreadyout`` and ``ahb_hresp`` low)
   * - ``block_waits_for_hready``
     - D1 follows only such an address phase, so the block never takes an
       address phase with HREADY low
   * - ``block_idle_in_other_data_phase``
     - during a data phase of the other slave the block gives
       ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` zero

The frozen RTL meets all three in every run. ``make ci-hready-bad`` copies
the RTL, removes ``ahb_hready`` from the slave's transfer decode with the
script in ``tests/cases/hready``, and runs the ahb run on the copy in the
simulator. It passes only when ``block_waits_for_hready`` fails, which it
does in the first table load. CI runs it after the source checks.

The bench rebuilds the stop acknowledge from the interface's description:
the stop bit from the accepted CTRL writes, the core's reset and stop
synchronizers, the three stopped cycles before the acknowledge rises and the
fabric's synchronizer. Every STATUS read in every run must return the
rebuilt acknowledge of D1 or of the address phase. Because both clocks are
simulated without metastability, the rebuilt bit changes in exactly the
cycle in which the design's does.

The bench rebuilds the segment quality threshold in the same way. From
release 1.2 QMIN takes every write and clears with ``ahb_hresetn``. The hold
register follows QMIN at every fabric edge with the stop bit, the acknowledge
and ``ahb_hresetn`` high, and the core's copy takes the hold register in the
first cycle of a run and clears with the core reset. Every QMIN read in every
run must return the rebuilt QMIN of its D1, and every QMIN write must get
OKAY. The bench logs the rebuilt copy in every core cycle, so that a segment
can be judged by the copy in force in the cycle in which it stands on engine
3's result bus, one cycle before ``seg_valid``. Where a sequence has a
known outcome, the probe must also meet the copy that the specification gives for it, which checks the rebuilt copy as
well. The bench expects ID 0x53460002 in every run.

The ahb run also places transfers at both edges of the synchronized
acknowledge. The bench follows the rebuilt synchronizers and the core edges
up to the next fabric edge, and issues the transfer whose D1 is the first to
see the new value, or the last to see the old one. At the falling edge this
transfer is a CTRL write of stop = 1, at the rising edge a table write, and
the first must be accepted while the last must be refused. A core edge within
0.5 ns of the fabric edge is passed over, because the order of the two is then
not certain. Of the 16 rounds of ``test=ahb,case=random_2,seed=8`` each edge
gives 8 first transfers, and the falling edge 7 last ones and the rising edge
3, as the run prints. These counts moved from 4 and 8 in R14 because the QMIN
transfers before this section shift its phases.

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
       hits, seeds on the edge of a side decision, conjugate tangents of hits
       four tubes apart whose slope division keeps a remainder of 2^21 or more
       in stage 7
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
       vanish at once, with the cut segment left on ``res_out_segment``
     -
   * - ``test=workload,case=workload,seed=1``
     - top: full rate and above; prints ``FIGURE cycles_per_window`` and the
       traffic window (``traffic_start_ns``, ``traffic_end_ns``) for power.
       The throughput is taken over whole rounds of the four engines, from
       the first segment to the last one whose distance from the first is a
       multiple of four, divided by that distance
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
     - top: full read-back of both tables, QMIN read and written at 0x0010
       and at its byte addresses with bits [31:4] ignored, ERROR for unmapped
       addresses (0x0014 the first) and read-only registers with nothing
       changed, table write then read back without idle cycles, transfers to
       both slaves back to back with QMIN among them, the stop bit and table
       writes at both edges of the acknowledge, stop, run, stop and table and
       QMIN writes back to back at varied phases, table reads while the core
       runs the random_2 hits, and every single-bit alias of 0x0010 (ERROR
       and QMIN unchanged at the unmapped ones, table entry 4 at 0x1010 and
       0x2010)
     - 2, 5 (S5), 6, 11, S2, N1
   * - ``test=resets,seed=9``
     - top: see below
     - 5
   * - ``test=restart,case=restart,seed=11``
     - top: clk started after a test-mode reset, then the scattered window as
       engine 0's first window before and after a core reset, see below
     - 1, S1
   * - ``test=qmin,case=quality,seed=12``
     - top: the segment quality threshold, every QMIN value, writes while
       running and before the acknowledge, a write swept across the
       acknowledge, writes behind the start write, a restart inside the
       drain, a fabric reset in every cycle of a start, each reset in
       traffic, short pulses of each reset and writes in a core reset, see
       below
     - Q1, Q2
   * - ``test=drops,seed=10``
     - top: floods of three-hit windows, DROPS read at 1,041, 2,681, 6,873
       and 65,535, see below
     -
   * - ``test=collision``
     - engine, outside the sign-off set: a passing segment in every insertion
       cycle; must fail on the collision assertion
     -

The resets run does the following. Up to the short pulses at its end, each
reset lasts its minimum length of two cycles of its clock.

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
  must be idle after the release, the first transfer is served, and table
  writes are refused until the acknowledge has arrived.
- Short pulses of ``rst_n`` (release 2.1), each asserted and released
  between two edges of ``clk``, while a track arrives every 8 cycles, so
  that every engine holds windows in flight. 32 pulses are played 137 cycles
  apart, first in functional mode and then in test mode, where the core's
  reset meets no edge at all. 137 is 9 modulo the 32-cycle round of the
  engines and 1 modulo the track spacing, so the pulses fall in every phase
  of every engine's windows, and 4 of each 32 cut a segment on the ``seg_*``
  pins. The assertion moves from 0.2 to 0.7 of the cycle, and the release
  comes at 0.85. The segment and AHB outputs must be idle 0.05 cycles after
  the assertion, before the next edge. A track must give its segment if the
  segment leaves before the pulse or if its first hits come in the first
  accepting cycle or later (the fifth rising edge after the release, the
  third in test mode), and nothing otherwise. CTRL, DROPS, QMIN, ID and the
  acknowledge are read after each set, and a reference track ends the run.

The short pulses are shorter than the minimum that the interface notes give.
The core's reset is asserted asynchronously, and in functional mode the
reset synchronizer stretches any pulse to two edges of ``clk``, so the block
must then behave as after a reset of the minimum length. In test mode the
pulse clears the core without a clock edge, as at the start of the restart
run, and a register without its reset keeps its value into the next cycle.
A copy of the RTL whose reset synchronizer is asserted only at an edge of
``clk`` fails the run at the first pulse that cuts a segment, because
``seg_valid`` stays high after the assertion.

The restart run starts in test mode with ``clk`` held low. ``rst_n`` is
asserted and released, the tables are loaded, and only then does ``clk``
start, so the core's reset acts without a clock edge and a register that lacks
its reset keeps its start value into the first cycles. No segment may leave
in the 160 cycles that follow without hits. Test mode is then left, and the
restart case is played twice with a core reset of two cycles between the
halves. Each half starts with the same scattered window, whose 20 votes fall
in 20 bins of their own, as the first window of engine 0. It must give no
segment either time. The reset clears neither the bank nor the written
vector, so after it every bin of that window holds a count of 1 with the
first epoch's tag and is marked as written. Only the clear of the written
vector when slot 0 of the epoch-0 window is in stage C keeps these counts
out. Engine 0 takes no other window before the reset, so no later epoch
overwrites the tags.

The drops run floods the queue with three-hit windows of one perpendicular
track, a new bunch crossing every one and a half cycles, so that the builder
emits two windows every three cycles and the engines take one every six.
Four floods are played with idle time between them, and DROPS is read after
each. The bench takes the expected count from its replay of the builder,
queue and dispatcher, and sizes each flood so that the count is odd at every
read before it saturates. The reads fall at 1,041 (Gray bit 11 low), 2,681
(high, past 2,048), 6,873 (low again) and 65,535 after about 66,900 drops in
all. Every dispatched window must give the same segment but for its bunch
crossing, 90 cycles after it left the dispatcher.

The QMIN run plays the quality case. Its windows come in groups of four, one
for each quality that can reach the collector: four hits, three hits, three
hits after a rejection and two hits after a rejection. Every window gives a
segment, and its line in the expect file carries the QMIN values at which the
model passes it. A segment must leave exactly 90 cycles after its window left
the dispatcher if the model passes it at the copy in force when it reaches
the collector, and nothing may leave otherwise. ``seg_data`` must then stay
zero, as in every cycle without ``seg_valid``. The first group alone, 24
lines, is the probe. Its four qualities tell apart the copies that the run
uses (0, 3, 4 and 8), so the bench learns which copy the core holds from the
segments alone. The run does the following, with the counts that it printed
in run R19:

- Every QMIN value from 0 to 15 on the whole case, each written while the
  core is stopped and acknowledged and taken at the next start. All 32
  segments pass at 0 to 2, 24 at 3, 16 at 8 to 11, 8 at 4 and 12, and none
  at 5 to 7 and 13 to 15, each in the cycle in which it leaves at QMIN 0.
- A QMIN write of 4 while the core runs with copy 3. It gets OKAY and QMIN
  reads 4, but the probe that follows still meets 3, and only the probe
  after the next stop and start meets 4. A write of 8 right behind a stop
  write, whose D1 must see the acknowledge at 0, gets OKAY as well, and the
  hold register takes it once the acknowledge is 1, so the next start loads
  8.
- A QMIN write placed 0 to 13 fabric cycles after a stop write, in two
  passes, so that it falls before, in and after the cycle in which the
  synchronized acknowledge rises. Every write must get OKAY and change QMIN,
  and the next start must load it. Of the 28 writes 9 have their D1 before
  the acknowledge and 19 after it. The D1 of one write is the first cycle
  with the acknowledge at 1, and that of three the last cycle with it at 0.
- A QMIN write of 8 right before the start write, and one in each fabric
  cycle behind it until the synchronized acknowledge has fallen, in two
  passes. The hold register holds 3 or 4 beforehand. The write before the
  start write reaches the hold register while the stop bit is still 1, so
  its run must meet 8. The later writes find the stop bit at 0, so their runs
  must meet the held value although QMIN reads 8. The first of them has its
  D1 two cycles after that of the start write, since the start write's D2
  lies between, and the sweep ends with the first D1 that sees the
  acknowledge at 0. In each pass three writes met the acknowledge still at 1.
  With the stop term gone from the hold register's enable, the hold register
  takes these writes but the copy has already loaded the held value, so only
  ``qmin_hold_still`` shows it here.
- Review finding Q2. Run A with QMIN 0 plays the whole case and is stopped
  right after its last hit. QMIN 4 is written once the stop is acknowledged
  and the core is started at once, so 19 segments of run A meet QMIN 0 and 13
  meet QMIN 4, which suppresses 10 of them. Before that, the same stop
  without a start leaves every segment of the run to the old copy although
  QMIN has changed, and the next start takes the new value.
- Review finding Q1. The copy holds 8 and the hold register 3 or 4, with the
  probe in flight, when ``ahb_hresetn`` is asserted for two cycles in the
  address phase of the start write, in its D1 or in one of the 8 fabric
  cycles after it, 10% into the cycle. QMIN must read 0 in the first cycle
  after the release, and the probe must meet 8 if the core did not take the
  start and the held value if it did, never 0 or a mix. The core kept 8 at
  offsets 0 to 2 and took the held value from offset 3 on. At offset 2 the
  stop bit was low for 2 ns before the reset set it again, and no core edge
  fell within them. The sequences before this one now take longer, so the
  clocks meet it at another phase than in the 1.1 bench, where a core edge
  fell within those 2 ns and the core took the start at offset 2.
- ``rst_n`` alone while the core runs and while it is stopped, ``ahb_hresetn``
  alone and both resets, each with the probe in flight, an AHB access to
  QMIN in the first cycle after the release, the ID read right behind it,
  and a probe after the next start. The core reset clears the segments in
  flight, and the fabric reset lets them drain under the old copy. The next
  start takes the held value after ``rst_n`` alone and 0 after
  ``ahb_hresetn`` alone. With both resets a QMIN write of 5 in the first
  cycle gets OKAY before the acknowledge has arrived, and the next start
  loads 5, which passes no segment of the probe.
- A QMIN write while ``rst_n`` is low, once the core's acknowledge of 1 in
  reset has reached the fabric, with the stop bit at 0 and at 1. With the
  stop bit at 0 the core runs with copy 3 and the probe in flight, the write
  of 4 finds the acknowledge at 1 but the stop bit at 0, and the core starts
  again as it leaves reset with the held 3. The probe must meet 3, and the
  one after the next stop and start 4. With the stop bit at 1 the hold
  register takes the write of 8, and the next start loads it. The reset is
  held for the write, 8 and 7 core cycles. This sequence is the one that
  shows the stop term of the hold register's enable at the ports.
- Short pulses (release 2.1), each asserted and released between two edges
  of its clock, with the probe in flight. After ``rst_n`` alone, in
  functional and in test mode, the probe is lost and the core starts again
  with the held 3. After ``ahb_hresetn`` alone QMIN reads 0 in the first
  cycle, the probe drains under the copy of 3 and the next start takes 0.
  After both, the probe is lost, and a QMIN write of 5 in the first fabric
  cycle is taken at the next start.
- The ID reads 0x53460002 after each fabric reset of the Q1 sweep as well.

We gave QMIN a run of its own rather than extending the resets and restart
runs. Its sequences share one case and the rebuilt copy, the other runs keep
their timing and figures, and the bad case and the mutant check below need
only this run and the ahb run. The bench now has 12 runs, the most that
sign-off takes. All 12 took 4.3 s of simulation, against 3.2 s in the 1.1
bench, with the QMIN run at 0.45 s and the drops run at 2.29 s, in a run of
the bench alone before the ahb run took the aliases of QMIN (design review,
N1).

The AHB slave asserts, in ``qmin_hold_still``, that the hold register does
not change at a fabric edge unless the stop bit and the synchronized
acknowledge were both 1. That covers the time from the write that clears the
stop bit to the acknowledge of the next stop, a fabric reset between them
included. The assertion waits for the reset, as the collision assertion
does. ``make ci-qmin-hold-bad`` copies the RTL, takes the acknowledge out of
the hold register's enable with the script in ``tests/cases/qmin_hold`` and
runs the QMIN run on the copy in the simulator. It passes only when
``qmin_hold_still`` fails. That hold register takes QMIN as soon as the stop
bit is 1, so the assertion fails 32 times in the run (30 before the short
pulses of release 2.1): after releases of ``ahb_hresetn``, at QMIN writes
between a stop write and its acknowledge, and at stops that follow a write
made while running. No port shows this bug,
because a start needs the acknowledge, by which time the correct hold
register has taken QMIN too. CI runs it after the source checks.

Running the benches
-------------------

The file lists ``tb/fit_engine.f`` and ``tb/segment_finder.f`` name the
benches, the RTL folder, the bench's SRAM models in ``tb/models`` and the
kit's cell models. From the project root, with Verilator:

::

   verilator --binary --timing -j 2 -f tb/segment_finder.f --top segment_finder_tb -Mdir build/tb_top
   build/tb_top/Vsegment_finder_tb +test=stream +case=wrap +seed=5 +period_ns=12.5

The team's simulator runs the same benches through the make include in
``tools/`` (Team tools, Steps). ``+vectors=DIR`` reads the vector files
from another folder.

The SRAM models register their inputs at the rising edge, write at the
falling edge and give read data 3 ns after the falling edge, held until the
next read. A read that overlaps a write to its address on the other port
returns X, so a design that used such data would fail.

Not covered
-----------

- Scan shift. ``scan_en`` is tied to 0, and ``test_mode`` is high only in
  the resets, restart and QMIN runs, without a scan shift.
- Metastability. The synchronizers are simulated without it, and the
  outcome of a stop bit change whose acknowledge is in flight is checked only
  for the transfer right after the change, where the old acknowledge is
  certain.
- Transfers of the other slave that end in ERROR while the block's next
  address phase waits on the bus are followed by that address phase; the
  master never cancels it.
- The reset term of the QMIN hold register's enable. The acknowledge
  synchronizer is cleared by the same reset, so the enable is already closed
  at every edge of ``fabric_clk`` while ``ahb_hresetn`` is low, and a pulse
  between two edges meets no edge at all. The term matters only for a reset
  that falls on the edge itself, where the outcome is a question of recovery
  timing, which a simulation without delays does not show. Release 2.1 tried
  it with short pulses of ``ahb_hresetn`` alone, of both resets and of
  ``rst_n`` alone, each with the probe in flight, and with every run of the
  bench. The mutant survived all of them, and it stays the bad case of the
  QMIN mutant check.
- The reset value of the QMIN copy. Every core reset also clears the windows
  and segments in flight, and the core takes hits only after a start, which
  loads the copy. No segment can therefore reach the collector while the
  copy holds its reset value, whatever the order of the resets. In release
  2.1 copies that reset to 5 or to 8, which would suppress all or half of
  the probe, survived every run of the bench, the short pulses included.
  Up to release 1.1 the stop bit in the hold register's enable was listed
  here as well. From release 1.2 a write can change QMIN while the stop bit
  is 0 and the acknowledge 1, and the QMIN run shows that term at the
  ports.
- A fabric reset at other points of a cycle than 10% after the edge, and a
  stop pulse shorter than a core cycle meeting a metastable synchronizer.
- A best count of 23. A window of points on one line gives 24 votes, and
  every search of small radii lost its votes in pairs, so the table entry
  for 23 is not reached. The entries for 25 to 31 are excluded from
  coverage, because a window has only 24 slots.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The figures below come from the whole sign-off of
both levels in run R16 (release 1.1); the top's equal those of the bench's
own run of the design, bench, coverage and mutant checks on the same
sources.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run
     - Before (run)
   * - ``segment_finder``
     - 29 of 30, one more proved equivalent
     - 20 of 20, one more set aside by rule and redrawn
     - R16
     - 29 of 30, 20 of 20 (R14); 26 of 30, 17 of 20 (R10)
   * - ``fit_engine``
     - 30 of 30
     - 19 of 20, three more proved equivalent
     - R16
     - 30 of 30, 19 of 20 (R14); 29 of 30, 19 of 20 (R09)

The same runs give line and branch coverage of 95.0% and 92.2% at the top
(94.8% and 91.9% in R14) and 99.9% and 99.8% in the engine. The bench of
release 1.2 gives the same scores, coverage and survivors in run R19: top
29 of 30 (one more proved equivalent) and 20 of 20, line and branch coverage
95.0% and 92.2%; engine 30 of 30 and 19 of 20. The engine's sources did not
change, so its run only confirms its figures. None of the 30 mutants drawn at the top falls in the QMIN logic,
which the check below covers. A draw with ``--seed 2`` on the 1.1 sources
put three there (the start pulse's history stuck at 1, bit 2 of the copy
stuck at 0 in the compare, the hold register's enable inverted), and the
QMIN run caught all three. That draw scored 27 of 30 and 19 of 20, with its
survivors in the vote units, the hit input and a clock gate.

QMIN mutants
~~~~~~~~~~~~

``make check-qmin-mutants`` plants 34 bugs in the QMIN logic and the ID, one
line each, with the scripts in ``tests/cases/qmin_mutants``. They touch the
decode, the refusal, the register and its reset, the hold register's enable
and data, the read multiplexer, the start pulse, the collector's copy,
compare, rejected bit and send, and the ID. For each bug the check copies the
RTL, applies the script, which must change exactly one line, and runs the
QMIN run and then the ahb run in the simulator. Every bug must fail one of
them, both runs must pass on the copy without a bug, and the check fails and
names every survivor. ``make check-qmin-mutants-bad`` gives it a change that
no run can see, the hold register's enable without its reset term, and passes
only when the check fails and names it. That term is still unseen in release
1.2, because the acknowledge synchronizer is cleared by the same reset and
closes the enable first, and the new sequences do not change that. Nor do
the short pulses of release 2.1 (Not covered).

For release 1.2 we dropped two mutants and added eight. A QMIN write that is
never refused is now the RTL itself. A refused QMIN write that still changes
QMIN is now equivalent, because no QMIN write is refused: ``access_bad`` is 0
at 0x0010, and a refused change of the stop bit needs CTRL. The new mutants
are the hold register's enable without its stop term, release 1.1's
refusal term for QMIN and each of its halves (refused while running, refused
before the acknowledge), a write while running that gets OKAY but leaves
QMIN unchanged, and ID values of 0x53460001 (release 1.1), 0x53460000 and
0x53470002. A reading of the change found that a QMIN decode ignoring one
address bit passed both runs for 11 of the 12 bits, which in release 1.2
would let an alias write QMIN at any time (design review, N1). The ahb run
now writes and reads every single-bit alias, and three of those decodes
(bits 3, 9 and 12) joined the mutants.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Caught by
   * - 34 of 34
     - 30 by ``test=qmin,case=quality,seed=12``, among them the hold
       register's enable without the acknowledge by ``qmin_hold_still``
       alone; QMIN decoded at both 0x0010 and 0x0014, and the three alias
       decodes, by ``test=ahb,case=random_2,seed=8``

The hold register's enable is caught as follows in the QMIN run:

.. list-table::
   :header-rows: 1

   * - Enable
     - Ports
     - ``qmin_hold_still``
   * - without the acknowledge
     - not seen, since a start needs the acknowledge
     - fails 32 times (30 before release 2.1)
   * - stop bit or acknowledge
     - the probe after the write in ``rst_n`` with the stop bit at 0 meets
       4, not the held 3
     - fails 32 times (30 before release 2.1)
   * - without the stop bit
     - as above
     - fails 5 times, 4 of them at the writes behind the start write
   * - without ``ahb_hresetn``
     - not seen
     - never fails; this is the bad case

Mutants that survived the earlier runs are caught as follows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - How
   * - written-vector clear inverted in vote unit 0
     - ``test=restart``
     - the scattered window after the core reset reads its own counts of
       before the reset and gives a segment; this does not depend on the
       start state
   * - Gray bit 11 of the drop count stuck at 1 in the conversion to binary
     - ``test=drops``
     - DROPS reads 32 too many at an odd count while Gray bit 11 is low
       (1,041)
   * - saturation flag of the drop count stuck at 0
     - ``test=drops``
     - the count wraps past 65,535
   * - ``stop_sync & stop_history[0]`` stuck at 1 in the stop acknowledge
     - ``test=ahb,case=random_2,seed=8``
     - the acknowledge falls two core cycles late, so the first CTRL write of
       stop = 1 that must be accepted at the falling edge gets ERROR
   * - a vote unit's ``best_valid`` without its reset (vote unit 2 drawn)
     - ``test=restart``
     - held through the reset without a clock edge, the start value 1 starts
       a fit and a segment leaves without hits
   * - engine 0's result station valid without its reset
     - ``test=restart``
     - held in the same way, the start value passes a segment down the bus
   * - bit 20 of the divider's remainder after stage 6 stuck at 0 where stage
       7 keeps the doubled remainder
     - ``case=edges``
     - the division windows change a vote

The two mutants without reset that ``test=restart`` catches show only
because its reset has no clock edge, and only from a start state in which
the register is 1. The sign-off command starts its mutant runs from all ones.
From a start of zeros, or with a reset that meets the rules below, they
cannot be seen at the ports.

Survivors
~~~~~~~~~

- The valid bit of engine 0's window station without its reset, in the top
  (R14, mutant 13). A reset of ``rst_n`` lasts at least two cycles
  of ``clk`` (Segment finder interface, section Resets), and the core reset is
  released through the reset synchronizer, or in test mode directly
  (Segment finder specification, section Clocks, modes and resets). The
  register that feeds the station is reset in the same instant, so after one
  edge of the reset the station takes 0. Even from the restart run's start
  without a clock edge the mutant stays hidden, because the station's target
  register keeps its reset: a valid bit left over carries target 0, which no
  engine takes, and engine 3's window output is left open. The engine bench
  sees ``win_out_valid`` directly, and its reset run checks it. The short
  pulses of release 2.1 meet the bit in every phase of engine 0's windows,
  in test mode without a clock edge, and the mutant survives them (R25). The
  valid left over is cleared at the next edge, and engines 1 to 3 pass it on
  with target 0 untaken, so no port can tell.
- ``vote_first`` of engine 3's tangent unit without its reset (R23, mutant
  109). After a reset without a clock edge that falls while the bit is 1,
  vote unit 3 sees a first slot without votes. That slot takes epoch 0 and
  clears the written vector, so the first real window takes epoch 1 and every
  later one an epoch one later than without the mutant. The written vector is
  still cleared once in every lap of eight epochs before any vote of the lap,
  and a bin counts only when it was written in the current epoch of the
  current lap, so the counts, the best bin and every segment are the same. In
  functional mode the reset synchronizer gives the reset two edges, at which
  the bit takes 0 from the reset tangent pipeline. The short pulses of
  release 2.1 meet the bit in every phase of engine 3's windows, and the
  mutant survives them (R25).
- The second stage of the drop count's synchronizer for bit 7 without its
  reset, in releases 2.2, 3.1 and 4.2 (R36, mutant 12). ``ahb_hresetn``
  lasts at least two cycles of ``fabric_clk``, and the first stage is reset,
  so at the reset's first edge the second stage takes 0. The word taken for
  DROPS needs two equal samples in a row and is reset as well, so the
  unknown sample before that edge never reaches a read. The reset race
  bench's DROPS and table tests pass on a copy of the RTL in which no drop
  synchronizer's second stage has a reset.
- The fit's sum registers loaded in every cycle rather than in their two
  steps (R14, mutant 96). Their inputs change only in steps that
  no product reads between a load and its use, as long as an engine takes a
  window at least 24 cycles after its previous one (Segment finder
  specification, sections Dispatcher and Data flow of the engine). Every bench
  run keeps to that rule, so no run can show the difference.

These survivors are the project's listed weaknesses. The three without
reset differ from the design only in a state that no port shows, so no test
of the top can catch them. The result station's valid is argued in the same way as
the window station's for resets that meet the rules, and the restart run
catches it from a start of ones.

Release 2.0
-----------

From release 2.0 the bench, its data and the bench runs are locked: 2.0's
patch changes none of them, and the copy step refuses a patch that does
(``make ci-release-bench-bad`` shows it refusing). What 2.0 adds is shown
with the locked bench, the sign-off command's checks and one proof of our
own (run R23):

- Every bench run passes on 2.0's RTL, and on its synthesized and final
  netlists from three random starts and from all ones, at both levels.
  ``equiv`` and ``rtl`` pass at both levels.
- Coverage: engine 99.9% of lines and 99.8% of branches, top 95.0% and
  91.8%.
- Mutants: engine 29 of 30 and 20 of 20, top 29 of 30 and 19 of 20. The
  engine's survivor loads the result station's segment register in every
  cycle, as release 1.2 did; it changes ``res_out_segment`` only while
  ``res_out_valid`` is low, which the bench does not judge. The top's are
  the window station's valid without reset, listed above since R14, and
  ``vote_first`` of engine 3 without reset, drawn now that the new gate
  enables widen the control logic. Neither register changed from 1.2, and
  both show only with a reset that meets no clock edge, which the interface
  notes exclude. The bench is locked, so they stay as listed weaknesses.
- ``make check-equivalence-previous`` proves 2.0's synthesized netlists
  equal to release 1.2's RTL register by register, with each clock gate
  read as the enable of its flops and ``scan_en`` and ``test_mode`` held at
  0. At the top all 3,440 flops are compared. In the engine the 2,830 flops
  whose gates follow a live or valid bit (listed in R22 before the change,
  and in ``flow/fit_engine/proof_cut.txt``) take their gate's clock input in
  the checked copy of the netlist, so their data are compared and the cycles
  in which they hold are not; the other 1,473 flops are compared in full.
  A copy with the enable of the line fit's threshold gate tied high fails
  the proof and names the registers, and a list that names a register which
  held before, one that is not gated now, one gated in 1.2 already or one
  that does not exist is refused (``ci-equivalence-previous-bad``).
- The engine's RTL X-check is a listed miss. The X-check bench drives
  ``win_in_valid`` in the same step as the clock edge, so the window
  station's valid flop takes the new value while its clock gate has
  already closed, and the station hands on data that were never loaded.
  In silicon, and in the netlist X-check, the edge comes first, and the
  netlist check passes. ``check-xcheck-rtl-listed`` runs it and fails
  unless the miss is exactly that one. Release 2.1 closes it.

Not covered in 2.0: the cycles in which the 2,830 listed flops an engine
hold rest on the bench alone, and the bench compares window and result data
only while their valid bit is set.

Release 2.1
-----------

Release 2.1 keeps 2.0's RTL and layouts. It changes the benches, the X-check
bench, the release checks that run them, the interface notes and these
notes, and the figures below come from its sign-off (run R25).

- X-check race. The X-check bench raised ``win_in_valid`` in the same step as
  the clock edge, so in the RTL the window station's valid flop took the new
  value after its clock gate had closed, and the engine's RTL X-check failed
  on 2.0's RTL:

  ::

     X on vote_valid in cycle 335 after the resets acted (4217.5 ns)
     XCHECK FAIL: 1 findings
     reset x-check: FAIL: fit_engine RTL (simulator exit 1)

  Every input of the X-check bench now changes 10% of a period after the
  edge, as in the benches, and the engine's result is sampled at the same
  point. The RTL X-check passes at both levels, and so does the netlist
  X-check on 2.0's synthesized and final netlists of both levels.
  ``check-xcheck-bad`` and ``check-xcheck-rtl-bad`` still fail as they must.
  The release checks run ``check-xcheck-rtl`` in place of the listed rule,
  and ``check-xcheck-rtl-engine-bad`` takes the reset off the engine's slot
  counter in a copy of the RTL, on which the engine's RTL X-check must fail.
- Result bus. The engine's survivor of R23 loaded the result station's
  segment register in every cycle. The interface notes now state what
  ``res_out_segment`` holds while ``res_out_valid`` is low (Segment finder
  interface, section Result bus), and the engine bench checks it in every
  cycle, so that mutant fails every engine run. The engines at the top pass
  segments along the same stations, and the top bench still passes, since
  the collector gives zero on ``seg_data`` between segments.
- Short resets. The resets run and the QMIN run add pulses of each reset
  that are asserted and released between two edges (Runs). They catch
  neither survivor of the top, and the Survivors section gives the reason.
- QMIN terms. Both terms were tried under the short pulses and stay unseen
  (Not covered).

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (release 2.0)
     - R25 (release 2.1)
   * - engine mutants, all modules and control logic
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top mutants, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - engine line and branch coverage
     - 99.9%, 99.8%
     - 99.9%, 99.8%
   * - top line and branch coverage
     - 95.0%, 91.8%
     - 95.0%, 91.8%
   * - engine RTL X-check
     - fails, listed
     - passes

Every bench run of both levels, the new checks included, passes on 2.0's
synthesized and final netlists from three random starts and from all ones.
At the top one more mutant is proved equivalent and one of the control
draw is set aside by rule and redrawn, as in R23. The survivors are the
window station's valid and ``vote_first`` of engine 3, both without their
reset.

By Verilator's own count the 12 top runs take 7.7 s together, against 7.5 s
with 2.0's bench, and 4.9 s of them are the drops run. The resets run grew
from 0.15 to 0.48 s and the QMIN run from 0.53 to 0.55 s. The four engine
runs take under 0.1 s.

Not covered in 2.1: the two survivors of the top, and the data of
``win_out_*`` while ``win_out_valid`` is low, which the bench does not judge.
As in 2.0, the cycles in which the 2,830 listed flops of an engine hold rest
on the bench alone.

Release 3.0
-----------

Release 3.0 has 2.1's RTL and bench byte for byte, which the release copy
script holds a layout release to, so its bench runs, coverage and mutants
give 2.1's figures: engine 30 of 30 and 20 of 20 mutants caught, top 29 of 30
and 19 of 20 with the same two survivors, coverage 99.9% and 99.8% of the
engine's lines and branches and 95.0% and 91.8% of the top's (sign-off run
R27). CI runs them once, in 2.1's copy. On 3.0's own netlists and layouts
run R27 repeats every check that reads them: the bench on the synthesized
and final netlists (sign-off's gatesim), the scan shift of every chain with
and without SDF delays, the RTL and netlist X-checks, the bus latency
simulation (90 cycles from window issue at every engine) and the proof of
both levels' synthesized netlists against release 1.2's RTL. All passed, and
each bad case failed as it must. The scan SDF bad case now keeps the space
that ends an escaped name when it bypasses the lockup latch, since 3.0's
latch takes its data from a register whose name is escaped.

Release 4.0
-----------

Release 4.0 has 2.1's RTL and bench byte for byte. Every run of the top and
engine benches passes the benches' own ``+period_ns=8.333``: sign-off's
bench, gate and mutant runs through the designs' bench runs, the workload
and the engine's passthrough for power, and the project's own bench runs
(the collision, HREADY and QMIN hold bad cases and the QMIN mutant check,
whose ahb run alone takes 8.334 ns, as below).
The release copy script lets a design release change that option in the
designs' bench runs and refuses any other change to them
(``ci-release-period-bad``). The bus latency and X-check benches have no
period option and count cycles only, so they run at 12.5 ns.

The locked top bench sets ``fabric_clk`` to 1.6 times the core period (with
a drift of 0.07 to 0.35% by seed) and has no option for it. At 8.333 ns its
runs toggle ``fabric_clk`` at 13.34 to 13.38 ns, not at the 20 ns of the
design, so the ratio of the clocks stays 1.6 as in 2.1 and the resets in
each cycle of a stop handshake cover 3 to 5 core cycles, as at 80 MHz,
where 20 ns would give 5 to 7. Sign-off's bench check fails on the
``fabric_clk`` item, and its power check refuses the workload for the same
reason, which also leaves the IR drop check without a power figure. The
three items stand in release 4.0's pending list, and the top's sign-off
ends SIGNOFF OPEN. A bench release that gives the fabric clock an option of
its own would close them.

At 8.333 ns the simulator (not sign-off's Verilator) fails one locked bench
run, ``test=ahb,case=random_2,seed=8``: its check that some transfer meets
the falling edge of the synchronized acknowledge as the last one refused is
not reached in 16 rounds (0 of them, against 6 in Verilator). The half
period, 4.1665 ns, lies between the bench's 1 ps time steps, and the
bench's own model of the core edges, which adds the real period, then
drifts from the simulated edges. At 8.332 and 8.334 ns the run passes in
the simulator with 5 and 3 such transfers. The run stays in as a listed
miss; sign-off's bench check passes it. The QMIN mutant check needs that
run, since it alone catches the four address decode mutants, and a run that
passes without a bug, so there the ahb run takes 8.334 ns, with every cycle
count and the clocks' ratio unchanged, and the QMIN run 8.333 ns.

On 4.0's own netlists and layouts run R29 repeats every check that reads
them: the bench on the synthesized and final netlists (sign-off's gatesim),
the scan shift of every chain with and without SDF delays, the RTL and
netlist X-checks, the bus latency simulation (90 cycles from window issue
at every engine) and the proof of both levels' synthesized netlists
against release 2.1's RTL, register by register with every register
compared in every cycle (the engine in 1,195 s, against 218 s for 2.1's
netlist against 1.2's RTL, since the carry networks of the 8.333 ns
synthesis are further from the RTL's form).

The engine's synthesized netlist also runs side by side with 2.1's engine
RTL (``check-engine-compare``), from reset, on 188 directed windows and then
20,000 random cycles at full rate. The directed windows reach the tangent
unit's hazards: R within a few LSB of H (600 slots, 64 of them at R = H), a
zero divisor (32), a negative radicand (48) and slopes at both ends of the
range (bins 0 and 255), and the line fit's sums and counts at the ends of
their ranges. Every output is compared in each cycle in which its valid is
high, and every valid in every cycle: 15,197 windows, 10,329 segments and
3,813 votes agreed. The check fails as it must on two planted differences in
copies of the reference (a slot with a negative radicand that votes, and a
hit of radius 16 that counts as light). A negative radicand needs hits 16 or
17 tubes apart, which the window builder never sends, and a zero divisor
comes only from R = H. A change at the R = H comparison itself changed no
output in these runs.

Release 4.1
-----------

Release 4.1 gives the benches the grade's own clocks on 4.0's RTL and
layouts. Every run of the top bench passes ``+period_ns=8.333
+fabric_period_ns=20``: sign-off's bench, gate and mutant runs through the
designs' bench runs, the workload for power, and the project's own bench
runs and bad cases. Sign-off's bench check reads ``fabric_clk`` at 20.01 to
20.07 ns across the runs' seeds, with ``clk`` at 8.333 ns. The engine bench
has ``clk`` alone and runs at 8.333 ns as in 4.0, now with the same exact
edges (below), so sign-off reads its runs at 8.333 ns instead of 4.0's
8.334 ns. The X-check and bus
latency benches take the same two options, and their scripts pass them as
``--period-ns`` and ``--fabric-period-ns``. Each of those benches prints the
periods that it applied, and its script fails when they differ from what
it asked for, so a misspelt option cannot fall back to 12.5 ns unseen.

Clock edges
~~~~~~~~~~~

At 8.333 ns the half period, 4.1665 ns, does not fit a 1 ps time step. The
bench modules therefore run at a time precision of 100 fs, and the RTL keeps
its 1 ps. Each clock's period and phase are rounded to whole steps once,
and edge n of each clock is awaited at its absolute time, phase + n times
half the period, so no rounding adds up over a run. The top bench checks
every edge of both clocks against its own model of the edges, and that
model, which the bench's acknowledge edge counts use, works in the same
whole steps. The X-check and bus latency benches refuse a period that is
not a whole number of picoseconds. ``ci-edges-bad`` runs a copy of the top
bench at a 1 ps step, which fails on the first edge::

    4.2 ns, cycle 0: clk edge at 41670 steps, the bench expects 41665

Exact edges did not by themselves make the simulator agree with sign-off's
Verilator on the locked ahb run. Two calls drew several random numbers in
their arguments, and the two simulators evaluate arguments in opposite
orders, so their stimulus parted from the table load on. Each draw now
stands on a line of its own, in the order that Verilator took, so sign-off's
random sequences are unchanged. The locked run ``test=ahb,case=random_2,
seed=8`` now passes in both at 8.333 ns, with the same edge counts
(acknowledge falling 8 times at the first accepted transfer and 4 times at
the last refused one, rising 8 and 7 times), and the QMIN mutant check runs
both of its runs at 8.333 ns. Release 4.0's listed miss stays in 4.0's
record.

Resets at the clocks' ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``fabric_clk`` at 20 ns the fabric cycle is 2.4 core cycles (2.407
with the bench's drift). A stop handshake, counted from the fabric edge that
takes the CTRL write to the synchronized acknowledge in the fabric, takes 5
core edges for a stop (two synchronizer stages and three stopped cycles) or
3 for a run request, and then 2 fabric edges. The bench bounds it at
5 + ceil(2F/P) + 1 = 11 core cycles for a stop and 9 for a run, and fails
when a measured handshake is longer. Without resets the resets run measured
at most 8 cycles for a run (49 handshakes) and 8 to 10 for a stop (17).

The resets run ends with a sweep of 16 reset positions, the bound and 5
cycles of margin. Position 0 lies halfway between the write edge and the
next core edge, and position N at a random 0.2 to 0.7 of the cycle after
core edge N. Each position is played for a run request and a stop request,
and for ``rst_n`` alone, ``ahb_hresetn`` alone and both, 96 resets in all,
each held for exactly its minimum length (two cycles of its clock) while a
track arrives every 8 cycles. The traffic, the reset positions within the
cycle and the delay of the CTRL write are drawn from the seed, so each reset
meets a different state of the engines and of the window path. After each
release:

- three STATUS reads (the second one cycle behind the first), then CTRL,
  QMIN and ID, the first in the first fabric cycle after the release. After
  ``ahb_hresetn`` alone and after both resets it went out in that cycle
  every time; after ``rst_n`` alone in 30 of 32 cases, and twice right
  behind the CTRL write, which still held the bus;
- every segment must match a track; after ``rst_n`` no track from before the
  fifth core edge after the release may give one, and with the stop bit at
  0 every track from then on must;
- with the stop bit at 1 (after both resets, or ``rst_n`` during a stop)
  nothing may come out, and after ``ahb_hresetn`` during a stop every track
  that came before the write must give its segment;
- DROPS reads 0.

``ci-handshake-bad`` runs the resets run on a copy of the RTL whose stop
control leaves reset with the stop history of a running core, so that its
acknowledge drops for two cycles after a core reset while stopped. The
sweep fails on it (16 STATUS reads that disagree with the acknowledge); the
resets run without the sweep passes on that copy at 4.1's clocks.

The existing parts of the resets and QMIN runs (each reset alone and both,
in traffic, at their minimum lengths, the short pulses between two edges,
``rst_n`` after a run request) run at 4.1's clocks unchanged. The QMIN hold
bad case fails 28 times on ``qmin_hold_still`` at the ratio of 2.4, against
32 at 1.6. No assertion of any bench failed at 4.1's clocks, so 4.1 has no
listed bench miss.

Results
~~~~~~~

The figures below come from R33 (4.1's sign-off in its copy) and from the
runs of the bench bad cases there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (R29), ``fabric_clk`` at 13.34 to 13.38 ns
     - 4.1 (R33), ``fabric_clk`` at 20.01 to 20.07 ns
   * - sign-off's bench check of the top
     - 15 of 16 items, ``clock/fabric_clk`` open
     - 16 of 16
   * - top line and branch coverage
     - 95.0%, 91.8%
     - 95.0%, 91.8%
   * - top mutants, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)
   * - QMIN mutants
     - 34 of 34, the ahb run at 8.334 ns
     - 34 of 34, both runs at 8.333 ns
   * - RTL X-check of the top: core cycles, fabric cycles, transfers
     - 418, 261, 15 (12.5 and 20 ns)
     - 457, 190, 14
   * - bus latency on the final netlists
     - 90 cycles from window issue and 96 from the last hit at every
       engine (12.5 and 20 ns)
     - the same, at 8.333 and 20 ns

The X-check at 8.333 ns has more core cycles and one status poll fewer,
since the acknowledge arrives in fewer fabric cycles. In sign-off's
Verilator the twelve top runs take 11.3 s in all, the drops run 5.6 s of
it.

Reset races
-----------

Two reset races at the crossings need a reset inside a window of well under
a nanosecond and show nothing at the ports in a simulation without delays.
The reset race bench (``tb/reset_race_tb.sv``) therefore models the reset
tree's skew with forces on the RTL, or watches the memories' inputs between
clock edges. Its three tests run on the RTL of releases 2.2, 3.1 and 4.2,
where each must pass, and on that of 2.1, 3.0 and 4.1, before the mend,
where each must fail on its own rule (``check-reset-races`` and
``check-reset-races-before``, in ``make signoff`` and, for 4.2, in CI). 4.2
runs them at 8.333 and 20 ns, the others at 12.5 and 20 ns.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - Rule
   * - ``drops_reset``
     - drop counts of 5 (Gray 0x0007) and 10 (0x000F) from floods of
       windows, and 32,768 (0xC000) loaded by force; ``rst_n`` falls 0.2 ns
       before a ``fabric_clk`` edge, and the synchronizers' inputs of every
       mixed subset of the set bits hold their old value until just after
       that edge; back-to-back DROPS reads put a D1 in each of the six
       cycles after it; 44 events
     - every read returns the count before the reset or 0, and DROPS reads
       0 at the end
   * - ``table_reset``
     - all 1024 entries loaded; pipelined writes to 0x13FC and 0x1400, and
       the same pair as reads, with ``ahb_hresetn`` falling 0.2 ns before the
       end of A, in the middle of D1, 0.2 ns before the end of D1 and in D2;
       a table write on the bus in the last cycle of a reset and a read of
       another entry right after it; a refused table write right behind a
       start, with the reset reaching the acknowledge synchronizer's first
       stage 0.7 ns late, and again with the reset setting the stop bit
       0.2 ns before the edge and reaching the rest of the slave 0.5 ns
       after it
     - no port 0 input of either table moves between the reset's fall and
       the next edge; no port 0 write in a reset that cuts a refused write;
       the read after the reset returns its own entry; after each event
       every entry of both tables holds its byte, entry 0x0FF the old or
       the new one
   * - ``bank_reset``
     - a hit file streamed with the core running; ``rst_n`` falls 0.2 ns
       before a ``clk`` edge at which a bank write is pending, 20 times over
       the four banks
     - no port 0 input of any bank moves between the reset's fall and the
       next edge

On the RTL before the mend, ``drops_reset`` reads 7 for Gray 0x0004, 6, 4
and 2 for the other mixed words of 0x0007 and 65,535 for 0x8000, and
``table_reset`` and ``bank_reset`` see the chip selects rise at the reset's
fall. Each new term of the table write's decision was taken out of a
scratch copy of the mended RTL once: without the reset term the read after
the reset returns the entry that the bus showed during the reset, and with
the stop bit in place of its clocked copy the refused write is written
(R36).

The bench's HREADY takes ``hreadyout`` 5% of a cycle after each edge, so
that the bench's own bus inputs stay still after a reset. With an
interconnect that feeds ``hreadyout`` back to HREADY at once, a probe saw the
chip select of a table read fall late in a reset's cycle (design review,
J6). The write enable, address and data stay still, so no entry can be
written. The skews that the bench models are single cases; the reset tree's
real skew is not timed for assertion.
