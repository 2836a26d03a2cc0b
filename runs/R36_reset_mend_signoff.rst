R36 Releases 2.2, 3.1 and 4.2: the reset mend laid out and signed off
=====================================================================

Releases 2.2, 3.1 and 4.2 carry one RTL mend of two reset races into the
three products (release notes, Releases 2.2, 3.1 and 4.2). Each lays its
product's top out again from synthesis with the product's own flow and keeps
the product's engine, whose final DEF the release chain rebuilt byte for
byte. This record covers the layout rounds, the sign-off of both levels of
each release with ``--record`` and the project's own checks, all in the
release copies under ``build/``, eight threads for every layout stage and
six or eight for sign-off.

.. image:: images/segment_finder_R36_2_2_routed.png
   :width: 100%

.. image:: images/segment_finder_R36_3_1_routed.png
   :width: 82%

.. image:: images/segment_finder_R36_4_2_routed.png
   :width: 100%

The routed tops of 2.2, 3.1 (the shorter strip) and 4.2.

The mend's own rounds
---------------------

The first mend decided a table write from the stop bit and the synchronized
acknowledge at the end of its address phase. The locked bench's ahb run
failed on it with 16 errors: a write whose acknowledge rose at that edge got
ERROR, since the interface notes judge the write in D1. The decision then
took the stop bit at the address phase, which cannot change before D1, and
the acknowledge in D1 from a synchronizer whose second stage has no reset,
and every run of the bench passed.

A reading of that mend by a reviewer who had not written it gave two faults
(design review, J4 and J5). A table write on the bus in the last cycle of a
reset armed the write register, so the first read after the release was
addressed from the held index; the register now takes the reset as data.
A reset that set the stop bit before it cleared the acknowledge's first
stage could arm a refused write; a first attempt took the stop bit of the
edge before as well, and the reset race bench's third skew event still wrote
the entry, since the start write's D1 ended at that edge. The decision now
takes the stop bit from a copy that only clock edges load, and both events
pass. Taking the reset term or the clocked copy out of a scratch copy of the
RTL fails ``table_reset`` on its own rule::

    table read after ahb_hresetn: read of entry 009 got OKAY 0000003c, held c3
    refused write in ahb_hresetn: port 0 write: table A csb0 0 web0 0 addr0 12c din0 1c, ...

The layout rounds
-----------------

Every layout stage of the three copies ran from synthesis. The first
layouts of 2.2 and 3.1 failed one own check each.

Release 2.2's first layout missed the clock arrival check at ss::

    FAIL port registers of clk at ss_100C_1v60: last 4.869 ns, over the limit of 4.600 ns (insertion_limits)
    FAIL port registers of clk at ss_100C_1v60: mean 4.707 ns, +0.436 ns from release 1.2's 4.271 ns, over 0.150 ns (release_window)

The tree script balances every region to its latest. The 16 registers of one
gate of vote unit 3's written vector lay over 947 um (2.1: 158 um), since
global placement had set vote units 2 and 3 some 500 um from where 2.1 has
them, so the gate got a tree of 1.32 ns, the tap tree of engine 3's region
reached 2.62 ns to match it (2.1: 2.25 ns), and every region was padded to
4.65 ns. Letting a small gate's leaf span 1000 um changed nothing, since the
one buffer missed the 0.18 ns slew aim. A gate of a few registers that lie
apart now drives one leaf buffer for each group within 250 um: engine 3's
region fell to 4.35 ns, but the west region rose to 4.52 ns behind the
window queue's gated trees of 80 registers (up to 1.29 ns with buffers of
buf_8 at most). Those trees now start at a buf_8 and may use buf_16, and the
regions' latest arrival came to 4.43 ns. The port registers of ``clk`` then
lie at 4.328 to 4.530 ns at ss, mean 4.420 ns, within every bound, the mean
1 ps inside its window.

Release 3.1's first layout missed the port budget check on engine 3's
``res_out``, 7.577 ns outside against its budget of 7.125 ns (-0.452 ns),
while the top's own setup slack was +0.81 ns. The path ran from engine 3 to
the segment judge at x = 1,930 um and back to the collector at 4,012 um
through ten repeaters. The judge lay between the collector and the core's
copy of QMIN, which the placer had set beside the hold register at the west
end, as it does in every release. 3.1's flow now holds the copy beside the
collector, as the specification draws it, before scan stitching; engine 3's
``res_out`` then took 2.642 ns outside, and the clock arrival check passed.

Release 4.2's first layout passed every check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2, first layout
     - 2.2, final
     - 3.1, first layout
     - 3.1, final
   * - ``clk`` at the port registers, ss (last, mean)
     - 4.869, 4.707 ns
     - 4.530, 4.420 ns
     - not reached
     - 4.432, 4.352 ns
   * - engine 3's ``res_out`` outside, ss (budget 7.125 ns)
     - within budget
     - 5.610 ns
     - 7.577 ns
     - 2.642 ns
   * - top setup at ss, func
     - +0.913 ns
     - +1.194 ns
     - +0.811 ns
     - +0.578 ns

Sign-off
--------

Each release's ``release-signoff`` in its copy with ``--record`` in place of
the release bars: the engine's configuration, then the top's, then every own
check of the release. Sign-off refuses ``--record`` together with the bars,
so the bars and the record check run in the release run R37. The copies have
no locked files in reach, so their lock item compared nothing; the lock and
design checks of all 40 configurations pass from the tree (``make
check-release-locks``).

::

    2.2  SIGNOFF PASS fit_engine: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
         PASS  frozen       4 of 4 items passed, 106 s
         PASS  bench        16 of 16 items passed, 176 s
         PASS  mutants      2 of 2 items passed, 788 s
                 note: survivor 12 (all): rtl/sync_bit.sv:23: u_ahb_slave.drop_sync[7].u_sync.q is never reset
         SIGNOFF PASS segment_finder: 30 passed; not applicable: lock, rebuilt, faults, record
    3.1  SIGNOFF PASS fit_engine: 28 passed; ...
         PASS  goals        6 of 6 items passed, 0 s
         SIGNOFF PASS segment_finder: 30 passed; not applicable: lock, rebuilt, faults, record
    4.2  SIGNOFF PASS fit_engine_120mhz: 28 passed; ...
         SIGNOFF PASS segment_finder_120mhz: 30 passed; not applicable: lock, rebuilt, faults, record

The top's frozen check passed its four items in each release: ports, pin
shapes, pin order and outline against the product's final DEF. The engine's
passed ports, netlist and clock tree against the product's final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (R25)
     - 2.2
     - 3.0 (R27)
     - 3.1
     - 4.1 (R33)
     - 4.2
   * - top setup at ss, func (ns)
     - +0.748
     - +1.194
     - +1.200
     - +0.578
     - +0.260
     - +0.256
   * - top hold at ff (ns)
     - +0.133
     - +0.155
     - +0.142
     - +0.118
     - +0.153
     - +0.139
   * - flat setup at ss, func (ns)
     - +0.340
     - +0.340
     - +0.349
     - +0.349
     - +0.319
     - +0.229
   * - top power at full rate, tt (mW)
     - 153.045
     - 153.125
     - 152.103
     - 152.060
     - 218.6
     - 218.388
   * - top cells, synthesized
     - 8,319
     - 8,471
     - 8,346
     - 8,444
     - 8,819
     - 8,813
   * - top mutants, all and control
     - 29/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
     - 28/30, 19/20

Engine figures equal the products' (engine setup +0.442, +0.471 and
+0.385 ns). 2.2's top power lies 1.0 mW under its goal of 154.132 mW.

Own checks
----------

In each copy, every own check of the release passed, and every bad case
failed as it must: the engine's proof against the previous RTL (release
1.2's for 2.2 and 3.1, 2.1's for 4.2; ``result: equal``), the reset race
bench on the release's RTL (``the reset race bench passes its three
tests``) and on the product's before the mend (``the reset race bench fails
each test on the RTL before the mend as it must``), the scan shift of every
chain and with SDF delays (hold at the lockup latch at ff: 0.457, 0.333 and
0.581 ns), the RTL and netlist X-checks, the bus latency (90 cycles from
window issue, 96 from the last hit, at every engine), flat timing with its
margin, port budgets, clock arrivals at every corner, layout, bus plan,
floorplan and spare checks, and the power sources check. The own checks took
1,974 s (2.2), 1,680 s (3.1) and 3,088 s (4.2) with the sign-off before
them; 4.2's ran beside another release's.

The mutant sample of the new RTL took one register of the mend: the second
stage of a drop count synchronizer without its reset survives, since the
reset lasts two ``fabric_clk`` cycles and the taken word needs two equal
samples (verification notes, Survivors). 28 of 30 stays above the 85% bar.

Not run here
------------

- The release bars and the record check, which run in R37.
- 2.2's engine and top, 3.1's and 4.2's sign-offs ran partly side by side at
  six and eight threads; the figures do not depend on it.
