R13 Balanced scan chains at the top
===================================

The scan changes of commits b4c4213 to b841243, on the tree of f4214ab (the R09
engine, the stock clock tree and the R10 power grid), ``make THREADS=3
top-final top-gds`` around the R09 engine,
then ``signoff run signoff/fit_engine.toml -j 3`` on that engine and
``signoff run signoff/segment_finder.toml -j 3 --record``, built in
a build folder of its own. Both levels pass (about 7 minutes for the engine, 16 for
the top, most of it in the mutants):

::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 1
    PASS  crossings    4 of 4 items passed
            note: mode shift only shifts scan chains, and was not searched
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS segment_finder: 30 passed; not applicable: frozen, rebuilt, faults, record

R10's chains kept to one clock each. The 73 ``fabric_clk`` flops had a chain
of their own, and two chains carried two engine chains, so the longest chain
held 4,303 flops and set the shift time of every pattern. We now put one
engine chain into each top chain and spread the top's ``clk`` flops so that
the chains differ by one flop at most. The ``fabric_clk`` flops lead chain 7
and pass a lockup latch (``sky130_fd_sc_hd__dlxtn_1`` on ``fabric_clk``, open
while the clock is low) into its ``clk`` flops. In shift mode the constraints
take both clocks from one tester clock, so the step through the latch is
timed for setup and hold, and only the synchronizers' first stages keep the
crossing bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R13
   * - chain lengths (flops)
     - 3,665, 2,670, 4,303, 2,752, 2,674, 4,303, 199, 73
     - 2,580 (chains 0 to 6), 2,579 (chain 7)
   * - shift cycles per pattern
     - 4,303
     - 2,580
   * - shift time per pattern at 25 MHz (us)
     - 172.1
     - 103.2
   * - setup slack, func, ss (ns)
     - +1.781
     - +1.697
   * - hold slack, func, ff (ns)
     - +0.153
     - +0.147
   * - setup slack, shift, ss (ns)
     -
     - +4.485
   * - flat setup slack, shift, ss (ns)
     - +2.790
     - +2.598
   * - cell area (um2)
     - 159,189
     - 165,175
   * - wire length (um)
     - 758,710
     - 771,055
   * - power on the workload (mW)
     - 158.1
     - 159.2

The shift-mode clock arrival at ss is 7.79 ns for ``clk`` and 1.01 ns for
``fabric_clk``. The latch's half cycle of 20 ns covers that difference, and
the path from the latch into the first ``clk`` flop
(``u_hit_input.lane_path[0].input_word[14]``) has 14.1 ns of hold slack at
ss and 17.9 ns at ff, timed with the shift constraints on the router's
parasitics of this layout.

Two tries before this one were routed and stopped at sign-off's electrical
check:

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer3434/A 0.755 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_vote3.u_bank.u_sram/dout1[21]
         30.84 fF (at most 27.56)

The first stitched each run in walk order, so chain 3 ended on engine 2 and
returned 2.4 mm to its scan output. Each run is now shifted out and back from
the end nearest the scan pins, which keeps the first and last hops short.
The second had a bank's read data net at 29.1 fF of wire in sign-off's
extraction and 24.2 fF in the router's. The top's repair on routed wires now
keeps a margin of 20% on slew and load, which added about 6,000 um2 of
cells.

The scan shift simulation traced every chain of the routed netlists and
shifted each one through (``make check-scan-top``). Its trace first lost
chain 1 at a ``bufinv`` cell, which it took for a buffer. The broken engine
chain and a top whose lockup latch is held closed both fail it. Flat timing
holds in both modes at both corners (``make check-flat-timing``):

::

    mode   corner         setup flat  setup top difference  hold flat   hold top difference
    func   ss_100C_1v60        0.270      1.581     -1.311      0.451      0.451      0.000
    func   ff_n40C_1v95        4.994      4.994      0.000      0.152      0.152      0.000
    shift  ss_100C_1v60        2.598      4.417     -1.819      0.451      0.451      0.000
    shift  ff_n40C_1v95        8.847      9.513     -0.666      0.152      0.152      0.000

The reset x-check at RTL and on the synthesized netlists, the bus latency
simulation (1 to 4 cycles to the stations, 4 to 1 to the pins, 90 cycles
from window issue to segment at all four engines) and the layout measures
passed again on this layout, and each failed on its bad input.

Not checked here:

- The simulation runs without delays. It shows the order of every chain and
  that the latch passes each bit, not the hold margin that the latch buys,
  which only the shift-mode timing shows.
- Sign-off's crossing check does not search mode ``shift`` ("mode shift only
  shifts scan chains, and was not searched"). The step through the latch
  rests on the shift-mode slack check.
