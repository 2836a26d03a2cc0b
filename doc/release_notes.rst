Release notes
=============

Where the releases live
-----------------------

The tree builds release 1.0, the frozen design, exactly as released: its
RTL, bench, model, constraints, flow, sign-off configurations and Makefile
give final DEFs equal to those of the release run R15. Every later release
stands in a folder of ``eco/``. Releases 1.1 and 1.2 are ECOs on the layout
of the release before; release 2.0 is a new implementation from its own
RTL, whose sign-off still compares it with release 1.2; release 2.1 changes
the bench and the documents on 2.0's layouts; release 3.0 lays both levels
out again from 2.1's RTL and bench for a shorter strip; release 4.0
synthesizes and lays out 2.1's RTL again for 8.333 ns, on 2.1's copy;
release 4.1 changes the bench on 4.0's layouts, so that the 120 MHz grade
is signed off at its own clocks; releases 2.2, 3.1 and 4.2 carry the reset
mend into 2.1, 3.0 and 4.1, each top laid out again. Releases 2.2, 3.1 and
4.2 are the three products. Each folder holds:

- ``release.patch``, the patch of every file of the tree that the release
  changes (RTL, bench, model, constraints, flow settings and scripts, the
  bench's run list, the Makefile and the run table's figures), written by
  ``scripts/release_copy.py`` from an edited copy;
- the release's new files at the paths they take in its copy (the ECO's own
  scripts, patch netlists, tests and bad cases);
- its own sign-off configurations for both levels, which include the locked
  limits unchanged, hold the layout to the release before it with a
  ``[frozen]`` table, and add the ECO's own goals;
- ``release.sha256``, the hashes of the final DEFs of its sign-off run.

``make`` applies the patches of the releases in order to copies of the tree,
``build/release_1.1`` and so on (``scripts/release_copy.py``), and runs each
release's flow in its copy: for 1.1 and 1.2 an ECO on the layouts of the
release before, which the tree or the previous copy has built, for 2.0 and
every later release every stage from synthesis. Release 4.0's copy is
2.1's with 4.0's patch, since it grades 2.1, and 4.1's is 4.0's with 4.1's
patch; 2.2's, 3.1's and 4.2's are those of 2.1, 3.0 and 4.1 with their own
patches. From release 2.0 on every release has a kind, which
its folder gives: a bench release has a file ``kind`` that says ``bench``,
a layout release one that says ``layout``, and any other is a design
release. The copy step refuses a layout release whose patch changes
``rtl/``, ``tb/``, ``model/``, the bench data or a design's description. The copy step refuses a design release
whose patch changes ``tb/``, ``model/``, the bench data or the designs'
bench runs beyond the benches' clock period option (``+period_ns``), and a bench release whose patch changes ``rtl/``,
``constraints/``, ``flow/``, a design's description outside its bench runs,
or a synthesis or layout setting of the Makefile. A bench release builds the
layouts of the release before again and must match their hashes. Every
layout stage of the chain runs at eight
threads, whatever the command line says, and each release's final DEFs are
checked against its hashes before the next release reads them. The locked
limits and the tools' folder are shared by every release, and the copy step
refuses a patch that touches them. The documents describe the three products
and name the release of every behaviour that differs.

The releases in order
---------------------

- Release 1.0 is commit bfc244b, signed off in the release run R15. The
  tree's sources (``rtl/``, ``tb/``, ``model/``, ``constraints/``,
  ``designs/``, ``flow/``, ``signoff/`` and the Makefile) build it exactly
  as released: its final DEFs equal those of R15, whose hashes stand in
  ``flow/release.sha256``.
- Release 1.1 adds the segment quality threshold QMIN (interface notes,
  Registers) and spare cells in both levels, by an ECO on release 1.0's
  routed layouts. It was released as commit a6decc9 (run R17) and stands in
  ``eco/1.1/``: ``release.patch`` changes every file of the tree that the
  release changed, the new files (the ECO's scripts, its patch netlist, the
  spare-cell stages and trial, its tests) stand at the paths they take, and
  ``fit_engine.toml`` and ``segment_finder.toml`` are its own sign-off
  configurations, with the locked limits, a ``[frozen]`` table against
  release 1.0's routed layouts and the ECO's own goals. ``release.sha256``
  holds the hashes of R16's final DEFs.
- Release 1.2 lets QMIN be written at any time and gives ID revision 2
  (interface notes, Registers), by a metal-only ECO on release 1.1's routed
  top: no cell added, removed, resized or moved, met4 and above unchanged.
  It stands in ``eco/1.2/`` in the same form, with the list of spares that
  it took, and its engine is release 1.1's. Release 1.2 is commit 14ba448,
  signed off in the release run R20 from a clean export without history,
  which rebuilt 1.0, 1.1 and 1.2 to their committed hashes.
- Release 2.0 is a power revision of both levels and a new implementation,
  not an ECO: its RTL gates the clock of every register group that does not
  load in every cycle (specification, Clock gates), and both levels run the
  whole flow again from that RTL in its copy. It keeps release 1.2's
  function, registers, pins, outlines, clock arrivals at the pins, scan and
  spare cells, and its bench is 1.2's, locked. It stands in ``eco/2.0/`` in
  the same form, with its own configurations, whose goals hold the power at
  full rate 15% (engine) and 12% (top) below release 1.2's (R22). Both
  levels were signed off in run R23. Release 2.0 is commit acc88c1, signed
  off again in the release run R24 from a clean export without history,
  which rebuilt 1.0, 1.1, 1.2 and 2.0 to their committed hashes.
- Release 2.1 is a bench and documents release on 2.0's layouts: its patch
  changes the benches, the bench runs and the checks that run them, and no
  file that reaches a layout, so its final DEFs are 2.0's byte for byte
  (``eco/2.1/release.sha256``). The X-check bench drives its inputs after
  the clock edge, the engine bench checks the idle result bus, the top bench
  adds resets asserted and released between clock edges, and
  ``check-scan-sdf`` shifts every scan chain of the flat netlist with SDF
  delays at ss and ff. The documents of the layouts (flat timing, bus plan,
  integration notes) are written again from 2.0's final layouts. It stands in
  ``eco/2.1/`` with a file ``kind`` that makes it a bench release, and was
  signed off in run R25. Release 2.1 is commit 673e4c5, signed off again in
  the release run R26 from a clean export without history, which rebuilt
  1.0, 1.1, 1.2, 2.0 and 2.1 to their committed hashes.
- Release 3.0 is a derivative of 2.1 for a strip at most 4,100 um long:
  2.1's RTL and bench byte for byte, both levels floorplanned and laid out
  again from synthesis on smaller outlines (engine 814.20 by 478.72 um, top
  4,096.76 by 998.24 um), with the r-t tables stacked at the west edge. The
  ports, their edges and order, clocks, modes, port budgets, bus latencies,
  scan and spare cells are 2.1's. It stands in ``eco/3.0/`` with a file
  ``kind`` that makes it a layout release, which may change no RTL, bench,
  bench data or design description, and was signed off in run R27
  (specification, Release 3.0 outline; Release 3.0 below).
  Release 3.0 is commit 2df0796, signed off again with 2.1 in the release
  run R28 from a clean export without history, which rebuilt 1.0 to 3.0 to
  their committed hashes.
- Release 4.0 is a 120 MHz speed grade of 2.1: ``clk`` at 8.333 ns, 2.1's
  RTL and bench byte for byte, both levels synthesized and laid out again
  for the new period on 2.1's outlines, with 2.1's pins, budgets at the
  ports, latencies in cycles, scan and spare cells. Every bench run passes
  the benches' clock option at 8.333 ns. It stands in ``eco/4.0/`` as a
  design release on 2.1's copy, with its own locked limits, and was laid out
  and signed off in run R29 (specification, Release 4.0 timing;
  Release 4.0 below). Its engine passes the whole sign-off; its top ends
  SIGNOFF OPEN on three listed items that the locked bench's fabric clock
  leaves open (Release 4.0, Open in release 4.0). Release 4.0's layouts and configurations are
  commit c0fb780; the tree's lock check changed in 8c71c34, and the release
  run R31 of that commit from a clean export without history, with the
  locked files in reach, rebuilt 1.0 to 4.0 to their committed hashes and
  signed off 4.0 again with 2.1 and 3.0. Its locked limits and its
  configurations now carry the grade's names, ``fit_engine_120mhz`` and
  ``segment_finder_120mhz`` (commit 89c50a2; Release 4.1 below),
  and 4.0 still rebuilds to its hashes.
- Release 4.1 is the 120 MHz grade signed off at its own clocks: a bench
  release on 4.0's layouts, whose final DEFs are 4.0's byte for byte. The
  top bench takes the fabric clock's period as an option of its own, every
  top bench run passes ``clk`` at 8.333 ns and ``fabric_clk`` at 20 ns,
  every clock edge lies on the bench's time step, and the resets run sweeps
  every core cycle of a stop handshake at the clocks' ratio of 2.4; the
  X-check and bus latency benches take the same clocks (verification notes,
  Release 4.1). It stands in ``eco/4.1/`` with a file ``kind`` that makes it
  a bench release and its configurations ``fit_engine_120mhz.toml`` and
  ``segment_finder_120mhz.toml``, with no pending list. Both levels passed
  the whole sign-off in run R33, the top's power and IR drop at full rate
  included, and with the release bars in the release run R34 from a clean
  export (Release 4.1 below). 4.1 takes 4.0's place as the
  120 MHz product, as 2.1 took 2.0's; 4.0 is still built and checked by
  hash.
- Releases 2.2, 3.1 and 4.2 carry the mend of two reset races at the
  block's crossings into 2.1, 3.0 and 4.1: the same RTL patch, each top laid
  out again from synthesis with its product's flow, each engine kept byte
  for byte. They stand in ``eco/2.2/``, ``eco/3.1/`` and ``eco/4.2/`` as
  design releases, with configurations that freeze each top's ports, pins,
  pin order and outline against its product's final DEF, and were signed
  off in run R36 and again in the release run R37 (Releases 2.2, 3.1 and
  4.2 below). They take the products' places; 2.1, 3.0 and 4.1 are still
  built and checked by hash.

Releases 2.2, 3.1 and 4.2 are the three products: 2.2 for the 5:1 strip at
80 MHz, 3.1 for the 4,100 um strip at 80 MHz and 4.2 for the 5:1 strip at
120 MHz. All three stay buildable and are signed off by ``make signoff``.

Targets and results of the products
-----------------------------------

The README gives the first table in short; each cell here is in full.

The products' figures come from run R36 in their copies: the whole sign-off
of both levels with each release's own configurations, SIGNOFF PASS, then
the project's own checks. Each engine is its product's of before, byte for
byte, so its figures are those of R25, R27 and R33.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.2 (R36)
     - Release 3.1 (R36)
     - Release 4.2 (R36)
   * - core clock, setup at ss 1.60 V 100 C with OCV
     - 12.5 ns, and 0.25 ns of margin from release 2.0
     - engine +0.442 ns, top +1.194 ns, flat +0.340 ns
     - engine +0.471 ns, top +0.578 ns, flat +0.349 ns
     - 8.333 ns, 0.17 ns of margin: engine +0.385 ns, top +0.256 ns, flat
       +0.229 ns
   * - hold at ff
     - met
     - engine +0.086 ns, top +0.155 ns, flat +0.138 ns
     - engine +0.124 ns, top +0.118 ns, flat +0.123 ns
     - engine +0.104 ns, top +0.139 ns, flat +0.115 ns
   * - fabric clock and shift mode
     - 20 ns, 40 ns
     - met in every mode at every corner; flat shift setup +3.857 ns at ss
     - met in every mode at every corner; flat shift setup +2.328 ns at ss
     - met in every mode at every corner; flat shift setup +0.682 ns at ss
   * - power at full rate, tt
     - 2.0: 12% below release 1.2's top (154.132 mW); 3.0: no more than
       2.1
     - engine 20.773 mW, top 153.125 mW
     - engine 20.474 mW, top 152.060 mW
     - engine 32.932 mW, top 218.388 mW
   * - static IR drop
     - 1% engine, 2% top
     - top 0.30% (5.49 mV)
     - top 0.25% (4.45 mV)
     - top 0.451% (8.12 mV)
   * - throughput
     - one window per 6 cycles
     - 6.00 cycles per window
     - 6.00 cycles per window
     - 6.00 cycles per window at 8.333 ns, ``fabric_clk`` at 20 ns
   * - latencies (bus latency simulation)
     - window bus 4, segment 5, end to end L + 5 equal
     - 4, 4 from engine 0, 90 cycles at all four (96 from the last hit)
     - the same
     - the same at 8.333 and 20 ns
   * - utilization, final: engine, top
     - engine 50% (3.0: 54 to 66%, 4.0: 50 to 60%)
     - 51.2%, 64.4%
     - 59.2%, 72.2%
     - 56.4%, 64.6%
   * - outline and pins
     - as the product before
     - 2.1's, frozen by sign-off against 2.1's final DEF (ports, pins, pin
       order, outline)
     - 3.0's, frozen against 3.0's final DEF
     - 4.1's, frozen against 4.1's final DEF
   * - size: engine, top's own synthesized
     - about 16,000 and 14,000 cells
     - 14,972 and 8,471
     - 14,972 and 8,444
     - 19,357 and 8,813
   * - ``clk`` at the top's port registers, ss
     - at most 4.6 ns, and the product's own window
     - 4.328 to 4.530 ns, mean 4.420 ns
     - 4.266 to 4.432 ns, mean 4.352 ns
     - 4.324 to 4.575 ns, mean 4.506 ns
   * - scan chains
     - eight chains, 25 MHz
     - six of 2,586 flops and two of 2,585, 2,586 cycles a pattern; shift
       with SDF delays: 0.457 ns of hold at the lockup latch at ff
     - the same chains; 0.333 ns at the lockup latch at ff
     - the same chains; 0.581 ns at the lockup latch at ff
   * - mutants caught, all modules and control logic
     - 85% and 70%
     - top 28 of 30 and 19 of 20, engine 30 of 30 and 20 of 20
     - the same RTL and bench, the same figures
     - the same figures at 8.333 and 20 ns
   * - spare cells
     - about 2%, a cluster within 200 um of every free point
     - engine as 2.1; top 49 clusters, 294 gates (2.26%), 185.5 um
     - engine as 3.0; top 32 clusters, 256 gates (1.87%), 180.4 um
     - engine as 4.1 (1.61%); top 49 clusters, 294 gates (2.18%), 185.5 um
   * - reset races (verification notes, Reset races)
     - no DROPS read of a count that the core never held, no memory input
       moved by a reset between clock edges
     - every test passes, and each fails on 2.1's RTL
     - the same, against 3.0's RTL
     - the same at 8.333 and 20 ns, against 4.1's RTL

The earlier products' figures, in the table below, stand as they were
signed off.

Release 2.1's figures come from run R25 in its copy, whose layouts are
release 2.0's (every layout figure equals that of 2.0's sign-off R23),
release 3.0's from run R27 and release 4.1's from run R33 in their copies,
whose layouts are 4.0's of R29 (Runs). Each is the whole sign-off
of both levels with the release's own configurations, SIGNOFF PASS, then
the project's own checks. Release 1.2's power, measured at full
rate in R22, is the baseline of 2.0; the earlier releases' figures are in
the sections of their releases below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.1 (R25)
     - Release 3.0 (R27)
     - Release 4.1 (R33)
   * - core clock, setup at ss 1.60 V 100 C with OCV
     - 12.5 ns, and 0.25 ns of margin from release 2.0
     - engine +0.442 ns, top +0.748 ns, flat +0.340 ns
     - engine +0.471 ns, top +1.200 ns, flat +0.349 ns
     - 8.333 ns, 0.17 ns of margin: engine +0.385 ns, top +0.260 ns, flat
       +0.319 ns
   * - hold at ff
     - met
     - engine +0.086 ns, top +0.133 ns, flat +0.138 ns
     - engine +0.124 ns, top +0.142 ns, flat +0.136 ns
     - engine +0.104 ns, top +0.153 ns, flat +0.115 ns
   * - fabric clock and shift mode
     - 20 ns, 40 ns
     - met in every mode at every corner; flat shift setup +3.790 ns at ss
     - met in every mode at every corner; flat shift setup +3.713 ns at ss
     - met in every mode at every corner; flat shift setup +2.155 ns at ss
   * - power at full rate, tt (engine on its passthrough run, top over the
       workload's traffic window)
     - 2.0: 15% and 12% below release 1.2 (R22: 25.798 and 175.150 mW);
       3.0: no more than 2.1
     - engine 20.773 mW, top 153.045 mW
     - engine 20.474 mW, top 152.103 mW
     - engine 32.932 mW, top 218.6 mW (4.0's estimate like for like:
       219.8 mW)
   * - throughput
     - one window per 6 cycles
     - 6.00 cycles per window, sustained over whole rounds of the four
       engines (bench run ``test=workload``, R35)
     - 6.00 cycles per window (2.1's bench, R35)
     - 6.00 cycles per window at 8.333 ns, ``fabric_clk`` at 20 ns (R35)
   * - window bus latency to the farthest engine
     - at most 4 cycles
     - 4 (bus latency simulation)
     - 4
     - 4
   * - segment latency to the east edge
     - at most 5 cycles
     - 4 from engine 0 (bus latency simulation)
     - 4 from engine 0
     - 4 from engine 0
   * - end-to-end latency equal at every engine
     - L + 5
     - 90 cycles at all four (bus latency simulation)
     - 90 cycles at all four
     - 90 cycles at all four, 96 from the last hit
   * - engine utilization
     - 50% at RTL freeze for the 5:1 product; 54 to 66% for 3.0, 50 to 60%
       for 4.0 (specification, Release 3.0 outline, Release 4.0 timing)
     - 50.9% at freeze (R09), 51.2% on the frozen outline, spares included
     - 56.3% placed, 59.2% final
     - 52.3% placed, 56.4% final
   * - outlines (die area goals)
     - 2.1: 452,535 and 4,986,349 um2; 3.0: at most 390,000 and 4,092,784 um2
     - engine 945.30 x 478.72 um (452,534 um2), top 4,995.14 x 998.24 um
       (4,986,349 um2, 5.0:1)
     - engine 814.20 x 478.72 um (389,774 um2), top 4,096.76 x 998.24 um
       (4,089,550 um2, 4.1:1)
     - 2.1's (452,534 and 4,986,349 um2)
   * - pins
     - edges and order of release 1.2
     - shapes and places as release 1.2
     - edges and order as release 2.1 (sign-off's frozen pin order), places
       on the new floorplan
     - shapes, places and order as release 2.1 (sign-off's frozen pins, pin
       order and outline)
   * - static IR drop, with the chip's feeds at the met5 strap ends
     - 1% engine, 2% top
     - engine 0.009%, top 0.30% (5.48 mV)
     - engine 0.009%, top 0.25% (4.45 mV)
     - engine 0.013% (0.242 mV) at 32.932 mW, top 0.451% (8.12 mV)
   * - size
     - about 16,000 cells an engine, 14,000 of the top's own, 78,000 placed
     - 14,972 an engine (FIT_MULTIPLIERS = 2), 8,319 of the top's own
       synthesized (R01: the top's units are narrow control and register
       paths)
     - 14,972 an engine, 8,346 of the top's own synthesized
     - 19,357 an engine (carry networks for 8.333 ns), 8,819 of the top's
       own synthesized
   * - ``clk`` at the top's port registers, ss
     - at most 4.6 ns; 2.0 and 2.1 within 0.15 ns of 1.2; 3.0 no later than
       2.1 and within 0.30 ns; 4.0 within 0.15 ns of 2.1 and within 0.30 ns
     - 4.25 to 4.50 ns, mean 4.39
     - 4.23 to 4.40 ns, mean 4.34
     - 4.44 to 4.58 ns, mean 4.50
   * - the engine's clock insertion (view), ss
     - 3.0 and 4.0: at most 2.5 ns
     - 2.06 to 2.16 ns
     - 2.26 ns
     - 2.32 ns
   * - scan chains, shift per pattern
     - eight chains, 25 MHz
     - four of 2,582 flops and four of 2,581, 2,582 cycles, 103.28 us a
       pattern; shift with SDF delays: 0.458 ns of hold at the lockup latch
       at ff
     - the same chains; shift with SDF delays: 0.303 ns of hold at the
       lockup latch at ff
     - the same chains; shift with SDF delays: 0.437 ns of hold at the
       lockup latch at ff
   * - mutants caught, all modules and control logic
     - 85% and 70%
     - top 29 of 30 and 19 of 20, engine 30 of 30 and 20 of 20
     - the same bench and RTL, the same figures
     - the same figures at 8.333 and 20 ns
   * - spare cells
     - about 2%, a cluster within 200 um of every free point
     - engine 8 clusters, 368 gates (2.13%), 168.7 um; top 49 clusters, 294
       gates (2.19%), 185.5 um
     - engine 8 clusters, 368 gates (2.12%), 152.3 um; top 32 clusters, 256
       gates (1.89%), 180.4 um
     - engine 8 clusters, 368 gates (1.61% of the larger netlist), 168.6 um;
       top 49 clusters, 294 gates (2.20%), 185.5 um

Open items of the products
--------------------------

The README lists each of these in a line.

- Three mutants survive at the top within the bars: the valid of engine 0's
  window station, ``vote_first`` of engine 3 and, from 2.2, 3.1 and 4.2, the
  second stage of one drop count synchronizer, each without reset. None
  changes any port of the top in any sequence, resets between clock edges
  included, so no test can catch them (verification notes, Survivors).
- Two parts of the QMIN logic cannot be seen at the ports (the hold
  enable's reset term and the copy's reset value); mutants there survive
  every run, release 2.1's reset pulses included (verification notes, Not covered).
- Sign-off's frozen check refuses a start DEF equal to the final DEF, so
  release 2.1's configurations freeze the ports, netlist and clock tree
  against 2.0's final netlists, and its placement, pins, pin order and
  outline rest on the DEF hash check, which found them byte for byte equal
  to 2.0's (R25). Release 4.1's configurations rest on 4.0's hashes in the
  same way (Release 4.1 below), and so do the engines of 2.2, 3.1 and 4.2,
  whose tops sign-off freezes against 2.1's, 3.0's and 4.1's final DEFs.
- The scan shift with SDF delays times the SRAMs' bench models at their
  pins from their typical view at both corners, the SDF carries no derate,
  and the simulator does not honour the negative setup and hold pairs on
  the scan flops' SCE pin, which shift holds still (run R25, Scan shift
  with SDF delays).
- The cycles in which the 2,830 flops an engine that follow a live or valid
  bit hold are not proved against release 1.2; their data are
  (verification notes, Release 2.0).
- The SRAM timing rests on typical-only Liberty with a 10% derate, and the
  SRAMs' power on the specification's 6 mW. Figures through them are
  estimates (integration notes, Estimates).
- The 0.04 ns input slew limit of the SRAMs' Liberty is met by no cell; the
  SRAM inputs are held to the SDC's 0.75 ns instead (Release 1.0 below).
- The locked planned sizes (32,000 cells for ``fit_engine``, 28,000 for
  ``segment_finder``) are twice the requirement's estimates, so the size
  check allows three times the estimate. Nothing fails under it, and the
  measured sizes lie within the estimates (Release 1.0 below).
- The clk pin over the middle of the north edge needs the chip's clock at
  that point (integration notes, Outline and pins).
- No bench checks ``win_out_*`` data while ``win_out_valid`` is low
  (verification notes, Release 2.1).
- Releases 2.2, 3.1 and 4.2: the top's clock arrivals at the port
  registers rest on the tree script and the placement of each layout. 2.2's
  mean lies 1 ps inside its window of release 1.2's mean plus 0.15 ns
  (run R36, The layout rounds), so any change to 2.2's layout must be judged
  with the clock arrival check before sign-off.
- Release 3.0: the top's tree script reaches the clock targets on this
  placement, but its figures move with small changes before or after the
  tree. Buffers at the engines' scan inputs, added before the routed repair
  against a long wire's antenna, put the last port register at 4.65 ns at ss
  (R27), and were taken out again once that wire no longer broke the rule.
  Any later change to 3.0's layout must be judged with the clock arrival
  check before sign-off.
- Release 3.0: the router reads less slew and load than sign-off on some long
  top nets (up to 34% less slew on one SRAM address wire that runs the wrong
  way on met3, in R27's layout rounds), so the routed repair aims under the limits; a changed layout
  can still find a net beyond that aim.
- Releases 4.0, 4.1 and 4.2: the engine's spare cells are 2.1's 368 gates, 1.61%
  of its larger netlist (R29), within the spare check but under the
  specification's 2% (2.1: 2.13%).
- Releases 4.0, 4.1 and 4.2: the router's extraction and sign-off's differ. On
  some long top nets sign-off's reads up to 41% more capacitance (31.6
  against 22.3 fF, and 36% more on a 70 fF net), and on the engine's short
  nets the router's reads 13% more in all (run R29, Router against sign-off
  on the routed top). The routed repair aims at
  0.62 ns of slew, and the flat timing and port budget checks read sign-off's
  own extraction; the hand-off set's flat timing, on the router's, reads
  0.06 ns less setup.
- Releases 2.2, 3.1 and 4.2: the reset tree's skew at assertion is not
  timed, and the reset race bench models single cases of it (verification
  notes, Reset races). With an interconnect that feeds ``hreadyout`` back to
  HREADY at once, a table read's chip select can fall late in the cycle in
  which ``ahb_hresetn`` falls; the write enable, address and data stay
  still (design review, J6). DROPS holds its last steady count through a
  burst of drops at consecutive ``fabric_clk`` edges (design review, J7).

Releases 2.2, 3.1 and 4.2
-------------------------

Releases 2.2, 3.1 and 4.2 of ``segment_finder`` (commit 5d83f2c) carry one
mend of two reset races at the block's crossings into the three products:
2.2 into 2.1 (5:1 strip, 80 MHz), 3.1 into 3.0 (4,100 um strip, 80 MHz)
and 4.2 into 4.1 (5:1 strip, 120 MHz). Each takes its product's place, and
2.1, 3.0 and 4.1 are still built and checked by hash.

- The mend (specification, Window queue and Memories; interface notes,
  Registers and Resets). The fabric takes the Gray-coded drop count only
  from two equal samples in a row, so a DROPS read during ``rst_n`` returns
  the count before the reset or 0 and never a mixed one, and lags the core's
  count by at most four ``fabric_clk`` cycles outside bursts of drops and
  the first cycles after ``ahb_hresetn``. No asynchronous reset moves the
  inputs of a memory write between clock edges: a table
  write is decided at the end of its address phase in a register without
  reset, the acknowledge synchronizer's second stage has no reset, and a
  bank's write enable has none either. A table write cut in its D1 still
  takes effect, one cut in its address phase does not, and no other entry
  changes.
- Each is a design release on its product, with the same patch of three RTL
  files (AHB slave, synchronizer, vote unit), the copy's Makefile (release
  number, the reset race checks, the engine alone in the proof against the
  RTL before) and the run table's figures. 2.2's patch also changes the
  top's tree script (spread gates get a leaf per group, gated trees may use
  buf_16), and 3.1's holds the core's copy of QMIN beside the collector
  (run R36, The layout rounds).
- The top is laid out again from synthesis with the product's own flow. The
  engine's final DEF is the product's byte for byte.
- The configurations, ``eco/2.2/``, ``eco/3.1/`` and ``eco/4.2/``, include
  the same locked limits as the product's, keep its goals, freeze the top's
  ports, pins, pin order and outline against the product's final DEF, and
  the engine's ports, netlist and clock tree against its final netlist.
- The reset race bench runs on each release's RTL and must pass, and on the
  product's RTL before the mend, where each test must fail (verification
  notes, Reset races).
- Both levels of each passed the whole sign-off with ``--record`` and every
  own check in run R36, and with the release bars in the release run R37.

Release 4.1
-----------

Release 4.1 of ``segment_finder`` (commit 25743bb) is the 120 MHz grade of release 4.0
signed off at its own clocks: ``clk`` at 8.333 ns and ``fabric_clk`` at
20 ns in every bench run. It is a bench release on 4.0's layouts, built in
the chain from 4.0's copy, and its final DEFs are 4.0's byte for byte
(``eco/4.1/release.sha256`` equals 4.0's). It stands in 4.0's place as the
120 MHz product, as 2.1 took 2.0's, and ``make signoff`` signs off 2.1, 3.0
and 4.1; 4.0 is still built and checked by hash, and its records stand.

- Its patch changes the benches, the bench runs, the checks that run them
  and the run table's figures, and no file that reaches a layout. The top
  bench takes the fabric clock's period as an option of its own
  (``+fabric_period_ns``), every top bench run passes 8.333 and 20 ns, the
  X-check and bus latency benches take the same two options, and every
  clock edge lands on the bench's time step (verification notes, Release
  4.1).
- Its configurations, ``eco/4.1/fit_engine_120mhz.toml`` and
  ``segment_finder_120mhz.toml``, include the grade's locked limits and no
  other, freeze the ports, netlist and clock tree against 4.0's final
  netlists, and keep 4.0's goals of 0.17 ns of setup at ss in both modes.
  4.1 has no pending list: its patch removes 4.0's.
- Both levels passed the whole sign-off with these configurations in run
  R33 (the figures written to the run table there), and with the release
  bars and the record check in the release run R34.

What the chip sees is release 4.0's layout, with these figures now signed
off (R33):

- Power at full rate, tt, over the workload's traffic window (54,836 to
  61,260 ns, ``fabric_clk`` at 20.03 ns): 218.6 mW for the top with four
  engines at 32.932 mW each and the six SRAMs at their stated 6 mW (2.1:
  153.045 mW). Release 4.0's estimate taken like for like is 219.8 mW
  (below). The engine's 32.932 mW is 4.0's 32.928 mW with the engine
  bench's clock at exactly 8.333 ns instead of 8.334 ns.
- Static IR drop at that power: 0.451% on VPWR (8.12 mV, at engine 1) and
  0.380% on VGND, within the top's 2% (2.1: 0.30%); each engine at its own
  32.932 mW, 0.013%.
- Timing as 4.0: setup at ss +0.385 ns (engine), +0.260 ns (top) and
  +0.319 ns flat in func mode, +0.406, +2.156 and +2.155 ns in shift mode;
  hold at ff +0.104, +0.153 and +0.115 ns.
- Throughput 6.00 cycles per window (R35); latencies in cycles as 2.1's (90 from
  window issue and 96 from the last hit at all four engines, bus latency
  simulation at 8.333 and 20 ns).

The lock
~~~~~~~~

Release 4.0's locked limits first had the tree's file names,
``eco/4.0/fit_engine.limits.toml`` beside ``signoff/fit_engine.limits.toml``.
Sign-off's lock item asks each configuration to include every locked limits
file of its name, so from the tree every configuration of every release
failed it (R31), and the project had let an own check of the includes stand
in for it. The item did what its notes say; the names were wrong. The
grade's limits are now locked as ``eco/4.0/fit_engine_120mhz.limits.toml``
and ``segment_finder_120mhz.limits.toml``, with the same content, and 4.0's
and 4.1's configurations take those names (commit 89c50a2). Each run keeps
its level's folder with ``--out`` (``build/signoff/fit_engine`` and
``build/signoff/segment_finder``), so the top's report of the engine, the
own checks' paths to sign-off's extraction and timing reports and the worst
path tables read the same paths as before. 4.0's pending rows and record
rows take the new names in 4.0. Sign-off's lock check of all 34
configurations of the tree and the releases (their own and those of their power,
corner and trial runs) passes from the tree, in CI, and the own include check went.
Release 1.0's own sign-off from the tree, which that item had failed,
passed at both levels in run R32.

Release 4.0
-----------

Release 4.0 of ``segment_finder`` is a 120 MHz speed grade of release 2.1
for a chip that runs the trigger core at three times the bunch clock:
``clk`` at 8.333 ns in mode ``func``, everything else that the chip sees
unchanged, so that it drops into 2.1's slot. The four engines take one
window every 6 cycles, one every two bunch crossings. It has 2.1's RTL and
bench byte for byte, and both levels are synthesized and laid out again for
the new period in the copy ``build/release_4.0``, which is 2.1's copy with
4.0's patch (it skips 3.0). Its folder ``eco/4.0/`` makes it a design
release, which may change the RTL, constraints, flow and layout settings
and, of the bench, only the benches' clock period option in the designs'
bench runs. Its configurations include only 4.0's locked limits
(``eco/4.0/*.limits.toml``), keep the top's ports, pins, pin order and
outline against 2.1's final DEF with a ``[frozen]`` table and the engine's
ports and outline against 2.1's, and set 0.17 ns of setup at ss (2% of the
period) as goals in both modes. Releases 2.1 and 3.0 stay products of their
own, and ``make signoff`` signs off all three. Release 4.0 is commit
c0fb780, laid out and signed off in run R29 and again, with 2.1 and 3.0, in
the release run R30 from a clean export. The tree's lock check of the
release configurations changed in 8c71c34 (below), and the release run R31
of that commit, with the locked files in reach, gave R30's hashes and
verdicts again.

What the chip sees:

- Outlines and pins are 2.1's: the engine 945.30 by 478.72 um, the top
  4,995.14 by 998.24 um, every top pin in 2.1's shape, place and order
  (sign-off's frozen check, R29).
- Timing. Setup at ss +0.385 ns (engine), +0.260 ns (top) and +0.319 ns flat
  in func mode, +0.406, +2.156 and +2.155 ns in shift mode; hold at ff
  +0.104, +0.153 and +0.115 ns (R29).
- Budgets. Hits and segments keep 5.0 ns outside and AHB-Lite 11 ns of 20.
  Every bound of the reset and of both crossing directions is 8.333 ns.
- Clock. The top's port registers see ``clk`` at 4.444 to 4.584 ns at ss,
  a spread of 0.140 ns, mean 4.504 ns (2.1: 4.252 to 4.502, mean 4.387);
  every engine's insertion is 2.32 ns at ss, its registers lie within
  0.15 ns of the mean, and neighbouring engines' ``clk`` pins at most
  0.062 ns apart at ff.
- Power at full rate, tt: 32.928 mW an engine, signed off (2.1: 20.773 mW).
  The top's is not signed off (see below); sign-off's own power files give
  52.116 mW for its own cells with the fabric clock at 13.35 ns, and 219.8 mW
  with the six SRAMs' stated 36 mW and four engines, like for like with
  2.1's 153.045 mW (R23). The 183.8 mW first given here left out the SRAMs'
  36 mW; release 4.1 signs the top's power off at 218.6 mW (R33).
- Function, registers (ID 0x53460002), modes, resets, latencies in cycles
  (90 cycles from window issue at every engine), scan chains and spare
  cells are 2.1's.

Timing at 8.333 ns
~~~~~~~~~~~~~~~~~~

Release 2.1's netlists, synthesized for 12.5 ns and placed at 8.333 ns,
missed by 2.918 ns in the engine (line fit multipliers, tangent unit
squares) and by 1.516 ns at the top (vote leader sums, window builder mask).
Synthesized for 8.333 ns, the same RTL gets carry networks on those paths
(specification, Release 4.0 timing). At placement the engine then missed by
0.048 ns on a line fit multiplier with ideal clocks, and the top's data paths
met, so no RTL change was needed, and ``FIT_MULTIPLIERS`` stays 2.

.. list-table::
   :header-rows: 1

   * - Worst setup path at ss, placed, ideal clocks
     - Engine
     - Top
   * - 2.1's synthesis (12.5 ns)
     - -2.918 ns, ``u_line_fit.shared[0].u_multiplier.high_partial[30]``
     - -1.516 ns, ``u_vote3.leader_sum[22]``
   * - 4.0's synthesis (8.333 ns)
     - -0.048 ns, ``u_line_fit.shared[0].u_multiplier.low_partial[21]``
     - data paths met; the reset and scan enable trees into engine 3
       (-0.24 and -0.05 ns) wait for the tree
   * - 4.0 routed, sign-off
     - +0.385 ns, tangent unit
     - +0.260 ns

The engine's port budgets were derived again so that the parts of
neighbouring engines and the top add up to the period (specification,
Release 4.0 timing), and its synthesized netlist grew from 14,972 to 19,357
cells.

Layout rounds
~~~~~~~~~~~~~

Each round was judged with the clock arrival check, the port budget check
and sign-off's timing and electrical checks (run R29):

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - 2.1's flow at 8.333 ns with the new engine budgets
     - sign-off setup +0.297 ns; four antenna diode pins at 0.7512 ns of
       slew against 0.75; ``rst_n`` of engine 3 4.631 ns outside against
       4.458; port registers 4.340 to 4.635 ns, a spread of 0.334 ns
   * - 2
     - routed repair aimed at 0.62 ns of slew; the engines' ``rst_n`` on a
       tree of their own from the reset's root, with a layout bound of
       4.1 ns from the synchronizer
     - slews clean; ``rst_n`` 2.42 to 3.31 ns outside
   * - 3
     - tap trees at 0.12 ns of skew; the west section split in two regions;
       pads weigh an overshoot 1.5 times
     - spread 0.228 ns, but the last port register at 4.673 ns: the last
       engine's column came 2.9 ns below its spine node and set the target
       at 4.570 ns
   * - 4
     - taps at the middle of their sinks (all regions), then the east
       section as a region of its own
     - later still (targets of 4.973 and 4.732 ns), both taken back
   * - 5
     - tap trees may take clkbuf_16
     - target 4.438 ns, mean 4.421 ns, but one window queue slot's gated
       registers at 4.68 ns
   * - 6 (released)
     - gated trees with clkbuf_4 to clkbuf_16 at 0.12 ns of skew; the
       routed repair aims the scan outputs 0.3 ns tighter and gives the vote
       capture clocks 0.35 ns of hold uncertainty (as 3.0)
     - every clock target at every corner, port budgets met, flat margin
       +0.319 ns, sign-off setup +0.385 and +0.260 ns

Open in release 4.0
~~~~~~~~~~~~~~~~~~~

The locked top bench sets ``fabric_clk`` to 1.6 times the core period and
has no option for it, so at 8.333 ns its runs toggle ``fabric_clk`` at 13.34
to 13.38 ns and not at 20 ns. Sign-off's bench check fails on that clock
item, its power check refuses the workload, and with no power figure its IR
drop check cannot run. The three items stand in 4.0's pending list
(``signoff/pending`` of the copy), so the top's sign-off ends SIGNOFF OPEN and
not PASS, and ``make signoff`` runs it without the release bars, which the
engine takes. A bench release that gives the fabric clock an option of its
own would close them (verification notes, Release 4.0).

Sign-off's lock check asks every configuration of a design to include every
locked limits file of that design's name. With 4.0's limits locked beside the
tree's, every configuration failed it (R31): those at 12.5 ns on 4.0's limits,
4.0's on the tree's, and sign-off takes no pending row on the lock. The tree
then ran sign-off's lock comparison once, its design check on each release
configuration, and an own check that each configuration included exactly its
own release's limits file, which stood in for that item until the grade's
limits took names of their own (Release 4.1, The lock).

Release 4.0 is now built and checked by hash only, and keeps these records:
its top's sign-off ended SIGNOFF OPEN on the bench's fabric clock, power
and IR items, and the simulator missed the locked ahb run at 8.333 ns (R29,
R31). Release 4.1 closes both on the same layouts (R33).

Release 3.0
-----------

Release 3.0 of ``segment_finder`` is commit 2df0796, signed off in run R27
and again, with release 2.1, in the release run R28 from a clean export. It
is a derivative of release 2.1 for a chip
whose readout buffers leave the block a strip at most 4,100.0 um long at the
same height. It has 2.1's RTL and bench byte for byte, and both levels are
floorplanned and laid out again from synthesis in the copy
``build/release_3.0``. Its folder ``eco/3.0/`` holds a file ``kind`` that
makes it a layout release, which may change no RTL, bench, bench data or
design description. Release 2.1 stays the product for the 5:1 strip, and
``make signoff`` signs off both. Both levels pass the sign-off command with
3.0's own configurations in run R27: a ``[frozen]`` table that keeps the
ports and their order on every edge against 2.1's final DEFs, and goals on
the die areas, on the power of 2.1 at full rate and on 0.25 ns of setup at
ss in both modes.

What the chip sees:

- Outlines. The engine is 814.20 by 478.72 um (389,774 um2, goal 390,000), the
  top 4,096.76 by 998.24 um (4,089,550 um2, goal 4,092,784), a 4.1:1 strip.
- Pins. Every port stays on its edge in 2.1's order. The hit pins stand in
  the band between the stacked r-t tables, the AHB, scan, reset,
  ``fabric_clk`` and ``test_mode`` pins over the logic column at the west
  end of the north edge, ``clk`` over the middle of the north edge and the
  segment pins where they were on the east edge (integration notes,
  Release 3.0).
- Timing. Setup at ss +0.471 ns (engine), +1.200 ns (top) and +0.349 ns
  flat in func mode, hold at ff +0.124, +0.142 and +0.136 ns (R27).
- Power at full rate, tt: 20.474 mW an engine and 152.103 mW at the top,
  under 2.1's 20.773 and 153.045 mW (R23).
- Clock. The top's port registers see ``clk`` at 4.232 to 4.400 ns at ss
  (2.1: 4.252 to 4.502), a spread of 0.168 ns; every engine's insertion is
  2.26 ns at ss, under the bound of 2.5 ns, and neighbouring engines'
  ``clk`` pins lie at most 0.050 ns apart at ff.
- Function, registers (ID 0x53460002), modes, resets, port budgets, bus
  latencies (90 cycles from window issue at every engine), scan and spare
  cells are 2.1's.

Engine outline
~~~~~~~~~~~~~~

The engine was settled first, each outline judged at global route with the
congestion map and the timing at ss before any top work (run R27). Overflow
counts the gcell edges whose use passes the capacity left by the router's
layer adjustments (0.6, 0.45, 0.2 and 0.15 on met1 to met4); every one of
them still had free tracks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Width (um)
     - Density
     - Edges over the adjusted capacity
     - Setup at ss, global route (ns)
     - Routed and signed off
   * - 2.1 (reference)
     - 945.30
     - 0.60
     - 77
     - +0.301
     - +0.442 (R23)
   * - 1
     - 814.60
     - 0.70
     - 467, at most 4 tracks, west third
     - +0.266
     - not routed
   * - 2
     - 814.60
     - 0.62
     - 331, at most 4 tracks, west third
     - +0.208
     - not routed
   * - 3
     - 814.20
     - 0.70
     - 489, at most 4 tracks, west third
     - +0.318
     - routed clean, +0.423 setup, +0.078 hold, insertion 2.44 ns
   * - 4 (released)
     - 814.20
     - 0.62
     - 353, at most 4 tracks, west third
     - +0.214
     - routed clean, +0.471 setup, +0.124 hold, insertion 2.26 ns

814.6 um puts the core on no whole site, so the released width is 814.2 um.
The congestion lies over the line fit's datapath in the west third of the
engine, next to the window and result pins. At 0.70 the placer packed it
into dense islands, which routed but lengthened the engine's clock tree to
2.44 ns at ss and left the top's clock targets out of reach. At 0.62 the
global-route estimate of setup is lower, the routed margin higher, and the
insertion 2.26 ns. No wider outline was needed.

Top
~~~

- The west section is 678.04 um wide: table B upright at the bottom and table
  A flipped at the top, both read ports facing the 53.38 um band between
  them and the logic column of 222.74 um, the write ports facing channels
  along the core's south and north edges (specification, Release 3.0
  outline).
- A buffer stands at every write-port read data pin (dout0), in the edge
  channels, which keep a halo of 2 um on the table's side. The first top
  left them at up to 59 fF against their 27.6 fF limit, with the first buffer
  340 um away.
- The routed repair of the top aims at 0.68 ns of slew and at 85% of the
  SRAM outputs' load limit, since sign-off read 0.789 ns at ss on a 1 mm net
  in engine 0's vote band where the router read 0.728 ns (limit 0.75 ns), and
  28.5 fF on a bank's dout1 where it read 24.2 fF (limit 27.6 fF).
- The engines' ``rst_n`` pins take the reset from its synchronizer on a tree
  of their own, split off on the built tree. On the top's reset tree engine
  3's pin came 8.6 ns after the synchronizer's clock at ss, against the port
  budget's 6.625 ns; now 3.3 to 4.5 ns.
- The vote units' capture registers, at the engines' north pins, take 0.35 ns
  of hold uncertainty in the routed repair, so that the top's part of a vote
  path keeps the port budget's 0 ns at ff; the first top left -0.045 ns, R27
  leaves 0.3 ns or more.
- The top's spare clusters hold two inverters and two NAND gates each: the
  shorter strip takes 32 clusters, and one gate of each kind gave 1.47% of
  the logic cells against the 1.5% floor. They are now 256 gates, 1.89% (R27).
- The clock tree merges engine 1's spine node into the root, splits the
  west section into two taps, keeps 0.12 ns of skew in the tap trees and
  aims the pads at the latest branch, with misses past the target weighed
  1.5 times (specification, Release 3.0 outline). The first routed tops had
  their last port register at 4.63 to 4.73 ns at ss, with spreads of up to
  0.49 ns.

Release 2.1
-----------

Release 2.1 of ``segment_finder`` is commit 673e4c5, signed off in run R25
and again in the release run R26 from a clean export. It is a bench and
documents release on release 2.0's layouts. Its RTL, constraints, flow and settings are 2.0's, so
both levels build again to 2.0's final DEFs byte for byte, and its folder
``eco/2.1/`` holds a file ``kind`` that makes it a bench release. Both
levels pass the sign-off command with its own configurations in run R25,
with 2.0's power and setup margin goals. Everything that chip integration
sees is 2.0's: layouts, netlists, pins, timing views, power and scan.

What changed:

- The X-check bench changes every input 10% of a period after the active
  edge, as the benches do. With the old bench, inputs that changed in the
  step of the edge raced the window station's clock gate in the RTL, and the
  engine's RTL X-check failed on 2.0's RTL (R23, again in R25); it now
  passes at both levels, and the listed miss is gone. A copy of the RTL with
  the engine's slot counter without its reset must fail it
  (``check-xcheck-rtl-engine-bad``).
- The interface notes state what ``res_out_segment`` holds while
  ``res_out_valid`` is low (Segment finder interface, Result bus), and the
  engine bench checks it in every cycle. This catches release 2.0's engine
  survivor, a result station that loads its segment register in every cycle.
- The top bench's resets and QMIN runs add reset pulses asserted and
  released between two clock edges, in functional and test mode, with
  windows in flight in every engine. The two survivors of the top (engine
  0's window station valid and engine 3's ``vote_first`` without reset)
  still survive, since neither changes any port of the top in any sequence
  (verification notes, Survivors). The QMIN hold enable's reset term and the
  copy's reset value stay unseen for the reasons given there.
- ``make check-scan-sdf`` writes SDF from both levels' routed databases and
  parasitics, one timer session a level and corner, and shifts one pattern
  through every chain of the flat netlist with the kit's timing checks on, at
  ss with the maximum delays and at ff with the minimum, at 25 MHz in shift
  mode. It passed in R25 with no violation and no mismatch. The smallest
  hold margin at the lockup latch was 0.458 ns at ff, at the engines' scan
  inputs 0.480 ns and at their outputs 0.739 ns. Its bad case bypasses chain
  7's lockup latch and must fail at ff with the hold violation named. It runs
  in ``make signoff``, not in CI.
- The flat timing notes, the bus plan's tables and the integration notes'
  scan and flat timing figures are written again from 2.0's final layouts
  (R25), and the run record R25 gives the five worst paths of each level
  and mode.
- From release 2.0 on, a release's folder gives its kind, and the copy step
  refuses a bench release that changes a design file as it refuses a design
  release that changes the bench.

The sign-off's ``[frozen]`` check refuses a start DEF equal to the final
DEF, so 2.1's configurations compare the ports, the netlist and the clock
tree with release 2.0's final netlists. Placement, pins, pin order and
outline are shown equal by the DEF hashes of the release chain, which are
2.0's.

Release 2.0
-----------

Release 2.0 of ``segment_finder`` is commit acc88c1, signed off in run R23
and again in the release run R24 from a clean export. It is a power
revision of both levels. It is
a new implementation, not an ECO: both levels run the whole flow again from
an RTL with clock gates, in the copy ``build/release_2.0``, and nothing of
release 1.2's layout is reused but its pins. Everything that chip
integration sees stays: the function, the register interface (ID
0x53460002), the ports and their budgets, the pins, their shapes and order,
the outlines, clocks, modes, resets, the bus latencies, throughput, scan,
spare cells, IR shares and the clock as the chip sees it. Both levels pass
the sign-off command in run R23, with the goals below and sign-off's
``[frozen]`` check of ports, pins, pin order and outline against release
1.2's final DEFs (the engine's is release 1.1's).

Power is judged at full rate: the engine on its passthrough run, a window
every 24 cycles, and the top over the workload run's traffic window, with
each engine at that power. Release 1.2 measured the same way is the
baseline (R22): 25.798 mW an engine and 175.150 mW at the top, against the
162.2 mW of its own sign-off, which averaged the table load with the core
stopped.

The changes
~~~~~~~~~~~

Each change was made for a figure of the baseline's split (R22); the table
gives what it moved, at full rate at tt, from R22 to R23.

.. list-table::
   :header-rows: 1

   * - Change
     - Figure it was meant to move
     - R22
     - R23
   * - line fit: one gate a register group that held through a
       multiplexer (11 gates), fit multipliers' partial products and
       products (4)
     - line fit, engine
     - 5.365 mW (flops 3.004)
     - 1.642 mW (flops 0.429)
   * - tangent unit: one gate a pipeline stage from the slot's live bit
       (31), and one a stage of its square root (12) and divider (10)
     - tangent unit, engine
     - 16.009 mW (flops 10.865, tree 3.421)
     - 15.261 mW (flops 8.718, tree 4.162, gates 0.871)
   * - stations: window data on the incoming valid, segment on either
       valid
     - both stations, engine
     - 1.845 mW
     - 1.833 mW
   * - spare flops behind a spare clock gate, enable tied low
     - spare cells, engine and top
     - 0.762 and 2.117 mW
     - 0.178 and 1.108 mW
   * - top: gates on the AHB slave's access index, the window builder's
       window registers and the vote units' leader registers (10)
     - top's own flops
     - 6.767 mW
     - 6.304 mW
   * - clock trees: gated nets built first, a gate's leaves driven by the
       gate, clkbuf_8 and clkbuf_16 in the engine, a 0.18 ns slew aim at
       the top, gates at their registers' centroid
     - clock tree buffers, engine and top
     - 5.813 and 7.047 mW; 464 and 932 buffers
     - 5.220 and 5.652 mW; 331 and 622 buffers
   * - downsizing after the setup repair, outside a 0.3 ns margin and off
       the paths of a hardened block's pins
     - engine and top logic
     - --
     - 1,494 and 1,556 steps down kept (route logs)

The tangent unit saves least for its size: at full rate a window's 24 slots
fill the pipeline, so most stages load in most cycles, and the gates and
the deeper gated tree cost back 1.6 mW of the 2.1 mW saved at the flops.
The stations save nothing at the engine's full rate either, because every
window for any engine passes every station. The engine's tree has fewer
but larger buffers than 1.2's: with clkbuf_4 and clkbuf_8 the engine's
registers saw the clock at 2.69 ns on average at ss after the tree, and
with smaller roots at 3.03 and 3.24 ns, against 2.25 ns for the tree taken
(trials in R23), which the top's clock bound does not allow. A trial without
downsizing, at four threads and not a release run, gave the engine 20.866
mW and +0.601 ns of setup, so downsizing took about 0.1 mW for 0.16 ns of
margin.

Registers whose unused values change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage and station gates make 2,830 flops an engine hold while their
slot or window is not valid (listed in R22 before the change). Every use
of them is qualified by a live or valid bit, so no output that the bench or
the chip reads differs, and the data outputs ``win_out_*`` and
``res_out_segment`` now hold the last word while their valid is low.

Function kept
~~~~~~~~~~~~~

- The locked bench passes on 2.0's RTL and on its synthesized and final
  netlists (sign-off's bench and gate simulation, R23); ``equiv`` and
  ``rtl`` pass at both levels.
- 2.0's synthesized netlists are proved equal to release 1.2's RTL,
  register by register with each clock gate read as an enable
  (``make check-equivalence-previous``, R23). At the top every one of
  the 3,440 flops is compared. In the engine 1,473 flops are compared in
  full; the 2,830 listed flops are compared as loading in every cycle, so
  their data are proved and the cycles in which they hold are not. 26
  register bits of 1.2's RTL have no flop (product bits that synthesis
  drops). Scan and test inputs are held at 0, and the routed netlists are
  covered by ``equiv`` against the synthesized ones.
- Mutants: engine 29 of 30 and 20 of 20, top 29 of 30 (one more proved equivalent) and 19 of 20 (R23). The engine's
  survivor is the result station's gate enable with ``in_valid`` stuck at
  1, which loads the segment register in every cycle as release 1.2 did and
  differs only while ``res_out_valid`` is low; the locked bench cannot get a
  test for it.
- The bus latency simulation gives 1 to 4 and 4 to 1 cycles on the buses
  and 90 cycles at every engine; the scan shift simulation passes all eight
  top chains (four of 2,582 flops, four of 2,581) and both engine chains
  (2,152 and 2,151).

Timing, clock and power
~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===========  ===========
Figure                                   1.2 (R19,    2.0 (R23)
                                         R22)
=======================================  ===========  ===========
engine setup at ss, hold at ff (ns)      +0.725,      +0.442,
                                         +0.146       +0.086
top setup at ss, hold at ff (ns)         +1.721,      +0.748,
                                         +0.118       +0.133
flat setup at ss, hold at ff (ns)        +0.577,      +0.340,
                                         +0.148       +0.138
engine power, full rate, tt (mW)         25.798       20.773
top power, traffic window, tt (mW)       175.150      153.045
engine power at ss, ff (mW)              --           16.630,
                                                      23.798
top power at ss, ff (mW)                 --           133.324,
                                                      167.329
=======================================  ===========  ===========

The setup margin of 0.25 ns at ss holds at each level and in the flat
timing. ``clk`` reaches the top's 129 port registers at ss at 4.252 to
4.502 ns (mean 4.387), against 4.039 to 4.454 ns (mean 4.271) in release
1.2, at tt at 2.320 to 2.475 ns (1.2: 2.221 to 2.442) and at ff at 1.531
to 1.634 ns (1.2: 1.464 to 1.615), within the 4.6 ns bound and 0.15 ns of
release 1.2's at every corner (``make check-clock-arrivals``, R23). The
engine's view gives 2.06 to 2.16 ns of insertion at ss (1.2: 1.87 to 1.97).

Open items
~~~~~~~~~~

- The engine's RTL X-check fails on a race of the locked X-check bench,
  which drives ``win_in_valid`` in the same step as the clock edge; the
  window station's flop takes the new valid while its clock gate is already
  closed. The netlist X-check passes. It is a listed miss (verification
  notes), since the bench cannot change in 2.0.
- The engine's mutant survivor above, and the top's two: engine 0's window
  station valid and engine 3's ``vote_first`` without reset, neither of
  which changed from 1.2 (verification notes, Release 2.0).
- The hold cycles of the 2,830 listed flops an engine rest on the bench
  alone.
- The top's power goal holds by 1.09 mW.
- Release 1.2's open items stand, apart from the spare flops' clock, which
  now comes through a spare gate that an ECO opens by tying its enable
  high.

Release 1.2
-----------

Release 1.2 of ``segment_finder`` is commit 14ba448, signed off in the
release run R20 from a clean export without history. It changes the top's
register interface in the metal layers alone, on release 1.1's routed top,
as a block owner makes a metal-only revision once the base-layer masks
exist. The engine does not
change: its release 1.1 database is release 1.2's. Both levels pass the
sign-off command with the release bars in run R19, the top against its own
configuration, whose frozen section keeps the base layers and the met4 to
met5 masks of release 1.1.

The change
~~~~~~~~~~

- QMIN may be written at any time. Every write gets OKAY and changes QMIN,
  and a read returns it. The hold register, the core's copy and their
  enables are release 1.1's, so a new value takes effect at the first start
  after an acknowledged stop, never inside a run (specification, Segment
  quality threshold).
- ID reads 0x53460002. Its low half counts revisions of the register
  interface: 1 in releases 1.0 and 1.1, 2 from 1.2. Release 1.1 kept 1, so
  only the response to a QMIN access tells 1.1 from 1.0.
- Nothing else changes: the segment stream, the table and CTRL rules, the
  resets, the scan chains and every reset value but the ID's.

The ECO
~~~~~~~

The stage that takes the place of the top's final stage finds its objects by
query from the AHB slave's registers and ports. Release 1.1's patch
computes the QMIN part of the write refusal as a term of its own, which
reaches the response and stop logic through one buffer. That buffer's input
moves from the term onto the tie low of spare cluster 5, 149 um away, and
the term's a21oi is left in place with its output open, since the change
leaves it without function. The two gates that drive ``ahb_hrdata[0]``
(read_okay and read_value[0], or read_id) and ``ahb_hrdata[1]`` (read_okay
and read_value[1]) swap their read_value inputs and their output buffers,
which moves the read_id term from bit 0 to bit 1. No spare gate was needed
beyond the tie, and the cells and their places are release 1.1's.

The six touched nets are routed on met1 to met3 in a session in which every
other net is held as special wiring, and their wires are spliced into the
patched layout. The final netlist is proved equal to the new synthesis and
the new RTL (R19).

.. list-table::
   :header-rows: 1

   * - Figure (R19)
     - Release 1.2
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 6, 339 um of wire in all (met1 12 um, met2 76 um, met3 250 um)
   * - masks changed
     - mcon, met1, via, met2, via2, met3
   * - masks unchanged
     - li1 and every base layer, via3, met4, via4, met5
   * - spares used
     - the tie cell of cluster 5 (``spare_5_conb_0``), for one pin
   * - spares left
     - engine 368 gates in 8 clusters, top 294 gates in 49 clusters, every
       tie cell with free loads

Timing and power against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed paths are AHB paths of ``fabric_clk``: read_value[0] and [1]
into ``ahb_hrdata`` have +6.835 and +6.697 ns of setup at ss and +0.368 and
+0.409 ns of hold at ff on the routed wires, and the tied refusal term
leaves no timed path. No repair was needed.

=====================================  =========  =========
Figure                                 1.1 (R16)  1.2 (R19)
=====================================  =========  =========
top setup at ss (ns)                   +1.722     +1.721
top hold at ff (ns)                    +0.118     +0.118
engine setup, hold (ns)                +0.725,    +0.725,
                                       +0.146     +0.146
power on the workload at tt (mW)       162.2      162.2
top wire length (um)                   843,614    843,863
=====================================  =========  =========

Open items
~~~~~~~~~~

- The hold enable's reset term and the copy's reset value still cannot be
  seen at the ports; the stop term now can (verification notes).
- Release 1.1's open items stand.

Release 1.1
-----------

Release 1.1 of ``segment_finder`` was released as commit a6decc9. It adds
the segment quality threshold QMIN and spare cells in both levels. It is
made as an ECO on release 1.0's routed layouts, as a block owner makes a
late change after hand-off, not as a new place and route. Both levels pass
the sign-off command, with frozen sections whose start is release 1.0's
routed layout, in run R16, and the release run R17 repeats that from a clean
checkout with the release bars. Release 1.1 now stands in ``eco/1.1/`` and is
rebuilt from the tree's release 1.0, with final DEFs equal to R16's (run
R18).

The change
~~~~~~~~~~

- Register QMIN at 0x0010 (interface notes, Registers): the collector sends a
  segment only if its hits used is at least QMIN[2:0] and, with QMIN[3] set,
  its rejected bit is 0. With QMIN = 0 the block behaves as release 1.0.
- A QMIN write is accepted only while the core is stopped and acknowledged.
  The core judges segments by its own copy, which it takes from a fabric hold
  register in the first cycle of a run (specification, Segment quality
  threshold). A restart within about 150 cycles judges the stopped run's
  last segments by the new value.
- The crossing from the hold register into the core's copy is qualified by
  the stop synchronizer and bounded by 12.5 ns like every crossing.
- The engine's function and RTL do not change. Its release 1.1 differs from
  1.0 by its spare cells alone.

The ECO
~~~~~~~

The change is a patch of 109 cells on release 1.0's netlist, synthesized
alone and put into the routed top by a stage that finds every anchor by
query. No cell of release 1.0 moved, was removed or was resized at either
level, and the final netlists are proved equal to the new synthesis and the
new RTL (run R16).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_engine``
     - ``segment_finder``
   * - cells added, removed, resized, moved
     - 424, 0, 0, 0
     - 795, 0, 0, 0
   * - nets rerouted
     - 192
     - 886
   * - spare clusters, spare gates
     - 8, 368 (1.99% of the logic cells)
     - 49, 294 (2.2%)
   * - scan chains
     - unchanged (2,152 and 2,151)
     - four of 2,582 and four of 2,581 flops (was 2,580 and 2,579)

Timing and power against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R15)
     - 1.1 (R16)
   * - engine setup at ss, hold at ff (ns)
     - +0.732, +0.149
     - +0.725, +0.146
   * - top setup at ss, hold (ns)
     - +2.059, +0.132
     - +1.722, +0.118
   * - flat setup at ss, hold at ff (ns)
     - +0.546, +0.140
     - +0.577, +0.148
   * - ``clk`` insertion at the port registers, ss
     - 4.02 to 4.31 ns
     - 4.04 to 4.45 ns
   * - power on the workload at tt, top and one engine
     - 159.6 mW, 23.9 mW
     - 162.2 mW, 24.2 mW
   * - static IR drop of the top at tt
     - 0.32%
     - 0.33%

The top's new worst setup path is the start pulse, which crosses the strip
from the stop control at the west end to the copy beside the collector. The
power grows by the spare flops on the clock tree and the timing ECO's hold
buffers.

Still open in 1.1
~~~~~~~~~~~~~~~~~

The open items of release 1.0 below still hold. In addition:

- The reset term of the hold register's enable, its stop term and the
  copy's reset value cannot be seen at the ports, since the acknowledge
  synchronizer already closes the enable during a fabric reset and every
  start reloads the copy. Mutants there would survive (verification notes).
- Spare flops carry a clock, because the sign-off command fails any register
  that no clock reaches; the kit itself does not need it. At the top they
  hang on buffers beside a leaf's nearest register.
- The router reroutes some neighbouring nets of an ECO (88 at the engine),
  so a later metal-only fix must expect nets beyond the ones it changes to
  move. The metal-only trial on the engine passed routing and LVS with the
  base layers unchanged (integration notes, Spare cells).


Release 1.0
-----------

Release 1.0 of ``segment_finder`` is commit bfc244b. It is the first
release for chip integration: both levels, ``fit_engine`` and
``segment_finder``, pass the sign-off command and its release bars, and the
project's own checks pass, all in the release run R15 from a clean
checkout with an empty build folder.

Contents
~~~~~~~~

- The RTL of both levels (frozen at a9a40e0, with two assertions since made
  to wait for the reset), the testbenches, the reference model and its
  vectors.
- Constraints for the modes ``func`` and ``shift``, with the engine's port
  budgets derived hop by hop.
- The flow from synthesis to GDS for both levels: floorplan, scan, power
  grid, placement, the top's clock spine, routing and the timing ECO on the
  routed wires, by ``make signoff``.
- The hand-off set that ``make handoff`` writes: merged GDS, LEF, Liberty for
  three corners, both levels' netlists and parasitics, SDC for both modes
  (integration notes, Hand-off set).
- The specification, interface notes, integration notes, bus plan, flat
  timing notes, verification notes and the design review.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_engine``
     - ``segment_finder``
   * - setup slack at ss, hold slack at ff (ns)
     - +0.732, +0.149
     - +2.059, +0.132
   * - flat timing across both levels, setup at ss, hold at ff (ns)
     -
     - +0.546, +0.140
   * - die
     - 945.30 x 478.72 um
     - 4,995.14 x 998.24 um
   * - cells
     - 16,135 synthesized
     - 8,316 of its own synthesized, 72,819 in all
   * - static IR drop
     - 0.008%
     - 0.32% with the chip's feeds at the met5 strap ends
   * - power on the workload at tt
     - 23.9 mW
     - 159.6 mW
   * - ``clk`` insertion at the port registers, ss
     - 
     - 4.02 to 4.31 ns
   * - scan
     - 2 chains of 2,152 and 2,151 flops
     - 8 chains of 2,580 flops at most, 103.2 us a pattern at 25 MHz
   * - mutants caught (all, control)
     - 30 of 30 and 19 of 20
     - 29 of 30 and 20 of 20

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical Liberty only. Timing through them carries a 10%
  derate each way and is an estimate, as is their share of power and drop.
- The SRAMs' 0.04 ns input slew limit is met by no cell of the kit; their
  inputs are held to the constraints' 0.75 ns.
- The locked planned sizes are twice the requirement's cell estimates, so
  the size check is three times looser than the estimates; the measured
  sizes lie within the estimates.
- Two mutants survive: engine 0's window station valid without reset at the
  top, and the fit's sum registers loaded in every cycle in the engine
  (verification notes, Survivors).
- ``clk`` enters over the middle of the north edge; the chip must bring its
  clock there (integration notes, Outline and pins).
- The scan shift simulation runs without delays; the lockup latch's hold
  margin rests on the shift-mode timing.
- The sign-off command does not search the shift mode for crossings, so the
  step through the lockup latch rests on the shift-mode slack check.
