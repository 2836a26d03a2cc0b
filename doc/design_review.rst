Design review
=============

The plan was reviewed twice before the RTL was written, by reading it against
the requirements and working concrete cases through it. Each row below is a
case that broke the plan, with the fix that the specification now carries and
the test or run that covers it. Bench runs are named as the sign-off command
names them (``test=stream,case=wrap``). Rows marked open are listed in
signoff/pending or tb/pending until their run passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A bin voted in epoch 0 and untouched for a lap keeps tag 0 with its
       written bit set. At the next epoch 0 the first slots reach C before a
       clear made at W acts, so a count of 3 becomes 4.
     - high
     - The vector is cleared in the cycle in which slot 0 of the epoch-0
       window is in C. A W stage sets its bit only while its epoch is
       current.
     - top bench ``test=stream,case=wrap`` (two laps per engine, old bins in
       slots 0, 1 and 23) and the vote unit's assertion that no count exceeds
       the votes of the window so far; top bench ``test=restart`` (the first
       epoch-0 window after a core reset over counts of tag 0)
   * - 2
     - At R = H (D = 255, H = 442, r1 = r2 = 221) the minus root is 0/0 for a
       real slope of -0.578.
     - high
     - The cancelling root is computed in its conjugate form, chosen by the
       sign of D. A negative radicand or a zero divisor gives no vote.
     - model sweep over every radius pair, layer pair and tube offset against
       double precision; engine bench ``case=edges``
   * - 3
     - Four back-to-back votes to an unwritten bin give 3, because the
       second sees the written bit still clear and drops the forwarded
       count.
     - high
     - The written bit is checked on read data only. A forwarded value of
       the current epoch counts as written.
     - top bench ``test=stream,case=samebin``
   * - 4
     - Forwarding that matches on the epoch lets a stale read word through
       when the next window votes a bin that the previous one still has
       pending.
     - high
     - Forwarding matches on the bin alone, the youngest result wins, and the
       tag check follows. The bench's bank model returns X when a read and a
       write of one address meet.
     - top bench ``test=stream,case=wrap`` and ``case=samebin`` with the
       X-returning bank model
   * - 5
     - A two-flop synchronizer on the fabric reset keeps the slave in reset
       for two cycles in which the master may already write.
     - high
     - ``ahb_hresetn`` resets the slave directly, with recovery and removal
       timed against its input delay.
     - top bench ``test=resets`` (write in the first cycle after the release,
       then read back); sign-off recovery and removal
   * - 6
     - Software clears the stop bit and writes the table back to back; the
       writes get OKAY while port 1 reads.
     - medium
     - A table write needs the stop bit and the synchronized acknowledge.
     - top bench ``test=ahb`` (stop, run and write back to back at varied
       phases)
   * - 7
     - Shift mode gave ``fabric_clk`` the core's 375 ps.
     - medium
     - ``fabric_clk`` keeps 600 ps in both modes.
     - sign-off timing, sdc item in mode shift
   * - 8
     - An engine ``test_mode`` input would have no reader.
     - medium
     - The engine has no ``test_mode`` port.
     - engine sign-off, structure check
   * - 9
     - The north band is too low for the bank, the vote unit, the channel and
       two default halos.
     - medium
     - Band of about 500 um, only capture registers and cycle-C logic under
       the bank, halos of 10 um, north channel for the write port.
     - floorplan check in CI; global-route overflow in the north band
   * - 10
     - Two tables side by side leave 39 um for three macro gaps in the west
       section.
     - medium
     - West section of about 1,050 um, table A in FS and table B in S.
     - floorplan check in CI; router pin access; global-route overflow
   * - 11
     - A zero-wait AHB table read misses the 11 ns output budget by 2.2 ns.
     - medium
     - Every transfer takes one wait state and table read data is
       registered.
     - sign-off setup on ``ahb_hrdata`` at ss in func; top bench
       ``test=ahb`` checks ``ahb_hreadyout``
   * - 12
     - The top's estimate leaves out the written vectors.
     - low
     - The top estimate is about 17,500 cells.
     - first synthesis cell count per ``vote_unit`` in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - At the wrap, the clear made in cycle T acts only from T+1, so the
       first slot of the new epoch 0 still sees an old written bit in T and
       adds to last lap's count.
     - high
     - In the cycle that clears the vector every written bit reads as clear.
     - top bench ``test=stream,case=wrap`` and ``test=restart``
   * - S2
     - Stop, run and stop written back to back leave a stale acknowledge at
       1, so a table write is accepted while the core reads the tables.
     - high
     - A change of the stop bit is refused with ERROR until the synchronized
       acknowledge equals the bit's present value.
     - top bench ``test=ahb`` at varied clock phases
   * - S3
     - With D = 0 and equal radii the minus root takes the conjugate form,
       0/0, so one outer tangent of a perpendicular track is lost.
     - medium
     - The conjugate form is taken only where s D < 0, so D = 0 uses the
       first form for both roots.
     - model sweep; engine bench ``case=edges``; top bench
       ``case=samebin``
   * - S4
     - The fit's constant table, indexed by the layer subset alone, cannot
       give a weighted fit when weights differ between hits.
     - high
     - Two weights, chosen by radius; the table has 81 entries indexed by
       each layer's state (absent, weight 1, weight 2) and holds the
       weighted sums and the inverse determinant.
     - engine bench ``case=random`` and ``case=edges`` against the model
   * - S5
     - A table read right after a table write needs port 0 twice in one
       cycle.
     - medium
     - Every transfer has one wait state, and a write uses port 0 in its
       first data cycle, so the following read's address is sampled a cycle
       later.
     - top bench ``test=ahb`` (write then read without idle cycles)

Review of the clock pin move
----------------------------

Moving ``clk`` from the west end of the north edge to its middle changes the
architecture, so the change was reviewed against the requirements and the
specification alone, by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The block closes met1 to met4 and carries its straps on met5, so the
       chip can reach a pin at x = 2,497 um only along the north edge. If
       the chip's clock arrives at the west end with the other north pins,
       that run is about 1,440 um, 0.9 to 1.5 ns of the chip's buffers,
       more than the 0.8 ns that the move saves.
     - high
     - The integration notes give the pin's place and layer and state that
       the chip must bring ``clk`` to the middle of the north edge. Where it
       cannot, the pin goes back to the west end by one floorplan setting
       and the spine is four stages deep again (R12).
     - integration notes (Placement and pins, Clocks and resets)
   * - P2
     - The spine stays two stages deep on the west side only if the
       engines' clk pin lies far enough east in the engine; the plan did not
       give its place.
     - medium
     - The specification gives the engine's clk pin at 480 um from its west
       edge, so engine 1's node merges with the root, and the spine is two
       stages deep on both sides.
     - R13 (clock stage report: root, engine 0 and west nodes on the west
       side, engines 2 and 3 on the east side)
   * - P3
     - Each engine may land within 0.21 ns of the mean, so neighbours can
       differ by 0.42 ns, against a hold tolerance of 0.30 ns on a
       feedthrough hop that also has to cover 0.14 ns of on-chip variation
       at ff.
     - medium
     - New target: clk pins of neighbouring engines within 0.15 ns of each
       other at ff.
     - R13 clock arrivals at ff; per-engine port budget table, hold column
   * - P4
     - After the move the hops between engines 0, 1 and 2 part at the root,
       so the variation of their unshared clock paths is 0.36 to 0.51 ns,
       not the 0.3 ns the plan gave, and the setup margin is 1.15 ns, not
       1.5 ns.
     - low
     - The specification restates both figures.
     - specification (Port budgets)
   * - P5
     - The specification pointed to measured insertion figures that the
       integration notes did not give.
     - low
     - The integration notes give insertion and spread at every corner for
       both clocks.
     - integration notes (Clocks and resets), R13
   * - P6
     - The first hit after ``rst_n`` is counted in edges at the pins, but
       the registers see each edge about 4.2 ns later at ss, so a release
       early in a cycle is taken one edge sooner.
     - low
     - The interface notes count edges at the registers and say when the
       count holds at the pins.
     - interface notes (Resets)

Closure review
--------------

After both levels had first passed sign-off (R09, R10), the hand-off was
read as chip integration would read it. Each row below is a fault found
then, with its fix and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Every engine port had 4.0 ns outside on each side, so each side could
       use 8.5 ns inside, and a hop from engine k to engine k+1 could take
       17 ns of the 12.5 ns period while both engines passed their own
       sign-off.
     - high
     - Each port group has an inside budget at ss, and the budgets of every
       hop add up to the period with the channel and the uncertainty
       (specification, Port budgets). The feedthrough outputs also hold
       0.35 ns after the mean clock at ff for the skew between engines.
     - engine signed off against the budgets (R11, R14); per-engine table
       measured in the flat top of R14 (``make check-port-budgets``, which
       fails on a tightened window budget)
   * - C2
     - The stock tree builder clocked the top from a root at the north-west
       corner, 5 mm from engine 3, for an insertion of 6.63 to 7.49 ns at
       the port registers at ss.
     - high
     - A spine along the north channel with a feed buffer for each engine
       and a tap for each region, early branches padded to the latest, and
       the clk pin over the middle of the north edge (specification, Clock
       distribution; reviewed in P1 to P6).
     - R12 (spine, pin at the west end, 4.82 to 5.06 ns); R14 (pin in the
       middle, 4.02 to 4.31 ns at the port registers at ss)
   * - C3
     - The met5 straps were the top's supply pins over their whole length,
       so the IR check fed every point and gave 0.034%, which the chip
       cannot do.
     - high
     - The pins are the met5 strap ends on the west and east edges, and the
       IR check is fed there. The straps were widened from 3.2 to 6.4 um to
       keep the via4 arrays beside the feeds within the technology LEF's
       current limit.
     - R14 (0.32% on VPWR, 0.29% on VGND, against the top's 2%)
   * - C4
     - The eight chains held 73 to 4,303 flops, so one pattern took 4,303
       shift cycles.
     - medium
     - One engine chain in each top chain, the top's flops spread to even
       the lengths, the ``fabric_clk`` flops at the head of chain 7 behind a
       lockup latch, both shift clocks from one tester clock.
     - R13, R14: chains of 2,580 and 2,579 flops, every chain shifted in the
       scan shift simulation
   * - C5
     - Mutants that more traffic or a better start would catch survived:
       the written-vector clear, the drop count's Gray bit 11 and
       saturation, the stop acknowledge, ``best_valid`` without reset, the
       divider's remainder.
     - medium
     - New runs ``test=restart`` and ``test=drops``, acknowledge edges in
       ``test=ahb``, division windows in the engine's ``case=edges``.
     - R14 (top 29 of 30 and 20 of 20, engine 30 of 30 and 19 of 20)
   * - C6
     - The bench drove ``ahb_hready`` from the block's own
       ``ahb_hreadyout``, so no address phase was ever held while another
       slave waited.
     - medium
     - A second slave with 0 to 3 wait states on the bus, back-to-back
       transfers to both, and assertions that the block takes an address
       phase only with HREADY high.
     - every top bench run; ``make ci-hready-bad`` fails on a slave that
       ignores HREADY
   * - C7
     - The result station's collision assertion was never seen to fire, and
       the engine's placed layout was not held to its floorplan.
     - low
     - An engine bench run that drives a segment into the insertion cycle,
       and the floorplan check for the engine (outline, utilization, pins,
       chains, layers).
     - ``make ci-collision-bad``; ``make engine-floorplan-check`` and its bad
       layout ``ci-engine-floorplan-bad``
   * - C8
     - The run records gave no worst paths.
     - low
     - Each sign-off record and the flat timing notes give the five worst
       setup paths at ss and hold paths at ff of each mode.
     - R11, R14; flat timing notes

Review of release 1.1
---------------------

Release 1.1 adds the segment quality threshold (specification, Segment
quality threshold) by a functional ECO on release 1.0's routed top, and
spare cells in both levels. The plan's review gave rows Q1 to Q4. A second
reading by one reviewer who had not written the change, of the
specification, the interface notes, the RTL, the ECO's patch and stages and
the constraints, gave rows R1 to R6 against the first ECO layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - With QMIN = 0xB a start write clears the stop bit, the stop
       synchronizer takes it, and ``ahb_hresetn`` is asserted before the
       copy loads. A copy loaded from QMIN itself would take 0, a mix such
       as 0x9, or a metastable value.
     - medium
     - The copy loads from a hold register without reset that follows QMIN
       only while the stop bit and the synchronized acknowledge are 1 and
       ``ahb_hresetn`` is high, so it is still from the start write until
       the next acknowledged stop.
     - ``test=qmin,case=quality,seed=12`` asserts ``ahb_hresetn`` at every
       fabric cycle from 0 to 9 after the start write: the core keeps its
       old copy or takes the held value, never a cleared or mixed one; the
       slave's assertion that the hold register stays still from a start
       write to the next acknowledged stop, which ``make ci-qmin-hold-bad``
       sees fire on a hold enable without the acknowledge term
   * - Q2
     - Run A with QMIN = 0 is stopped, QMIN = 4 is written once the
       acknowledge is seen and the core is started at once. The copy loads
       while run A's windows still drain, so some of its 3-hit segments
       are suppressed.
     - low
     - A segment is judged by the copy in force when it reaches the
       collector. The interface notes say so, with the drain time of about
       150 cycles.
     - ``test=qmin,case=quality,seed=12``: 19 segments meet QMIN 0 and 13
       meet QMIN 4, 10 of them suppressed, each against the model's rule
   * - Q3
     - A plain ``dfrtp`` spare is reported by the project's checks as not a
       scan flop, and a scan flop off every chain as a flop on no chain.
     - low
     - The project's floorplan and scan checks skip ``spare_*`` by name,
       with the reason, and a spare-cell check of its own holds the spares
       to their names, mix, ties and reach.
     - the floorplan checks and the spare-cell check on the 1.1 layouts of
       both levels; their bad layouts in CI
   * - Q4
     - The new ``fabric_clk`` flops join chain 7 ahead of its lockup latch
       and the ``clk`` flops another chain, so the spread of 2,580 and
       2,579 reaches 5 against the specification's one.
     - low
     - The ECO moves single flops from chain ends and writes its own stitch
       log (specification, Test).
     - scan shift simulation on the 1.1 netlists against the ECO's stitch
       log: four chains of 2,582 flops and four of 2,581
   * - R1
     - The top bench's ``test=ahb`` still took 0x0010 as unmapped. Its read
       now got OKAY and its write set QMIN to 0xE, which dropped every
       segment of the run.
     - high
     - The run takes 0x0014 as unmapped and checks QMIN as a register: read
       after reset, byte address and upper bits ignored, a write refused
       while running.
     - ``test=ahb,case=random_2,seed=8``
   * - R2
     - No run set QMIN to anything but 0, so a mutant in the compare, the
       rejected term or the load pulse passed every run.
     - high
     - A run of its own for QMIN: all 16 values against segments of every
       reachable quality, refused writes, writes across the acknowledge's
       rise, Q1, Q2, and each reset alone and both together with an access
       in the first cycle after it.
     - ``test=qmin,case=quality,seed=12``; ``make check-qmin-mutants`` (25
       planted bugs in the new logic, all caught)
   * - R3
     - All nine new ``fabric_clk`` flops hung on one leaf of the tree, and
       the clock slew at tt reached 0.159 ns against 0.150 ns.
     - medium
     - Each new slave flop takes the leaf of the nearest slave flop, two new
       flops a leaf at most.
     - sign-off ``clocks`` on the 1.1 top
   * - R4
     - The layout's timing, at the functional periods, saw a hold miss of
       2.11 ns on the lockup latch's step, which shift mode does not have,
       and repair put six delay cells behind the latch.
     - low
     - The layout's constraints leave that step's hold to shift mode.
     - the ECO's timing stage adds no cell behind the latch; sign-off hold
       in shift mode
   * - R5
     - The documents still gave release 1.0's chain figures and said every
       chain is ordered by place.
     - low
     - The specification (Test) gives the ECO's chains and how they were
       made.
     - ``make check-scan-top`` against the ECO's stitch log
   * - R6
     - The specification said the hold register is still for two ``clk``
       cycles before the load pulse. After a fabric reset the hold register
       can change at the edge at which the stop bit falls.
     - low
     - The text now counts from that edge: the copy loads at least two
       ``clk`` cycles after the synchronizer's first stage has seen it, and
       the path is bounded to 12.5 ns.
     - ``test=qmin,case=quality,seed=12`` (resets in traffic); the
       crossing's bound in sign-off ``slack``

Review of release 1.2 and the releases' form
---------------------------------------------

Release 1.2 is a metal-only revision of the top on release 1.1's routed
layout, and with it every release after 1.0 moved into ``eco/``. The plan's
review of both gave rows M1 to M3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Release 1.2's start was defined twice: once as release 1.1 rebuilt
       from its commit, whose own rebuild of 1.0 needs the history again
       and builds 1.0 and 1.1 twice, and once as 1.1 rebuilt from the tree
       and its patch, where ``make signoff THREADS=16`` lays out 1.0 and
       both ECOs at 16 threads. The router repeats only at one thread
       count, and no hash of 1.1 was committed, so 1.2's metal could be
       drawn on base layers that were never made.
     - medium
     - One start, the copy of 1.1 built from the tree and ``eco/1.1/``.
       Every layout stage of the chain runs at eight threads with the
       command line's variables dropped, and each release's final DEF
       hashes are committed and checked before the next release's stage.
     - the release run from a clean export without history compares every
       release's final DEFs with their hashes (R18); the chain with
       ``THREADS=16`` on the command line gives the same hashes (R18);
       ``make ci-release-hashes-bad``
   * - M2
     - A release folder with RTL and test patches alone cannot rebuild
       1.1. With release 1.0's constraints, layout mode sets hold false
       paths both ways between ``clk`` and ``fabric_clk``, so the timing ECO
       leaves out the hold buffers on the QMIN crossing and the new scan
       paths (178 in R16), the DEF differs from R16's, and shift-mode hold
       fails at sign-off. The layout default of the Makefile, the top's
       timing ECO, the spare settings and the bench's run list were edited
       in place as well.
     - medium
     - Each release's patch holds every file that the release changed,
       constraints, flow settings and scripts, the bench's run list and the
       Makefile included, and all of the release's stages and sign-off
       configurations read the patched copy.
     - 1.1's final DEFs rebuilt from ``eco/1.1/`` equal R16's; shift-mode
       hold in 1.1's own sign-off (R18)
   * - M3
     - The plan said that every register's reset value is release 1.1's,
       while the ID changes. A bench written from that sentence expects
       0x53460001 after reset and fails a correct 1.2 netlist.
     - low
     - Every register's reset value except the ID's is release 1.1's. The
       ID reads 0x53460002, its low half counting the revisions of the
       register interface (interface notes, Registers).
     - every top bench run reads ID after its first reset, and
       ``test=qmin`` after each reset alone and both, expecting 0x53460002
       (R19); the QMIN mutants with
       release 1.1's ID and two other ID values are caught

A reading of the 1.2 change by one reviewer who had not written it, of the
specification, the interface notes, the RTL and the bench, gave rows N1 to
N4. It found no fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - A QMIN decode that ignores any one of ``haddr[3]`` or ``haddr[15:5]``
       passed both the QMIN and the ahb run: 11 of the 12 single-bit
       decode faults survived. In release 1.2 such an alias would answer
       OKAY and write QMIN at any time, where the interface notes give
       ERROR.
     - medium
     - The ahb run writes and reads every single-bit alias of 0x0010:
       ERROR and QMIN unchanged at the unmapped ones, and a table entry
       only at 0x1010 and 0x2010.
     - ``test=ahb,case=random_2,seed=8``; the alias decodes of bits 3, 9
       and 12 among the QMIN mutants, caught (R19)
   * - N2
     - The specification said that with QMIN = 0 the block behaves as
       release 1.0. From 1.2 a write of 0 while running leaves QMIN reading
       0 while the copy still drops segments until the next start, and the
       ID and 0x0010 differ from 1.0 anyway.
     - low
     - With the copy at 0 every segment passes; with QMIN unwritten since
       both resets the block is 1.0's apart from 0x0010 and the ID; a QMIN
       read gives the value that the next start after an acknowledged
       stop takes.
     - ``test=qmin,case=quality,seed=12``: a write while running reads back
       at once, and the probe still meets the old copy
   * - N3
     - The specification said that the writes behind the start write show
       the stop term of the hold enable at the ports. They reach QMIN after
       the copy has loaded, so without the term only the assertion sees
       them.
     - low
     - The term shows at the ports through a core reset with the stop bit
       at 0, which restarts the core with the hold register's value.
     - ``test=qmin,case=quality,seed=12``, the write in ``rst_n`` with the
       stop bit at 0; the mutant without the stop term is caught (R19)
   * - N4
     - The verification notes still gave 1.1's refused writes, two rows of
       the interface notes' table were loose (the hold register keeps its
       value only until the forced stop is acknowledged; a quick restart
       judges by the copy taken then), and the release notes had no 1.2
       section.
     - low
     - Both notes follow release 1.2, and the release notes give it.
     - none needed

Review of release 2.0
---------------------

Release 2.0 is a power revision of both levels: a new implementation from
an RTL with clock gates, keeping release 1.2's function, registers, pins,
outlines, clock as the chip sees it and bench. The plan was reviewed
against the requirements, the released 1.2 specification, integration
notes, RTL, clock tree script, bench, release copy script and sign-off
configurations, without a flow run. The review gave four cases, E1 to E4,
and found sound the latency (no cycle added), the frozen pins, the locked
bench (it checks window and result data only while their valid bit is set),
scan, IR and the chain's run time. The frozen pins needed more than the
review expected: the pin placement follows the netlist, so 2.0 draws the
top's pins from release 1.2's DEF (R23).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The top's tree script padded its branches against a constant engine
       insertion of 2.05 ns, and the clock arrival script only printed. A
       gated engine tree lands its registers later, and pads can only delay,
       so every branch of the top would pass the 4.6 ns bound while the chip
       balances its own tree against 1.2's arrivals.
     - high
     - The pads follow each corner's engine view (``max_clock_tree_path``
       over the pin's slew). The engine's tree keeps its insertion near
       1.2's: gated nets are built first, each gate drives its leaves
       without a root buffer of its own, and the trees use clkbuf_8 and
       clkbuf_16. ``check-clock-arrivals`` fails where the port registers'
       arrival of ``clk`` passes 4.6 ns at ss or moves more than 0.15 ns from
       1.2's at any corner.
     - ``check-clock-arrivals`` on 2.0's final top at every corner, and its
       bad case; the arrivals against 1.2's in the integration notes
       (R23, R24)
   * - E2
     - Neither power figure was taken at full rate: the top's averaged the
       whole workload run, 85% of it the table load with the core stopped,
       and counted each engine at its first bench run with 18% of its
       cycles idle.
     - high
     - The engine is judged on its passthrough run and the top over the
       traffic window, in each release's own configuration. 1.2 was
       measured again the same way as the baseline, and the goals cut it by
       15% and 12%.
     - the baseline R22; 2.0's sign-off with the power goals (R23, R24)
   * - E3
     - The change list named logic that 1.2 does not have: SRAM chip
       selects that are already inactive without an access, fit multiplier
       operands already zero when nothing issues, and holding registers in
       the tangent unit, which is a pipeline that loads every stage.
     - medium
     - The list was written again from 1.2's RTL: gates on groups that held
       through a multiplexer, per-stage gates on the pipeline and the
       stations, classed as changes to what an unused register holds, and
       the two void items named as not changes.
     - the split by unit and cell class in R22, and the release notes'
       table of changes and the figures that each moved (R23)
   * - E4
     - Clock gates inferred by synthesis could not be carried in a release's
       patch, because the synthesis settings stand in ``tools/``, which every
       release shares, and an inferred gate stands outside the
       ``clock_gate`` wrapper.
     - medium
     - Every gate is written in the RTL through the wrapper, test enable on
       ``scan_en``, and synthesis infers none.
     - the floorplan checks of 2.0's layouts (every gate an sdlclkp behind
       the wrapper, ``SCE`` on ``scan_en``, with their bad layouts); 1.0 to
       1.2 rebuilt to their hashes in the release run (R24)

Review of release 3.0
---------------------

Release 3.0 is a derivative of release 2.1 for a strip at most 4,100 um
long: the same RTL and bench, both levels floorplanned and laid out again on
a smaller outline, with everything that the chip sees at the ports kept. The
plan was reviewed against the requirements, the plan's section on 3.0, and
the released layouts' floorplan, pin and settings scripts, specification and
run records, without a flow run. The review gave five cases, D1 to D5, and
found sound the stacked tables with the hit pins between them, the logic
column of about 200 um, the kept station counts of both buses, the die-area
goals, the frozen pin order and the power and IR targets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The plan let neighbouring engines' ``clk`` pins differ by 0.42 ns,
       which is the setup-side figure. With engine 2's pin 0.40 ns behind
       engine 1's at ff, skew and 0.14 ns of on-chip variation come to
       0.54 ns against the feedthrough hop's 0.30 ns hold tolerance.
     - high
     - Every clock target of the specification holds at every corner,
       neighbouring engines' ``clk`` pins within 0.15 ns of each other at ff.
       The clock arrival check now holds each target of the specification
       (Clock distribution) in its own line, the neighbour rule among them.
     - ``check-clock-arrivals`` on 3.0's final top at every corner
       (neighbouring pins at most 0.050 ns apart at ff) and flat hold at ff
       (R27, R28); the bad case names each bound
   * - D2
     - The fallback outline could not fit the strip: an engine that closes
       only at 55% (881 um) leaves 416 um for the west section, narrower than
       one table.
     - high
     - The specification gives the strip's bound for the chosen arrangement
       (840 um with a logic column of about 100 um). Engine outlines are
       judged at global route before any top work, 814.6 um first.
     - the outline attempts at global route and routed (release notes,
       Release 3.0; R27) and the top's die-area goal (4,089,550 of
       4,092,784 um2, R27)
   * - D3
     - The engine's insertion was called free, but the top's arrival targets
       bound it: engine 3's pin arrives about 2.0 ns after the root at ss,
       so an insertion over about 2.6 ns breaks the 4.502 ns target or the
       ff rules.
     - medium
     - The specification derives a bound of 2.5 ns at ss from the spine
       (Release 3.0 outline), and the clock arrival check reads each
       engine's insertion from its view and fails above it.
     - ``check-clock-arrivals`` on 3.0's views and final top (2.26 ns at
       ss) and its bad case with a bound of 1 ns (R27)
   * - D4
     - CI already ran past 20 minutes (21 min 31 s at six threads for 2.0),
       2.1's was not timed, and the plan adds 3.0's engine synthesis,
       floorplan and placement.
     - medium
     - 2.1's CI was timed step by step first. CI places 3.0's engine and top
       in place of the tree's frozen 1.0, whose layouts the release chain
       checks by hash, and runs the release source checks for the two
       products only.
     - the CI time table in R27; ``make ci`` in a clean clone with an empty
       HOME (R27)
   * - D5
     - "Utilization as every release" contradicted the outline: the engine
       settings held it to 47 to 56%, and at 814.6 um the layout lands near
       59.5%. A placement density of 0.60 against 56% left the placer no
       room to spread.
     - medium
     - 3.0's engine has its own window (54 to 66%) and placement density
       (0.62), derived in the specification (Release 3.0 outline), and the
       floorplan check holds the placed and final layouts to the window.
     - ``engine-floorplan-check`` on 3.0's placed layout (56.3%) and
       ``check-floorplan-final`` (59.2%), with the bad layout at 2.8% named
       against the window (R27)

Review of release 4.0
---------------------

Release 4.0 is a 120 MHz speed grade of release 2.1: the same function
cycle by cycle, the same pins and outlines, ``clk`` at 8.333 ns, with both
levels synthesized and laid out again. The plan was reviewed against the
requirements, the plan's section on 4.0, the two limits files of 4.0 and the
kit's Liberty, without a flow run. The review gave two cases, G1 and G2, and
found sound the 2.96 ns left inside the block for hit and segment paths, the
half-cycle SRAM read with about 2.7 ns of slack at 8.333 ns, the 8.333 ns
bounds and the 2% margin, and both limits files.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The locked bench runs the core clock at 12.5 ns unless told
       otherwise, so 4.0's power, traffic window, IR drop and the resets in
       each cycle of a stop handshake would see 80 MHz, and read up to a
       third low.
     - high
     - Every run of the top and engine benches in 4.0 passes the benches'
       own ``+period_ns=8.333``: sign-off's bench, gate and mutant runs, the
       workload and the engine's passthrough, and the project's own bench
       runs (the QMIN mutant check's ahb run at 8.334 ns, whose 1 ps steps
       the simulator needs, verification notes, Release 4.0). The release copy script lets a design release change that
       option in the designs' bench runs and refuses any other bench change.
       The locked top bench sets ``fabric_clk`` to 1.6 times the core period
       and has no option for it, so its runs toggle ``fabric_clk`` at 13.34
       to 13.38 ns and not at 20 ns. The top's bench clock item, its power
       and its IR drop therefore stay open in release 4.0's pending list
       until a bench release gives the fabric clock an option of its own.
     - ``ci-release-period-bad`` (a period-only copy gives a patch that
       applies, a copy that also drops a run is refused); the engine's power
       at 8.333 ns, 32.928 mW, and its IR drop, signed off (R29); the top's
       power from sign-off's own power files as an estimate, with the
       traffic window against the cycle count times 8.333 ns (R29); the
       top's three pending rows
   * - G2
     - Hand changes that move registers would take the tangent unit, line
       fit or window builder out of the register-by-register proof against
       2.1, and a sign computed a stage early would lose votes near R = H
       that the locked bench seldom sees.
     - medium
     - Release 4.0 needs no hand change: synthesized for 8.333 ns, 2.1's
       RTL meets the period at both levels, so every register is kept. Both
       levels' synthesized netlists are proved equal to 2.1's RTL register by
       register, with every register compared in every cycle. The engine's
       synthesized netlist also runs side by side with 2.1's RTL from reset,
       on directed windows at the tangent unit's and the line fit's hazards
       and 20,000 random cycles, and every output is compared in each cycle
       in which its valid is high.
     - ``check-equivalence-previous`` (engine equal in 1,195 s, top equal,
       R29); ``check-engine-compare`` (R near H 600 times, 64 of them at
       R = H, a negative radicand 48, a zero divisor 32, slopes at both ends;
       15,197 windows, 10,329 segments and 3,813 votes compared) and its bad
       case with two planted differences, in ``make signoff``

Faults of the 4.0 plan found by 4.0's sign-off
----------------------------------------------

Two faults of the 4.0 plan came to light in 4.0's own sign-off and its
release runs rather than in the review. The plan of release 4.1 carries the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G3
     - The fix of G1 kept the fabric clock at 20 ns, but the locked top
       bench ties it to 1.6 times the core period, so at 8.333 ns every run
       toggled it at 13.34 to 13.38 ns. Sign-off's bench check failed on
       the clock, the power check refused the workload, the IR drop check
       had no power, and the resets in each cycle of a stop handshake ran at
       a clock ratio of 1.6 instead of 2.4. The top of 4.0 ended SIGNOFF OPEN
       on three items (R29).
     - high
     - Release 4.1, a bench release on 4.0's layouts: the top bench takes
       ``+fabric_period_ns``, every 4.1 run passes 8.333 and 20 ns, the
       X-check and bus latency benches take the same options, every clock
       edge lies on the bench's 100 fs step, and the resets run sweeps every
       core cycle of a stop handshake at the ratio of 2.4 (verification
       notes, Release 4.1).
     - 4.1's sign-off of both levels with no pending row, the bench's
       ``clock/fabric_clk`` at 20.01 to 20.07 ns, the top's power at full
       rate (218.6 mW) and IR drop (0.451%) signed off (R33), and with the
       release bars in R34; the sweep's 96 resets over 16 positions, bounded
       at 11 core cycles for a stop and 9 for a run, and
       ``ci-handshake-bad``; ``ci-edges-bad`` for the edge check
   * - G4
     - Release 4.0's locked limits had the tree's file names. Sign-off's
       lock item asks each configuration to include every locked limits file
       of its name, so with both ``signoff/fit_engine.limits.toml``
       (12.5 ns) and ``eco/4.0/fit_engine.limits.toml`` (8.333 ns) locked,
       every configuration of every release failed it from the tree, none
       could include both, and a pending row on the lock was refused (R31).
     - medium
     - The grade's locked limits are renamed
       ``eco/4.0/fit_engine_120mhz.limits.toml`` and
       ``segment_finder_120mhz.limits.toml``, and the grade's configurations
       take those names. The own include check and its open item went.
     - sign-off's lock and design checks of all 34 configurations from the
       tree (``check-release-locks``, in CI); release 1.0's own sign-off from
       the tree, PASS at both levels (R32)

Review of release 4.1
---------------------

The plan of release 4.1 was reviewed against the requirements, the plan,
and 4.0's configurations, patch, release copy script, Makefile, verification
and interface notes and run records, without a flow run. The review gave
three cases, H1 to H3. It found sound that the renamed limits equal 4.0's,
that a fabric option of 20 ns with the bench's drift stays within sign-off's
tolerance, that the chain builds 4.1 from 4.0's copy after its hash check and
that no layout reads a sign-off configuration, that the bench kind guards
every design file, and that 4.0's layouts already meet the 0.17 ns goals.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - A run writes to ``build/signoff/NAME/``, so the renamed configurations
       would move the engine's report away from the path that the top's
       configuration reads (levels check, engine power), and the own checks'
       paths to sign-off's extraction and timing reports, the release step's
       verdict, the record rows and 4.0's pending rows would name folders
       and configurations that no longer exist.
     - high
     - Each run of 4.0 and 4.1 keeps its level's folder with ``--out``
       (``build/signoff/fit_engine`` and ``build/signoff/segment_finder``),
       so every reader keeps its path. The record rows are written again
       under the new names with ``--record`` in 4.1's copy (the top's
       traffic window moved to 54,836 to 61,260 ns), and 4.0's rows and
       pending rows take the new names in 4.0. 4.1's patch removes 4.0's
       pending list.
     - both levels SIGNOFF PASS with the engine's report read from its kept
       folder (R33); ``make signoff`` from a clean export, both levels of
       4.1 with the release bars and the record check, and every own check
       on the kept paths (R34)
   * - H2
     - 4.0's estimate of the top's power, 183.8 mW, was the top's own table
       (52.116 mW) and four engines at 32.928 mW, without the six SRAMs'
       stated 36 mW that 2.1's 153.045 mW holds, so 4.1's signed-off figure
       would have read as a rise caused by the bench.
     - medium
     - The estimate is restated like for like at 219.8 mW in 4.0's
       documents (release notes, integration notes, R29's record), with
       4.1's figure beside it.
     - sign-off's power check of 4.1 at full rate, 218.6 mW (R33); the
       release notes, Targets and results of the products
   * - H3
     - Without the own include check nothing checks a configuration's
       includes where the locked files are out of reach: in a clean export
       sign-off's lock item compares nothing, so a configuration of 4.1 that
       took the 12.5 ns limits would pass there.
     - low
     - None. The lock item is sign-off's own, CI has the locked files in
       reach, and the project keeps no copy of a sign-off check.
     - sign-off's lock check of every configuration in CI
       (``check-release-locks``)

Review of the reset mend (releases 2.2, 3.1 and 4.2)
----------------------------------------------------

Two reset races at the block's crossings, J1 and J2, came in from outside
the reviews, and the same reading of the banks' write ports gave J3. Both
races need a reset inside a window of well under a nanosecond and show
nothing at the ports in a simulation without delays, so the new reset race
bench models the reset tree's skew or watches the memories' inputs. The
mend was then read by one reviewer who had not written it, against the
RTL before and after, the interface notes and the specification, with cases
worked in simulation. That reading gave J4 to J7.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - Five drops (Gray 0x0007). ``rst_n`` falls 0.2 ns before a
       ``fabric_clk`` edge, and with the reset tree's skew the fabric's first
       stages take bit 2 still set and bits 1 and 0 cleared. A DROPS read
       whose D1 follows returns 7, a count that the core never held.
     - medium
     - The fabric takes a synchronized word only when it equals the word of
       the cycle before, which a word mixed by the clear never does.
     - reset race bench ``test=drops_reset``: 44 events, every mixed subset
       of counts 5, 10 and 32,768, with a read's D1 in each of the six
       cycles after the edge (R36)
   * - J2
     - ``ahb_hresetn`` falls 0.2 ns before the edge that ends a table write's
       D1, with the next transfer's address on the bus. Port 0's chip
       select, write enable and address come from registers that the reset
       clears, so they move inside the memories' setup window and another
       entry of both tables can be written.
     - high
     - The write is decided at the end of its address phase in a register
       without reset, and the acknowledge synchronizer's second stage has no
       reset, so port 0's inputs change only at edges.
     - ``test=table_reset``: no port 0 input moves between the reset's fall
       and the next edge, for falls in A, D1 and D2 of writes and reads, and
       every entry of both tables is read back (R36)
   * - J3
     - ``rst_n`` falls 0.2 ns before a ``clk`` edge while a bank write is
       pending. Stage W's valid clears at once and raises the bank's chip
       select inside its setup window.
     - low
     - Stage W's valid has no reset and clears at the first ``clk`` edge of
       the reset. A cut write lands at that edge on its own bin, whose epoch
       tag the next window ignores.
     - ``test=bank_reset``: 20 events over all four banks (R36)
   * - J4
     - A master that is not reset keeps driving the bus. In the last cycle
       of ``ahb_hresetn`` it shows a table write, and in the first cycle
       after the release a table read of another entry. The mend's write
       register took the write during the reset, so the read was addressed
       from the held index and returned the wrong entry.
     - medium
     - The write register takes ``ahb_hresetn`` as data, so it is 0 after
       every reset.
     - ``test=table_reset``: the read after the release returns its own
       entry (R36)
   * - J5
     - A start write sets the stop bit to 0 while the acknowledge is still
       1, and a table write follows, which must be refused. ``ahb_hresetn``
       falls late in its address phase and reaches the stop bit 0.3 ns or
       more before the acknowledge synchronizer's first stage. The stop bit
       and the stale acknowledge then both arm the write in D1 while the
       core may be reading.
     - medium
     - The write register takes the stop bit from a copy that only clock
       edges load, the stop register's own next value, so a stop bit set by
       the reset between edges never arms it.
     - ``test=table_reset``: with the acknowledge's first stage held at 1
       past the edge, and with the stop bit set 0.2 ns before the edge and
       the rest of the reset 0.5 ns after it, no port 0 write and no entry
       changed (R36)
   * - J6
     - An interconnect that feeds ``ahb_hreadyout`` back to ``ahb_hready``
       at once, and a master that holds a NONSEQ table read into the reset:
       the reset raises ``hreadyout``, so the read's chip select falls
       late in the cycle.
     - low
     - None. The write enable, address and data stay still, so no entry can
       be written, and the cut transfer's read data are dropped.
     - listed in the verification notes (Reset races); a probe with such an
       interconnect showed only the chip select of a read moving
   * - J7
     - In a burst of drops at two ``fabric_clk`` edges in a row or more
       (the window builder can emit two windows in three ``clk`` cycles),
       no two samples agree and DROPS holds the last count that stood still.
     - low
     - None. A read still returns a count that the core held, and the lag
       is stated in the interface notes (Registers).
     - reasoning, and a simulation of a 37-cycle burst in the review
