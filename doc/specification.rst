Segment finder specification
============================

The segment finder is the Level-1 trigger path of the muon chamber chip. It
reconstructs straight track segments from the hits of one drift-tube chamber.
Hits come in as two 32-bit words per cycle. Two r-t tables turn each drift
time into a radius, a window builder groups hits of one bunch crossing into
candidate windows, and four identical fit engines each find the best line
through one window by a tangent vote and a weighted least-squares fit. One
48-bit segment leaves on the east edge for every window that yields a track.

The design is implemented in sky130hd at 80 MHz as a top level,
``segment_finder``, around four copies of one hardened partition,
``fit_engine`` (``u_engine0`` to ``u_engine3``, west to east). The ports and
registers are given in the interface notes (Segment finder interface). This
document fixes the function, the number formats, the pipelines and the
floorplan.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Uncertainty setup / hold
     - Registers
   * - ``clk``
     - ``clk``
     - 12.5 ns
     - 40 ns
     - 375 ps / 50 ps
     - all core logic, the engines, the banks, port 1 of the r-t tables
   * - ``fabric_clk``
     - ``fabric_clk``
     - 20 ns
     - 40 ns
     - 600 ps / 50 ps
     - AHB slave, port 0 of the r-t tables

The two clocks are asynchronous. The core clock is twice the 40 MHz bunch
clock. In mode ``func`` both clocks run at their functional rates with
``test_mode`` and ``scan_en`` at 0. In mode ``shift`` both are driven at
25 MHz with ``test_mode`` and ``scan_en`` at 1.

``rst_n`` is asserted asynchronously and released through one reset
synchronizer (two flops) in the top. Its output resets the top's core logic
and all four engines, so every engine leaves reset in the same cycle.
``ahb_hresetn`` is released synchronously to ``fabric_clk`` by the AHB
system and resets the AHB slave directly, without a synchronizer, so the
first transfer after its release is served. In ``test_mode`` the core
synchronizer is bypassed and ``rst_n`` drives the core reset directly.

The segment quality threshold (Collector) adds one crossing from
``fabric_clk`` to ``clk``: the hold register into the core's copy, qualified
by the stop synchronizer and bounded like every crossing. Each reset alone,
both together, a refused write, a start and a stop are tabled there, with the
case of a segment still in flight across a restart.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters over the middle of the north edge, above engine 1. The other
north pins (AHB-Lite, scan, ``fabric_clk``, the resets and ``test_mode``)
stay at the west end. The tree of ``clk`` is built in three parts:

- A spine of ``sky130_fd_sc_hd__clkbuf_16`` buffers along the middle of the
  30 um north channel. Its root stands under the pin, one node stands over
  the middle of the west section's clock sinks and one over each engine's
  clk pin. Nodes more than 1,000 um apart would get a repeater between them,
  and a node within 100 um of the root is the root itself.
- For each engine, a feed buffer (``clkbuf_16``) beside the west side of its
  bank. It is driven from the engine's spine node and drives the engine's
  clk pin, so that neither wire crosses the SRAM. The engine's clk pin is on
  its north edge, 480 um from its west edge, so engine 1's node falls within
  100 um of the root and merges with it.
- For each region, a tap buffer (``clkbuf_16``) on its spine node, below
  which the tree builder makes the region's tree for the top's registers,
  clock gates and SRAM clock pins, with at most 0.2 ns of skew and an aim
  of 0.18 ns of slew at ss (0.12 ns up to release 1.2). The regions are
  the west section and the four engine columns, each of which ends halfway across a channel. The east section
  joins engine 3's column. The nets behind clock gates are built first, so
  that the tap trees balance them as the gates' insertion.

An engine's registers sit behind its own tree, so its clk pin must see the
clock one engine insertion before the top's registers next to it. The
engine's view gives that insertion as its ``max_clock_tree_path`` at each
corner, over the pin's slew (release 2.0: 2.06 to 2.16 ns at ss for a clk
slew of up to 0.22 ns in R23, against 1.87 to 1.97 ns in release 1.2). Every
branch, feed or tap, that comes out early is held back by pads
(``clkbuf_4``, about 0.2 ns each at ss) at its head. From release 2.0 the
pads are computed from each corner's view: a branch takes the count of pads
that leaves it closest to the target at its worst corner, and the target is
never earlier than release 1.2's mean arrival at the port registers, so the
chip keeps the clock that 1.2 gave it. Nets behind clock gates are built
first and held while the trees above them are built, for ``fabric_clk`` as
well. A gate of at most 24 registers within 250 um drives one buffer beside
it instead of a tree. Spare clock gates are sinks like registers, with no
tree behind them, since their flops never take an edge.

The insertion follows from the spine's depth. Each stage of the spine drives
about 970 um of wire, one engine pitch, and takes 0.5 to 0.6 ns at ss. A
branch then needs about 0.35 ns for its feed buffer and 2.05 ns for the
engine's tree, or 2.4 to 2.5 ns for a tap buffer and a region's tree, so a
register that is n stages from the root sees the clock at about
0.5 + 0.58 n + 2.45 ns. With the pin at the west end (R12) engine 3 is four
stages from the root and the insertion is about 5.0 ns. With the pin over
the middle both the west section and engine 3 are two stages from the root,
and the insertion is about 4.2 ns. We place the pin there. A pin placed
anywhere else on the north edge leaves one side three stages deep or more.

The targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - ``clk`` insertion at the top's port registers, at ss
     - at most 4.6 ns
   * - port registers of each clock, at every corner
     - within 500 ps of their mean
   * - engine clk pin arrival plus the engine's insertion, at every corner
     - within 0.21 ns (one pad) of the mean at the top's registers
   * - clk pins of neighbouring engines, at ff
     - within 0.15 ns of each other, so that the 0.30 ns hold tolerance of a
       feedthrough hop also covers 0.14 ns of on-chip variation
   * - slew at register clock pins, at tt
     - at most 150 ps

The measured insertion and skew at every corner are in the integration notes
(Clocks and resets).

Number formats
--------------

Lengths are counted in radius LSBs. The tube pitch is 510 LSB, the layer
spacing H0 is 442 LSB (close-packed tubes, 510 times sqrt(3)/2), and odd
layers are shifted by half a pitch.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Definition
   * - hit word
     - 32
     - layer [31:30], tube [29:22], drift time [21:12], bunch crossing [11:0]
   * - radius
     - 8
     - r-t table output, unsigned, 0 to 255
   * - tube centre
     - 13 signed
     - x(l, t) = 510 (t - T) + 255 (l mod 2), local to the window's base tube T
   * - layer height
     - constant
     - z(l) = 442 l; u(l) = 2 l - 3, so z(l) - 663 = 221 u(l)
   * - slope code q
     - 11 signed
     - dx/dz in units of 1/1024, -1023 to 1023
   * - slope bin
     - 8
     - bin = (q + 1024) >> 3; bin b covers q from 8b - 1024 to 8b - 1017
   * - bin centre
     - 11 signed
     - qc(b) = 8b - 1020
   * - intercept
     - 16 signed
     - local x of the tangent at the chamber centre plane (z = 663)
   * - bank word
     - 32
     - count [31:27], epoch tag [26:24], intercept sum [23:0] signed
   * - segment
     - 48
     - position [47:28], slope [27:16], quality [15:12], bunch crossing [11:0]

The window's base tube T is the tube of its lowest valid layer. The segment
position is 510 T plus the fitted local intercept at the centre plane, as a
20-bit two's complement number. The slope is the fitted dx/dz in units of
1/1024, saturated to 12 bits signed. The quality field is
{rejected, hits used [2:0]}, where rejected is 1 when the residual cut
removed a hit.

Window bus
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - valid
     - 1
   * - target, one-hot, bit 0 for the next engine
     - 4
   * - bunch crossing
     - 12
   * - hit valid, one per layer
     - 4
   * - tube, 8 per layer, layer 0 in bits [7:0]
     - 32
   * - radius, 8 per layer, layer 0 in bits [7:0]
     - 32

The bus is 85 bits wide. The result bus is a valid bit and a 48-bit segment.

Data flow of the top
--------------------

Hit input and r-t lookup
~~~~~~~~~~~~~~~~~~~~~~~~

Let a hit be on the ports in cycle h. It is sampled into the input register
at the end of h, but only while the core is running (synchronized stop bit 0)
and not in reset. In cycle h+1 the drift time addresses port 1 of the lane's
table (table A for lane 0, table B for lane 1). The table's data arrives after
the falling edge in h+2 and is captured with the hit at the end of h+2. The
window builder processes the hit in cycle n = h+3.

Window builder
~~~~~~~~~~~~~~

The builder keeps one open window: bunch crossing, anchor tube T0 (the tube
of the window's first hit), a layer mask and the tube and radius of each
filled layer. In each cycle n it takes lane 0 first, then lane 1. For each
valid hit:

1. If no window is open, the hit opens one.
2. Else the hit joins the window if its bunch crossing equals the window's,
   its layer is empty, and abs(tube - T0) is at most 2 (the road).
3. Else the window closes and the hit opens a new one.
4. A window closes right after a join that fills all four layers.

A window also closes at the end of the fourth consecutive cycle in which no
hit joined or opened it (the time-out): a hit in cycle n joins only if the
window's last join or opening was in cycle n-4 or later.

A closed window with three or four hits is emitted; one with fewer is
discarded. At most one window is emitted per cycle. An emitted window stands
in the builder's output register in cycle n+1.

Window queue
~~~~~~~~~~~~

The queue holds 8 windows. The window in the builder's output register in
cycle n+1 is written at the end of n+1, unless the queue held 8 windows at
the start of n+1, in which case it is dropped and the drop count (16 bits,
saturating) is incremented. A pop in the same cycle does not make room.

The count is kept in Gray code, so that the fabric can sample it bit by bit
through two-flop synchronizers. Each increment changes one bit, but the core
reset clears every set bit at once, and a sample taken during that clear
can mix old and cleared bits. From releases 2.2, 3.1 and 4.2 the AHB slave
therefore takes a synchronized word only when it equals the word of the
cycle before, which a mixed word never does, and DROPS decodes the word so
taken. A read then lags the count by up to four ``fabric_clk`` cycles
(interface notes, Registers).

Dispatcher
~~~~~~~~~~

The dispatcher hands windows to the engines in strict round robin, engine 0
first after reset. In cycle m it pops the head of the queue if the queue is
not empty (a window written at the end of m-1 counts) and engine p may take a
window, and the window then stands in the dispatcher's output register in
cycle d = m+1 with target 1 << p. Engine p may take a window in cycle m only
if m+1 is at least 24 cycles after its previous window stood in the output
register. It tracks each engine with a local counter; nothing runs back
along the strip.

Buses and latency
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - dispatcher output register to engine k's window station
     - k + 1 (engine 3: 4)
     - at most 4
   * - engine k's result station to the ``seg_*`` pins
     - (3 - k) stations + 1 collector register (engine 0: 4)
     - at most 5
   * - window station to result station, any engine
     - L = 85
     - fixed
   * - dispatcher output register to ``seg_valid``
     - L + 5 = 90
     - equal for all k

Engine k inserts a segment L + k + 1 cycles after its window left the
dispatcher. A segment from engine j < k passes engine k's result station
L + k + 1 cycles after its own window left the dispatcher, so two segments
meet only for windows issued in the same cycle, which the dispatcher never
does. The result station still flags a collision, and an assertion holds that
it never happens.

Collector
~~~~~~~~~

The collector registers the result bus from engine 3 and drives ``seg_valid``
and ``seg_data``. ``seg_data`` is zero while ``seg_valid`` is low.

Segment quality threshold
^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.1 the collector sends a segment only if its quality passes the
threshold in register QMIN (interface notes, Registers): its hits used
(segment bits [14:12]) is at least QMIN[2:0], and, when QMIN[3] is 1, its
rejected bit (segment bit 15) is 0. A segment that fails leaves ``seg_valid``
low and ``seg_data`` zero in the cycle in which it would have left; a segment
that passes leaves in the same cycle as in release 1.0, 90 cycles after its
window left the dispatcher. With the core's copy at 0 every segment passes.
With QMIN unwritten since both resets the block behaves as release 1.0, bit
for bit, apart from the answer at 0x0010 and, from release 1.2, the ID. A
read of QMIN gives the value that the next start after an acknowledged stop
takes, which from release 1.2 can differ from the threshold in force.

The threshold crosses from the fabric to the core in three registers:

- QMIN (four ``fabric_clk`` flops in the AHB slave, reset by ``ahb_hresetn``
  to 0). From release 1.2 every write gets OKAY and changes QMIN, and a
  read returns QMIN. In release 1.1 a write was accepted only while the stop
  bit and the synchronized acknowledge were 1, as a table write is, and got
  ERROR otherwise.
- The hold register (four ``fabric_clk`` flops beside QMIN, without reset).
  It takes QMIN in every cycle in which the stop bit is 1, the synchronized
  acknowledge is 1 and ``ahb_hresetn`` is high, and holds otherwise. The
  reset itself is a term of the enable, so an assertion of ``ahb_hresetn``,
  however it falls against ``fabric_clk``, closes the enable rather than
  clearing the register. The hold register is therefore still from the CTRL
  write that clears the stop bit until the core has acknowledged the next
  stop, with a fabric reset in between included.
- The copy (four ``clk`` flops of the collector, reset by the core reset
  to 0). It takes the hold register only in the cycle in which the core's
  synchronized stop bit falls, that is the first cycle of a run, and holds
  otherwise. That pulse comes from the stop control at the west end, and
  the copy's four bits reach the collector's segment judge at the east end.
  Release 3.1's flow holds the copy beside the collector, so the pulse and
  the hold bits run the strip's length; in the other releases the placer
  sets the copy at the west end, beside the hold register, and its outputs
  run the strip's length.

The hold register changes last at the edge at which the stop bit falls, and
the copy takes it at least two ``clk`` cycles after the synchronizer's first
stage has seen that edge. The crossing is therefore qualified by the stop
synchronizer. Its paths are bounded by the 12.5 ns crossing bound, as every
other crossing is, and none of them is a false path for setup. Hold across
the two asynchronous clocks is not timed in func mode, as for every
crossing, and in shift mode the path is timed in full.

The hold register and the copy, and their enables, are the same in both
releases, so a new QMIN takes effect at the first start that follows an
acknowledged stop, never in the middle of a run. With writes at any time
(release 1.2):

- A write while the core runs (stop bit 0) changes QMIN but not the hold
  register, and the run goes on with its copy.
- A write after a stop, before the acknowledge reaches the fabric, changes
  QMIN, and the hold register takes it once the synchronized acknowledge is
  1.
- A write in the cycles after the start write, while the synchronized
  acknowledge is still 1 (about 60 to 90 ns), finds the stop bit at 0 and
  does not reach the hold register, so the run starts with the value held
  at the start write.
- A core reset alone with the stop bit at 0 restarts the core with the hold
  register's value, not with a QMIN written since the last start. This is
  where the stop bit's term of the hold enable is seen at the ports from
  release 1.2 on: without it, a write while running would reach the hold
  register, since the acknowledge is 1 during the core reset, and the
  restart would take it. With the
  stop bit at 1 the acknowledge is 1 during the core reset, so a write then
  reaches the hold register and the next start loads it.
- During ``ahb_hresetn`` the slave takes no transfer. The reset clears QMIN
  and sets the stop bit, and the hold register and the copy keep their
  values.

A segment is judged by the copy in force in the cycle in which it stands on
engine 3's result bus, one cycle before ``seg_valid``. The stop bit halts
only the lookups and the hit intake, so windows already taken drain for up to about 150 cycles after a stop (the lookup, the
window builder and queue, and the 90-cycle path from the dispatcher). A start
inside that time loads the new QMIN, and the stopped run's last segments are
judged by it.

.. list-table::
   :header-rows: 1

   * - Event
     - QMIN
     - Hold register
     - Copy
   * - ``ahb_hresetn`` alone
     - 0
     - keeps its value while the reset is low; follows QMIN again once the
       stop bit (set by the reset) and the synchronized acknowledge are 1
     - keeps its value; the next start loads the new QMIN
   * - ``rst_n`` alone
     - keeps its value
     - keeps its value
     - 0 while the core is in reset; with the stop bit at 0 the core starts
       as it leaves reset (the stop synchronizer resets to 1), and the copy
       takes the hold register then; with the stop bit at 1 it stays 0 until
       the next start
   * - both resets
     - 0
     - follows QMIN (0) from the first cycle in which the synchronized
       acknowledge is 1 after ``ahb_hresetn`` rises
     - 0; the stop bit is 1, so the copy stays 0 until the first start
   * - QMIN write while stopped and acknowledged
     - new value
     - new value from the next cycle
     - unchanged until the next start
   * - QMIN write while running, or after the start write while the
       synchronized acknowledge is still 1
     - new value (release 1.1: unchanged, ERROR)
     - unchanged
     - unchanged, also at the next start unless a stop is acknowledged first
   * - QMIN write after a stop, before the synchronized acknowledge is 1
     - new value (release 1.1: unchanged, ERROR)
     - takes it once the synchronized acknowledge is 1
     - unchanged until the next start
   * - QMIN write during ``rst_n`` alone
     - new value (release 1.1: accepted only with the stop bit at 1)
     - stop bit 1: takes it, since the acknowledge is 1 during the core
       reset; stop bit 0: unchanged
     - stop bit 0: takes the hold register as the core leaves reset; stop
       bit 1: stays 0 until the next start, which loads the new value
   * - start (CTRL write of 0)
     - unchanged
     - still from the write on
     - takes the hold register in the first cycle of the run
   * - stop (CTRL write of 1)
     - unchanged
     - still until the synchronized acknowledge is 1, then follows QMIN
     - unchanged; segments still draining are judged by it

Data flow of the engine
-----------------------

All cycle numbers below count from cycle c0, in which the engine's window
station register holds a window whose target bit 0 is set.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - window station holds the window
     - c0
   * - window taken into the pair sequencer's context register
     - c0 + 1
   * - slot j issued by the pair sequencer (j = 0 to 23)
     - c0 + 2 + j
   * - vote of slot j on the ``vote_*`` ports
     - c0 + 34 + j (tangent pipeline of 32 cycles)
   * - ``best_*`` on the engine's ports, from the vote unit
     - c0 + 61 (``vote_last`` + 4)
   * - segment in the result station register (``res_out_valid``)
     - c0 + 85 (``best_valid`` + 24)

The engine accepts one window every 24 cycles, so four engines sustain one
window every 6 cycles. Up to four windows are in flight in an engine, so the
window's hits are kept in a context queue until its fit.

Window station
~~~~~~~~~~~~~~

The station registers the window bus and drives it on to the east with the
target rotated right by one (bit 0 moves to bit 3), so the four copies need no
position input. The valid and target registers load in every cycle. From
release 2.0 the data registers load only when the incoming valid is set and
hold the last window while ``win_out_valid`` is low, through ``rst_n`` as
well. After power-up they are unknown until the first window. The engine
takes the window when the registered valid and target bit 0 are both set. A rotation rather than a shift
keeps every bit of ``win_out_target`` driven by the bus; a shift would leave
bit 3 constant, an output without a timing arc in the engine's views. Engine
3's ``win_out_*`` is left open.

Pair sequencer
~~~~~~~~~~~~~~

The sequencer walks the six layer pairs (0,1), (0,2), (0,3), (1,2), (1,3),
(2,3) and, for each pair, four tangents, on 24 fixed slots: slot j takes pair
j >> 2 and tangent j & 3. Tangent 0 and 1 are the outer tangents, 2 and 3 the
inner ones; the even tangent takes the root sign s = +1 and the odd one
s = -1. A slot whose pair lacks a hit carries no vote. ``vote_first`` marks
slot 0 and ``vote_last`` slot 23 of every window.

Tangent unit
~~~~~~~~~~~~

For a pair of hits a (lower layer) and b, with tube centres xa and xb, heights
za and zb, and radii ra and rb:

::

   D  = xb - xa                        H = zb - za
   R  = rb - ra  (outer)    or  R = rb + ra  (inner)
   X  = D*D + H*H - R*R                no vote if X < 0
   s  = floor(sqrt(X))
   if s_sign * D * R < 0:              conjugate form, the first form cancels
       num = D*D - R*R
       den = D*H - s_sign*R*s
   else:
       num = D*H + s_sign*R*s
       den = H*H - R*R
   no vote if den = 0
   no vote if abs(num) >= abs(den)     slope outside -1 to 1
   q   = sign(num*den) * floor(1024*abs(num) / abs(den))
   bin = (q + 1024) >> 3

The first form cancels where D H and s_sign R s have opposite signs, so the
choice takes the sign of R as well as that of D (outer tangents have R < 0
where rb < ra). With D = 0 or R = 0 both roots take the first form, which
cannot cancel there, so the two outer tangents of a perpendicular track with
equal radii both vote.

Swept over every radius pair, layer pair and tube offset against double
precision, including R = H +- 2 and overlapping circles, the integer slope is
at most 0.49 bins from the exact one, and no tangent is lost or added away
from the edge of the slope range (Reference model, Tangent sweep).

The intercept is taken at circle a, whose side sa of the line is

::

   sa = -s_sign                  outer tangents
   sa = +s_sign                  inner tangents with H > R
   sa = -sign(D)                 inner tangents with H <= R

   c = xa - ((q * 221 * u(la)) >>> 10) - sa * ((ra * K[bin]) >> 10)

where >>> is an arithmetic (floor) shift and K[b] = round(1024 sqrt(1 +
(qc(b)/1024)^2)) is a 256-entry constant table. The vote carries bin and c.

Vote unit and histogram bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine's vote unit sits in the top beside its bank, a 256x32 SRAM with
port 0 written and port 1 read, both on ``clk``. The window's epoch tag (3
bits) advances by one with each window and wraps. A vote whose slot is on the
``vote_*`` ports in cycle R goes through:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Action
   * - R
     - t
     - ``vote_bin`` addresses port 1, sampled at the end of t
   * - D
     - t+1
     - read data after the falling edge, captured at the end of t+1
   * - C
     - t+2
     - newest value of the bin, one vote and the intercept added, best bin
       updated
   * - W
     - t+3
     - the result word written on port 0, sampled at the end of t+3

In C the unit takes the youngest result of the three previous slots (in W,
one cycle past W, two cycles past W) whose bin equals this one, matching on
the bin alone, and otherwise the read data. The value is empty if its epoch
tag is not the current one, or, for read data only, if the bin's written bit
is clear. Empty means count 0 and sum 0. The result is {count + 1, current
epoch, sum + intercept}; the count saturates at 31.

The written vector holds one bit per bin. It is cleared in the cycle in which
slot 0 of the epoch-0 window is in C, with or without a vote, and in that
same cycle every written bit reads as clear. A W stage sets its bit only if
its epoch is still the current one.

The best bin is reset at slot 0's C and replaced whenever a vote makes a
count larger than the best count, so of equal counts the first to reach it
wins. ``best_valid`` and ``best_bin``, ``best_count`` and
``best_intercept_sum`` stand on the engine's ports 4 cycles after its
``vote_last`` was on the ``vote_*`` ports, once per window, also when no vote
came (count 0).

Line fit
~~~~~~~~

The fit makes a segment when the best count is at least 2; otherwise the
window gives none. With hit i at layer l(i), local tube centre x_tube(i),
radius r(i) and u(i) = 2 l(i) - 3:

::

   seed slope      qs = qc(best_bin)
   seed intercept  cs = (best_intercept_sum * RECIP[best_count]) >>> 16,
                   RECIP[n] = round(65536 / n)
   seed at layer   xs(i) = cs + ((qs * 221 * u(i)) >>> 10)
   offset          e(i) = (r(i) * K[best_bin]) >> 10      unsigned, at most 359
   side            x(i) = x_tube(i) + e(i) if xs(i) >= x_tube(i), else x_tube(i) - e(i)
   weight          w(i) = 2 if r(i) >= 16, else 1

A line of slope m crosses the wire's height r sqrt(1 + m^2) from the wire,
not r, so the radius is scaled by the secant of the seed bin, taken from the
same table K as the tangent unit's intercept. Without it every point would
be off by up to 75 LSB at a slope of 1, and the residual cut would reject
good hits of steep tracks.

The fit over a set of hits S uses the weighted sums A = sum w, B = sum w u,
C = sum w u^2 and det = A C - B^2, which depend only on each layer's state
(absent, weight 1, weight 2). A table of 81 entries holds A, B, C and
INV = round(2^18 / det) for each state vector (INV = 0 where det = 0).

::

   Sx  = sum w x        Sux = sum w u x
   na  = C*Sx - B*Sux   nb  = A*Sux - B*Sx
   a   = (na * INV) >>> 18            local intercept at the centre plane
   bf  = (nb * INV) >>> 14            dx/du with 4 fraction bits

With three or more hits, the residuals of the first fit are
res(i) = abs(x(i) - a - ((bf * u(i)) >>> 4)). If the largest exceeds 24, that
hit (the lowest layer among equals) is dropped and the fit is repeated with
the same x(i). The segment is then

::

   position = 510 T + a                       20 bits, two's complement
   slope    = (bf * 4745) >>> 14              saturated to 12 bits signed
   quality  = {rejected, number of hits in the final fit}

``FIT_MULTIPLIERS`` sets how many general multipliers the fit shares
(accepted 2 to 4). The fit's latency is 24 cycles at every value, because the
schedule of the fit's steps is fixed and only the spread of the products over
the multipliers changes. It is set to 2. The first synthesis at the slow
corner gave 16,059 engine cells at 2, 17,293 at 3 and 16,928 at 4 (run record
R01), so 2 comes nearest the planned 16,000 cells. At 4 the extra units take
only narrow products and shrink, which is why 4 is smaller than 3.

Result station
~~~~~~~~~~~~~~

The station registers the result bus. In the cycle in which the engine's own
segment is ready it inserts it; if the incoming bus is valid in that cycle
the station raises its collision assertion and the engine's segment wins.
From release 2.0 the segment register loads only when the incoming bus or the
engine's own segment is valid, and holds the last segment while
``res_out_valid`` is low, through ``rst_n`` as well. After power-up it is
unknown until the first segment.

Clock gates
-----------

Release 2.0 gates the clock of every register group that does not load in
every cycle. A gate is a sky130_fd_sc_hd__sdlclkp cell behind the
``clock_gate`` wrapper, written in the RTL with its test enable on
``scan_en``; synthesis infers none. A group has at least 8 flops, because a
gate's own clock pin draws about as much as two or three flops. Every enable
is a register, a decode of the line fit's step register or a port, so the
gating check has most of the cycle at ss.

Two kinds of group are gated:

- Groups that held through a multiplexer. Their next state is the same as
  before in every cycle, with the gate read as an enable: the line fit's
  input, seed, threshold, side, sum, numerator, residual, deviation,
  magnitude and segment registers, the fit multipliers' partial products
  and products, the AHB slave's access index, the window builder's window
  registers and the vote units' leader registers.
- Pipeline stages and stations that loaded in every cycle. Stage n of the
  tangent unit, its square root and its divider loads only when the slot
  entering it is live (``slot_valid`` for stage 1, ``live_pipe[n-1]``
  after), and the stations load as described above. These registers now
  hold while their value is unused. A slot that is live in stage n was
  live, and loaded, in every stage before it, and every later use is
  qualified by ``live_pipe``, ``vote_valid`` or the bus valid, so no output
  that the bench or the chip reads differs.

The engine has 75 gates over 4,102 of its 4,303 flops and the top 93 gates
over 2,250 of its 3,440. The registers left on the free clock are the
control, valid and reset registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Port 0
     - Port 1
   * - r-t table A, B
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - AHB read and write, ``fabric_clk``
     - lookup read, ``clk``
   * - histogram bank 0 to 3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - vote write, ``clk``
     - vote read, ``clk``

Both tables hold the same contents. An AHB write goes to both; each can be
read back on its own. The macros give undefined read data when both ports
meet on one address, so a table write is accepted only while the fabric's
stop bit is 1 and the synchronized stop acknowledge from the core is 1; any
other table write gets an ERROR response. The stop bit itself may change
only while the synchronized acknowledge equals its present value, so a stale
acknowledge can never admit a write.

From releases 2.2, 3.1 and 4.2 no asynchronous reset moves the chip
select, write enable, address or data of a memory write between two edges of
its clock; the inputs of a read can move, which changes no entry. A reset
near an edge can therefore cut a write but never write another entry. A table write is decided at the end of
its address phase in a register without reset, and the acknowledge
synchronizer's second stage has no reset either and clears at the first
``fabric_clk`` edge of ``ahb_hresetn``, so port 0's address, chip select and
write enable change only at edges. The stop bit cannot change between a
write's address phase and its D1. The decision takes ``ahb_hresetn`` as data,
and the stop bit from a copy that only clock edges load, so no transfer seen
during the reset arms a write, and neither does a reset that sets the stop
bit late in a refused write's address phase while the acknowledge is still
1. In a bank, the write enable is stage W's
valid, which has no reset and clears at the first ``clk`` edge of the core
reset, since stage C's valid is then 0.

The macros' Liberty models are typical only. Figures that rest on them are
estimates, and their timing carries a 10% derate.

Test
----

Every flop is a scan flop. The top has eight chains and each engine two. Each
top chain holds exactly one engine chain, and the top's own ``clk`` flops make
up the rest, so that no two top chains differ by more than one flop. Each
chain is ordered by place, and none ends on a synchronizer's first stage.
Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``. The SRAMs are not scanned.

The 73 ``fabric_clk`` flops lead chain 7. A lockup latch
(sky130_fd_sc_hd__dlxtn_1) follows them, and the chain goes on into ``clk``
flops. The latch is clocked by ``fabric_clk`` and is open while that clock is
low, so it holds the last ``fabric_clk`` flop's bit for the first half of
every shift cycle. The first ``clk`` flop after it therefore has half a shift
cycle of hold margin against the later arrival of the ``clk`` tree. This is
the only place where a chain changes clock domain.

In mode ``shift`` both clock pins are driven from one tester clock, with the
same frequency and phase at the pins. The two clocks are then related, and
the step through the lockup latch is timed for setup and hold like any path
within one clock. The functional crossings keep their bound, since their
synchronizers' D inputs still see the other clock.

One pattern takes as many shift cycles as the longest chain. The engines'
chains hold 17,212 flops (four engines with chains of 2,152 and 2,151 flops)
and the top 3,427 (3,354 on ``clk`` and 73 on ``fabric_clk``), so the 20,639
flops over eight chains give at most 2,580 flops a chain.

Release 1.1 adds 13 flops to the top: nine on ``fabric_clk`` (QMIN, its hold
register and the slave's QMIN access flag) and four on ``clk`` (the core's
copy). Its ECO keeps release 1.0's chains and changes only their ends. The
``fabric_clk`` flops lead chain 7 ahead of the lockup latch, which then
follows 82 flops, and the ``clk`` flops follow the collector's ``seg_valid``
flop in its chain. Single flops then move from the end of the longest chain
to the end of the shortest, eight in all, so that the 20,652 flops make four
chains of 2,582 and four of 2,581, and a pattern takes 2,582 shift cycles.

Release 2.0 stitches the chains again from its own placement by the same
rules and gets the same lengths: four chains of 2,582 flops and four of
2,581, engine chains of 2,152 and 2,151 (R23).

Floorplan
---------

The chip's two L1 readout buffers leave this block a 5:1 strip, about 4,900 by
980 um. Hits enter on the west edge and segments leave on the east edge.
AHB-Lite, scan, ``fabric_clk`` and the resets sit on the north edge at the
west end, and ``clk`` over the middle of the north edge.

- The engines sit in one row along the south edge, each about 900 by 460 um,
  with 20 um channels between them that are blocked for placement.
- Above each engine its bank is placed flipped (FS) so that dout1 faces the
  engine. Only the capture registers and the cycle-C logic sit between the
  bank and the engine; the written vector and the best-bin logic sit beside
  the bank. Halos are 10 um.
- The west section, about 1,050 um wide, holds the r-t tables side by side,
  table A in FS and table B in S, so that both port-1 side faces share the
  middle gap. The AHB slave sits above them, the hit input, window builder,
  queue and dispatcher below, next to engine 0.
- The east section, about 90 um wide, holds the collector next to the
  ``seg_*`` pins.

Engines route on met1 to met4, with rails on met1 and straps on met4. The top
routes signals on met1 to met4 and carries power on met4 outside the engines
and met5 across the strip. The static IR-drop limit of 3% is shared as 2% for
the top and 1% for the engine, with each SRAM taken at 6 mW.

Port budgets
~~~~~~~~~~~~

Every port path of an engine runs from a register of one engine to a register
of its neighbour or of the top. We give each port group of the engine an
inside budget at ss, from the mean clock arrival at the engine's registers to
the port for an output, and from the port to the capturing register's setup
for an input. The engine's constraints set the rest of the period, less the
0.375 ns setup uncertainty, as the outside delay, and the engine is signed off
against that. A hop then closes at ss when the driver's part, the part between
the pins, the receiver's part and the uncertainty add up to the 12.5 ns period.

.. list-table::
   :header-rows: 1

   * - Hop
     - Driver (ns)
     - Between the pins (ns)
     - Receiver (ns)
     - Uncertainty (ns)
   * - ``win_*``, ``res_*``, engine k to engine k+1
     - 5.0 inside
     - 2.125
     - 5.0 inside
     - 0.375
   * - ``win_*``, dispatcher to engine 0
     - 7.125 top
     -
     - 5.0 inside
     - 0.375
   * - ``res_*``, engine 3 to the collector
     - 5.0 inside
     -
     - 7.125 top
     - 0.375
   * - ``vote_*``, engine to bank port 1 and the vote unit's D stage
     - 4.0 inside
     -
     - 8.125 top
     - 0.375
   * - ``best_*``, vote unit to engine
     - 6.125 top
     -
     - 6.0 inside
     - 0.375
   * - ``rst_n``, reset synchronizer to the engines' flops (recovery)
     - 6.625 top
     -
     - 5.5 inside
     - 0.375
   * - ``scan_*`` in shift (40 ns), engine to top flop or top flop to engine
     - 5.0 inside or 34.625 top
     -
     - 34.625 top or 5.0 inside
     - 0.375

The 2.125 ns between two engines hold the 20 um channel wire (under 0.05 ns),
the skew between the two engines' ``clk`` pins (at most 0.42 ns by the clock
targets) and the on-chip variation of the clock paths that the two engines
do not share. Those are both engines' own trees and the top's branches from
the spine node where they part, up to about 2 x (2.05 + 1.5) ns at ss, so
the variation is 0.36 ns at 5% and 0.51 ns counted at 10% of the whole
unshared path. That leaves at least 1.15 ns of margin. Engine 0's result inputs are tied
off and engine 3's window outputs are left open, so neither forms a hop. The
inside budgets leave at least 2 ns over what the engine uses in R11 (1.8 ns on
``win_in``, 2.9 ns on ``win_out``, 3.7 ns on ``best_*`` and 3.2 ns on
``rst_n``). Each scan hop has one engine in it, and scan hops are timed only
in shift, where the scan multiplexers select them.

For hold at ff, a feedthrough output stays stable for 0.35 ns after the
engine's mean clock (an outside minimum of -0.30 ns plus the 0.05 ns hold
uncertainty), and the receiving engine holds with no outside delay, so a hop
between engines tolerates up to 0.30 ns of clock skew and on-chip variation.
Every other group holds with no outside delay, so the top's part must not
arrive before the engine's mean clock at ff. The measured figures for each
engine position are in the integration notes (Per-engine port budgets).

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit a9a40e0. From freeze on, every RTL change needs
a reason from a report, a review finding or a failing test, and CI runs
coverage with the other source checks. Two assertions changed since, each
to wait for the reset after a gate-level simulation from a random start had
failed on it: the tangent unit's range check (run R08) and the result
station's collision check (run R14). No logic changed in release 1.0.
Release 1.1 changes the logic of the AHB slave, the stop control and the
collector for the segment quality threshold, and adds an assertion on the
QMIN hold register. Its layout is an ECO on release 1.0's, so the logic
outside those three units is release 1.0's.

At freeze the engine's core was sized from its synthesized cell area so that
cells and taps filled 50% of it once scan flops, port buffers, the clock tree
and repair were in (50.9% by the sign-off run R09). That outline is now fixed
in the engine's floorplan settings, and the floorplan check holds the placed
engine to it. The top's outline follows from four engines, three channels of 20.7 um, the
west section of 1,050 um for the r-t tables and the east section of 90 um,
with the height of the engine row, the bank band and the north channel.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um2)
   * - ``fit_engine``
     - 945.30
     - 478.72
     - 452,534
   * - ``segment_finder``
     - 4,995.14
     - 998.24
     - 4,986,349

The top is a 5.0:1 strip.

Spare cells
~~~~~~~~~~~

Release 1.1 adds spare cells to both levels, so that a later fix can be made
in metal alone. The spares go into the free sites of release 1.0's routed
layouts, and every other cell stays locked in place while they are
legalized.
Release 2.0 places the same clusters in its own flow, after global
placement, before the scan chains are stitched, so the spares are legalized
with the rest. Each cluster's flops take their clock through a spare clock
gate (sdlclkp_2) of the cluster, whose enable and test enable are tied low,
so they take no edge and draw no clock power. The gate's clock pin is a sink
of the level's tree like a register's, and no tree is built behind it. A fix
that needs a flop ties the gate's enable high in metal. The figures below
are release 1.1's; release 2.0's are 8 clusters and 368 gates (2.13%) in
the engine and 49 and 294 (2.19%) at the top, with the farthest free point
168.7 and 185.5 um from a cluster (R23).

Each level gets about 2% of its logic cells as spare gates, tie cells aside.
Every point of the core where a standard cell can stand (the rows outside
macros, hardened blocks with their halos, and placement blockages) lies
within 200 um of a cluster, so that a fix never needs a long wire to reach
a spare. The spare cell check holds each level to 1.5 to 2.5% and to the
200 um reach.

The clusters stand on a grid. The core is cut into equal tiles no larger
than the level's pitch, and each tile that holds free rows gets a cluster at
the free point nearest its centre. Where free rows lie beyond the reach of
these points, a cluster is added at the farthest of them, and a point whose
free area others already reach is dropped. The grid is planned to the reach
less the spread of a legalized cluster, and the placed clusters are held to
the full reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch (um)
     - Tiles (um)
     - Spread (um)
     - Clusters
     - Gates
     - Share of logic cells
     - Farthest free point (um)
   * - ``fit_engine``
     - 240 x 240
     - 4 x 2 of 234.0 x 233.9
     - 30
     - 8 of 46 gates
     - 368
     - 1.99% of 18,473
     - 167.5
   * - ``segment_finder``
     - 280 x 250
     - 18 x 4 of 276.9 x 246.8
     - 15
     - 49 of 6 gates
     - 294
     - 2.20% of 13,352
     - 185.0

The engine's core is one rectangle, and no point of a tile lies more than
166 um from its centre, so eight clusters reach all of it. The top's free
rows are bands and gaps between the engines, the banks and the tables, and
the reach takes 49 clusters there. One gate of each kind a cluster then
gives 2.2%, and a smaller cluster would leave a kind out. The engine's
figures come from its spare-cell stage, and the top's from the functional
ECO stage of run R16, which adds the spares after its patch (integration
notes, Spare cells).

.. list-table::
   :header-rows: 1

   * - Cell
     - Engine cluster
     - Top cluster
     - Use
   * - sky130_fd_sc_hd__dfrtp_1
     - 6
     - 1
     - new state, cleared by the reset like the design's control registers
   * - sky130_fd_sc_hd__nand2_1, sky130_fd_sc_hd__nor2_1
     - 10 each
     - 1 each
     - any logic function, together with the inverters
   * - sky130_fd_sc_hd__inv_2
     - 10
     - 1
     - a polarity, or a pair as a small delay
   * - sky130_fd_sc_hd__mux2_1
     - 4
     - 1
     - a select or a bypass
   * - sky130_fd_sc_hd__buf_4
     - 6
     - 1
     - a long wire or a split load
   * - sky130_fd_sc_hd__conb_1
     - 7
     - 1
     - tie cell, holding up to 12 inputs low

Every input of a spare is held low by a tie cell of its cluster, and every
output stays open. A tie cell keeps one free site on each side, as the
kit's npc.2 rule needs beside some cells.

A spare flop has D and RESET_B tied low, so it is held in reset and its
output never changes. Its clock pin still sits on a leaf net of ``clk``,
because the sign-off's constrained check fails every register that no clock
reaches, and it failed all 48 spare flops of the engine with their clock
pins open. Each flop of a cluster takes a different leaf among the nearest
ones. A leaf qualifies only where its registers keep 1 ns of setup slack at
their outputs and 0.1 ns of hold slack at their inputs, so that the added
load costs no critical path. The top's registers lie far apart, and the
spare flops' own wires on the leaves broke the clock slew limit at 146 pins,
so a top cluster's flop takes its clock through a clkbuf_8 beside the
nearest register of a qualifying leaf, and through a second clkbuf_8 beside
the cluster where that register lies more than 200 um away. These buffers
are named ``clock_spare_C`` and ``clock_spare_C_far``.

Spares stay outside the scan chains. They hold no state that a pattern
needs, and a chain through them would have to be rewired by every fix that
takes one. A spare flop that a fix takes into use stays unscanned. The
floorplan checks pass over the spares, and the spare cell check fails a
spare on a chain.

A spare is named ``spare_C_KIND_N``, with C its cluster, KIND the cell's
name without the library prefix and drive (``dfrtp``, ``nand2``, ``nor2``,
``inv``, ``mux2``, ``buf``, ``conb``) and N its index in the cluster. Tie
nets are named ``spare_C_tie_N``. Spares carry dont_touch, so that no later
repair sizes or removes them.

Release 3.0 outline
-------------------

Release 3.0 is a derivative of release 2.1 for a chip whose readout buffers
leave the block a strip at most 4,100.0 um long at the same height of
998.24 um (4.1:1). The RTL, the bench, the ports and their order on each
edge, the clocks, the modes, the port budgets and the bus latencies are
2.1's. Both levels are floorplanned and laid out again. Release 2.1 stays the
product for the 5:1 strip, and the figures in the sections above are its
own.

Engine width
~~~~~~~~~~~~

The engine keeps its height of 478.72 um, so the vote band, the banks and
the north channel above it keep theirs. Its width follows from its cells, its
routing and its pins:

- Cells. The synthesized netlist with every flop in its scan form takes
  195,515 um2. At a core of 805.00 by 467.84 um it fills 51.9% before
  placement. Taps, port buffers and diodes, spares and the first repair bring
  the placed layout to 56.3%, and the tree and the routed repair to 59.2%
  (run R27).
- Routing. Both buses cross the engine from west to east, 134 bits each way,
  one met3 track for each bit on a four-track step, so they take 134 of the
  688 met3 tracks of the core's height at any width. The rest of the routing
  grows with the logic. On met1 to met4 in this kit a final utilization of
  68% has routed clean and 74% has not, so we hold the final layout to 66%.
- Pins. The 134 pins on each side edge need 364 um at the four-track step, well
  inside the height. The 74 north pins take up to eight met2 tracks each,
  272 um, well inside any width considered.

The cells alone would allow a narrower engine, so the routing and the
strip set the width. We take 814.2 um, the largest multiple of the site
(0.46 um) under the 814.6 um of the die-area goal of 390,000 um2, which
gives 389,770 um2. The widths tried at global route and their figures are
in the release notes (Release 3.0) and run R27.

Utilization window and placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 50% at RTL freeze fixed the outline of the 5:1 product, which release
2.1 keeps. Release 3.0's engine has its own window, which the floorplan check
applies to the placed and to the final layout:

- At most 66%, two points under the 68% that routed clean on met1 to met4.
- At least 54%. Below that the same cells would need an engine over
  840 um wide, past the strip's bound (next section).

Global placement runs at a target density of 0.62, six points over the
placed utilization of 56%, which leaves the placer room to spread the line
fit's datapath. At 0.70 the placer packed the datapath into dense islands
with empty corners between them, the routed setup margin at ss came out
0.05 ns lower (+0.423 against +0.471 ns) and the engine's clock insertion
0.18 ns longer (2.44 against 2.26 ns at ss), which the top's clock targets
cannot absorb (Clock distribution in release 3.0).

The strip's bound
~~~~~~~~~~~~~~~~~

The top is the west section, four engines, three channels, the east section
of 90 um and two core margins of 5.52 um long. The channels are 20.24 um
once the engines' places are rounded to the met4 pitch. The west section must hold a
table (455.3 um) with its 10 um halo. With a logic column of about 100 um
beside the tables, four engines fit 4,100 um only at 840 um each or less,
and with no column at 865 um or less. At 814.2 um the length is 4,096.76 um
and the west section 678.04 um:

.. list-table::
   :header-rows: 1

   * - Part
     - Length (um)
   * - margins, west and east
     - 2 x 5.52
   * - west section
     - 678.04
   * - four engines
     - 4 x 814.20
   * - three channels
     - 3 x 20.24
   * - east section and rounding to the site
     - 90.16
   * - die
     - 4,096.76

The die is 4,096.76 by 998.24 um, 4,089,550 um2 against the goal of
4,092,784 um2.

West section
~~~~~~~~~~~~

The two tables side by side need 911 um and a gap, so they cannot stay as in
2.1. We arrange the section along the data flow: hits enter on the west edge,
address the tables' read ports, and the window builder and dispatcher send
windows into engine 0's west edge. AHB-Lite loads and reads the tables
through their write ports.

- The tables stand one above the other on the core's west edge. Table B, at
  the bottom, keeps its orientation (N) and table A, at the top, is flipped
  (FS). Both read ports (dout1 and addr1[2:0] on the north face, addr1[9:3],
  csb1 and clk1 on the east face) then look into the band between the tables
  and into the column east of them.
- The band between the tables is 53.38 um high. It carries the 66 hit pins on
  met3, spread over it in 2.1's order, and the tables' read wires. Global
  placement keeps out of it.
- The write ports' south face (din0, dout0, addr0[2:0], wmask0) looks into a
  channel along the core's south edge for table B (21.96 um) and along the
  north edge for table A (19.10 um). Their west-face pins (addr0[9:3], csb0,
  web0, clk0) face the core margin, as table A's did in 2.1. Each channel
  keeps a halo of 2 um on the table's side, so that its rows hold a buffer at
  each dout0 pin. Without them the repair put the first buffer 340 um away
  in the column and left the pins at up to 59 fF against their 27.6 fF
  limit. A row piece needs 14 um of height to keep its taps, so table B's
  channel is 18 um or more.
- The logic column between the tables and engine 0 is 222.74 um wide. The
  hit input, window builder, queue, dispatcher and AHB slave are placed in
  it, the AHB slave at the top under the AHB pins. The AHB, scan,
  ``fabric_clk``, reset and ``test_mode`` pins stand over the column on the
  north edge, in 2.1's order, and ``clk`` over the middle of the north edge.

Routes that cross the section are the hits (band), the tables' read data and
addresses (band and column), the write ports' wires (edge channels, up to
340 um to the column), the windows from the dispatcher into engine 0's west
edge (column), and the spine of ``clk`` and the met5 straps above. The
stacked tables keep every read wire within the band and the column. In the
routed top of run R27 the section holds 67 of the 848 gcell edges whose use
passes the router's adjusted capacity, none by more than 3 tracks and all
with free tracks, and the detailed route is clean.
The other arrangement that fits, tables stacked beside engine 0 with the
logic at the west edge, would send every window and every read between the
tables, through the same band.

Clock distribution in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its three parts (Clock distribution), with these changes for
the shorter strip:

- Engine 1's ``clk`` pin stands 116 um west of the root, so the spine merges
  a node within 150 um of the root into it (100 um in 2.1). A node of its
  own there put a third stage ahead of engine 0 and the west section.
- The west section's logic fills a column the height of the core, so its
  sinks are split at their median height into two regions, each with a tap
  at the middle of its sinks on the west spine node.
- The tap trees keep 0.12 ns of skew, against 0.2 ns in 2.1, so that the port
  registers stay within 0.30 ns of each other with the pads' balance of
  about 0.1 ns.
- The pads aim at the latest branch, since release 3.0 is a chip of its own,
  and a miss past the target counts 1.5 times one short of it when the count
  of pads is chosen, because the chip bounds the latest arrival.

Engine 3's ``clk`` pin is two spine stages from the root and arrives about
2.0 ns after it at ss. The top's port registers must see the clock no later
than 4.502 ns at ss (2.1's last, R23), with a mean of about 4.35 ns for a
spread of 0.30 ns, and each engine's registers must lie within 0.21 ns of
that mean. So the engine's own insertion must stay under
4.35 + 0.21 - 2.0, about 2.56 ns, and we bound it at 2.5 ns to keep half a
pad for the balance. The clock arrival check reads the insertion from each
corner's engine view at the pin's slew and fails above the bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of release 3.0
   * - latest ``clk`` arrival at the top's port registers, at ss
     - at most 4.502 ns
   * - spread of those arrivals, at ss
     - at most 0.30 ns
   * - the engine's insertion (view), at ss
     - at most 2.5 ns
   * - every target of Clock distribution
     - at every corner

The measured figures are in the integration notes (Release 3.0).

Release 4.0 timing
------------------

Release 4.0 is a 120 MHz speed grade of release 2.1 for a chip that runs the
trigger core at three times the bunch clock. ``clk`` is 8.333 ns in mode
``func`` with the same uncertainties (0.375 ns setup, 0.05 ns hold), and the
engines still take one window every 6 cycles, now one every two bunch
crossings. The RTL, the bench, every latency in cycles, the outlines, the
top's pins and their order, ``fabric_clk``, the AHB budget, scan and the
memories are 2.1's. Both levels are synthesized and laid out again for the
new period. Release 2.1 stays the 80 MHz product, and the figures in the
sections above are its own.

Arithmetic at 8.333 ns
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's netlists were synthesized for 12.5 ns, where the synthesis
builds ripple chains of full adders (0.9 ns each at ss). Placed and timed at
8.333 ns they miss by 2.92 ns in the engine (line fit multipliers, tangent
unit squares and products) and by 1.52 ns at the top (vote leader sums,
window builder mask). Synthesized for 8.333 ns, the same RTL gets carry
networks on these paths. At placement, with scan, clock gates, the 5%
derates and the uncertainty in and the clocks still ideal, the engine then
misses by 0.05 ns on one line fit multiplier and the top's data paths meet,
and the tree and the routed repair close both with margin. No stage needs a
change by hand, so every unit keeps 2.1's RTL, registers and latencies. The
engine's synthesized netlist grows from 14,972 to 19,357 cells. The worst
paths before and after are in run R29.

``FIT_MULTIPLIERS`` stays 2. The line fit's multiplier paths are the
engine's worst at placement and keep their margin after the routed repair,
so a third multiplier would add area and gain nothing.

SRAM reads
~~~~~~~~~~

The r-t lookup and the vote loop's D stage read an SRAM at the falling edge
and capture the data at the next rising edge, so they get half a period,
4.167 ns. The read takes at most 0.484 ns in the macros' typical view, 0.532
ns with the 10% derate. With the capture flop's setup of about 0.47 ns at ss
and the 0.375 ns uncertainty, 2.8 ns are left for the wire and the capture
logic, which hold a few gates. The address and controls are sampled at a
rising edge a whole period after their registers, with 0.113 ns of setup
after the derate.

Vote loop
~~~~~~~~~

The vote loop's C stage (forwarding from the three younger slots, the epoch
and written-bit tests, the count and the intercept sum, and the best-bin
compare) keeps one cycle, 7.958 ns after the uncertainty. Less the leader
registers' clock-to-output and setup, about 0.9 ns at ss, 7.0 ns are left
for the logic, which the synthesis for 8.333 ns reaches with carry networks
on the 24-bit sum. The loop keeps its four stages, so the latencies are
2.1's.

Port budgets
~~~~~~~~~~~~

The top's own budgets stay as the chip sees them:

- Hits and segments keep 5.0 ns outside, so 8.333 - 5.0 - 0.375 = 2.958 ns
  are left inside for each, against 7.125 ns at 12.5 ns.
- AHB-Lite keeps 11 ns of the 20 ns ``fabric_clk`` period.
- Every ``set_max_delay`` bound, the reset and both crossing directions,
  becomes one core period, 8.333 ns, so that the Gray-coded drop count never
  skews by more than one source period.

The engine's budgets are set again so that the parts of neighbouring engines
and of the top add up to the 7.958 ns that the uncertainty leaves. Each
group gets an inside budget at ss, counted from the mean clock arrival at the
engine's registers, and the outside delay is the rest:

.. list-table::
   :header-rows: 1

   * - Group
     - Inside (ns)
     - Outside (ns)
     - Other part of the path
   * - ``win_in_*``
     - 3.3
     - 4.658
     - previous engine's ``win_out_*`` (3.7) and the channel
   * - ``win_out_*``
     - 3.7
     - 4.258
     - channel and next engine's ``win_in_*`` (3.3)
   * - ``res_in_*``
     - 3.7
     - 4.258
     - previous engine's ``res_out_*`` (3.3) and the channel
   * - ``res_out_*``
     - 3.3
     - 4.658
     - channel and next engine's ``res_in_*`` (3.7), or the collector
   * - ``vote_*``
     - 4.0
     - 3.958
     - the vote unit's capture beside the engine
   * - ``best_*``
     - 4.5
     - 3.458
     - the vote unit's leader registers
   * - ``rst_n``
     - 3.5
     - 4.458
     - the reset from the synchronizer along the strip
   * - ``scan_in``, ``scan_out`` (func)
     - 5.0
     - 2.958
     - none in func, held by ``scan_en``

A hop's two inside parts add up to 7.0 ns and leave 0.958 ns for the
channel of about 20 um and the skew between neighbouring engines. In 2.1's
flat top the measured outside parts were at most 3.43 ns on ``win_in_*``,
3.10 ns on ``res_in_*`` and 2.12 ns on ``best_*`` (integration notes, Per-engine
port budgets), which the new outside parts keep. The feedthrough outputs keep
their hold budget of -0.30 ns. The port budget check holds every group at
every engine of the flat top to these figures.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset runs from the synchronizer in the west section to every flop
of the top and into each engine's ``rst_n``, and in test mode from the pin
itself. In 2.1 it reached the collector in 8.17 ns at ss through 19 small
buffers along the strip, within 12.5 ns but not within 8.333 ns. Release
4.0 bounds the pin's paths at 8.333 ns and gives each engine's ``rst_n``
4.458 ns outside, so the layout buffers the reset again with the strip's
length in view (its delay to the farthest flop is in the integration notes,
Release 4.0).

Utilization window and placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps 2.1's outline, 945.30 by 478.72 um with a core of 437,945
um2. Synthesized for 8.333 ns with every flop in its scan form, its netlist
takes 212,021 um2, 48.4% of the core before placement, against 195,515 um2
(44.6%) in 2.1. Release 4.0 therefore has its own window, which the floorplan check
applies to the placed and to the final layout:

- At least 50%: the netlist, the taps (1.7 points) and the port buffers
  already fill that much, so a layout under it has lost logic.
- At most 60%. Repair, the tree and the routed repair add 7 to 9 points on
  this engine, and 68% is the most that has routed clean on met1 to met4 in
  this kit.

Global placement keeps 2.1's target density of 0.60, about 8 points over the
placed utilization, which leaves the placer room to spread the line fit's
and the tangent unit's datapaths.

Clock targets
~~~~~~~~~~~~~

The chip sees ``clk`` as 2.1 gave it, so every target of Clock distribution
holds at every corner, and the port registers' arrivals stay within
0.15 ns of 2.1's first, mean and last (R23). Engine 3's ``clk`` pin is two
spine stages from the root as in 2.1, so the engine's own insertion keeps the
bound of 2.5 ns at ss derived for release 3.0 (Clock distribution in release
3.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of release 4.0
   * - latest ``clk`` arrival at the top's port registers, at ss
     - at most 4.6 ns, and within 0.15 ns of 2.1's 4.502 ns
   * - spread of those arrivals, at ss
     - at most 0.30 ns
   * - each engine's registers against the port registers' mean
     - within 0.21 ns
   * - neighbouring engines' ``clk`` pins, at ff
     - within 0.15 ns
   * - the engine's insertion (view), at ss
     - at most 2.5 ns

The measured figures are in the integration notes (Release 4.0).
