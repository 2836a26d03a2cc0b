Runs
====

One row a run that reached synthesis or beyond. Slack is at the slow corner
(setup) and the fast corner (hold), in ns; overflow is the global router's,
DRC counts the sign-off deck's markers. Each run that decided something has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 982f049
     - both
     - synthesis
     - -1.36 (engine, estimate)
     - -235
     -
     -
     -
     - 174,704 (engine cells)
     - R01_first_synthesis
   * - R02
     - a9a40e0
     - fit_engine
     - GDS
     - +0.24
     - 0
     - +0.04
     - 0
     -
     - 431,919 (die)
     - R02_first_layouts
   * - R02
     - a9a40e0
     - segment_finder
     - GDS
     - +0.65
     - 0
     - +0.04
     - 0
     -
     - 4,844,800 (die)
     - R02_first_layouts
   * - R03
     - a9a40e0
     - fit_engine
     - sign-off
     - +0.41
     - 0
     - +0.035
     - 0
     - 4
     - 431,919 (die)
     - R03_engine_first_signoff
   * - R04
     - 230221e
     - fit_engine
     - sign-off PASS
     - +0.386
     - 0
     - +0.043
     - 0
     - 0
     - 437,028 (die)
     - R04_engine_signoff_pass
   * - R05
     - 230221e
     - segment_finder
     - sign-off, stopped in DRC
     - +0.65
     - 0
     - +0.04
     - 0
     - not run
     - 4,844,800 (die)
     - R05_top_first_signoff
   * - R06
     - 53b1a31
     - fit_engine
     - sign-off PASS
     - +0.307
     - 0
     - +0.062
     - 0
     - 0
     - 452,534 (die)
     - R06_engine_frozen_outline
   * - R07
     - a3cf99e
     - fit_engine
     - sign-off PASS
     - +0.396
     - 0
     - +0.091
     - 0
     - 0
     - 452,534 (die)
     - R07_engine_protected_inputs
   * - R08
     - 53b1a31 to 591e9dc
     - segment_finder
     - sign-off rounds 1 to 3
     - +2.11
     - 0
     - -0.092
     - 0
     - 0 (round 2)
     - 4,986,349 (die)
     - R08_top_signoff_rounds
   * - R09
     - 4c1b00d
     - fit_engine
     - sign-off PASS
     - +0.397
     - 0
     - +0.150
     - 0
     - 0
     - 452,534 (die)
     - R09_engine_signoff
   * - R10
     - 4c1b00d
     - segment_finder
     - sign-off PASS
     - +1.781
     - 0
     - +0.153
     - 0
     - 0
     - 4,986,349 (die)
     - R10_top_signoff
   * - R11
     - d1986fe
     - fit_engine
     - sign-off, all but record
     - +0.729
     - 0
     - +0.132
     - 0
     - 0
     - 452,534 (die)
     - R11_engine_port_budgets
   * - R12
     - 2611b8b
     - segment_finder
     - slack, clocks, electrical PASS
     - +2.079
     - 0
     - +0.139
     - 0
     - not run
     - 4,986,349 (die)
     - R12_top_clock_spine
   * - R13
     - f4214ab with the scan changes
     - segment_finder
     - sign-off PASS
     - +1.697
     - 0
     - +0.147
     - 0
     - 0
     - 4,986,349 (die)
     - R13_scan_chains
   * - R14
     - 9bd6b94
     - both
     - sign-off PASS
     - +0.732 (engine), +2.059 (top)
     - 0
     - +0.149 (engine), +0.132 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R14_closure_signoff
   * - R15
     - bfc244b
     - both
     - release 1.0, sign-off PASS and release bars
     - +0.732 (engine), +2.059 (top)
     - 0
     - +0.149 (engine), +0.132 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R15_release
   * - R16
     - b0e2d25
     - both
     - release 1.1 by ECO on release 1.0, sign-off PASS with frozen starts
     - +0.725 (engine), +1.722 (top)
     - 0
     - +0.146 (engine), +0.118 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R16_release_1_1_signoff
   * - R17
     - a6decc9
     - both
     - release 1.1, sign-off PASS and release bars
     - +0.725 (engine), +1.722 (top)
     - 0
     - +0.146 (engine), +0.118 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R17_release_1_1
   * - R18
     - 6c2133c
     - both
     - releases 1.0 and 1.1 rebuilt from the tree and eco/ in a clean export, sign-off PASS and release bars
     - +0.725 (engine), +1.722 (top)
     - 0
     - +0.146 (engine), +0.118 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R18_releases_in_eco
   * - R19
     - edb0101
     - both
     - release 1.2 by metal-only ECO on release 1.1, sign-off PASS and release bars
     - +0.725 (engine), +1.721 (top)
     - 0
     - +0.146 (engine), +0.118 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R19_release_1_2_signoff
   * - R20
     - 14ba448
     - both
     - release 1.2 from a clean export, sign-off PASS and release bars, hand-off set
     - +0.725 (engine), +1.721 (top)
     - 0
     - +0.146 (engine), +0.118 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R20_release_1_2
   * - R21
     - e01f4b9
     - both
     - release 1.0 signed off from the tree with its own configurations
     - +0.732 (engine), +2.059 (top)
     - 0
     - +0.149 (engine), +0.132 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R21_release_1_0_tree_signoff
   * - R22
     - 411c15b
     - both
     - power of release 1.2 at full rate, ``--only power``, with its split
     - -
     - -
     - -
     - -
     - -
     - -
     - R22_power_baseline
   * - R23
     - c795f2a
     - both
     - release 2.0 from RTL, sign-off PASS with ``--record``, own checks
     - +0.442 (engine), +0.748 (top)
     - 0
     - +0.086 (engine), +0.133 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R23_release_2_0_signoff
   * - R24
     - acc88c1
     - both
     - release 2.0 from a clean export, 1.0 to 2.0 hashes matched, sign-off PASS and release bars, hand-off set
     - +0.442 (engine), +0.748 (top)
     - 0
     - +0.086 (engine), +0.133 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R24_release_2_0
   * - R25
     - 162cc52
     - both
     - release 2.1 on 2.0's layouts: sign-off PASS with its own configurations, bench items, scan shift with SDF delays, documents and hand-off set
     - +0.442 (engine), +0.748 (top)
     - 0
     - +0.086 (engine), +0.133 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R25_release_2_1_signoff
   * - R26
     - 673e4c5
     - both
     - release 2.1 from a clean export, 1.0 to 2.1 hashes matched, sign-off PASS with the release bars, hand-off set
     - +0.442 (engine), +0.748 (top)
     - 0
     - +0.086 (engine), +0.133 (top)
     - 0
     - 0
     - 4,986,349 (die)
     - R26_release_2_1
   * - R27
     - ca169b7
     - both
     - release 3.0 on the 4,100 um strip: engine outline attempts at global route, both levels laid out, sign-off PASS with 3.0's configurations, own checks
     - +0.471 (engine), +1.200 (top)
     - 0
     - +0.124 (engine), +0.142 (top)
     - 0
     - 0
     - 389,774 (engine die), 4,089,550 (top die)
     - R27_release_3_0_signoff
   * - R28
     - 2df0796
     - both
     - release run from a clean export: 1.0 to 3.0 hashes matched, 2.1 and 3.0 sign-off PASS with the release bars, own checks, both hand-off sets
     - 2.1: +0.442, +0.748; 3.0: +0.471, +1.200 (engine, top)
     - 0
     - 2.1: +0.086, +0.133; 3.0: +0.124, +0.142
     - 0
     - 0
     - 4,986,349 and 4,089,550 (top dies)
     - R28_release_3_0
   * - R29
     - c0fb780
     - both
     - release 4.0 at 8.333 ns: both levels synthesized and laid out again, engine sign-off PASS, top SIGNOFF OPEN on its three listed items, own checks
     - +0.385 (engine), +0.260 (top), +0.319 (flat)
     - 0
     - +0.104, +0.153, +0.115
     - 0
     - 0
     - 452,534 (engine die), 4,986,349 (top die)
     - R29_release_4_0_signoff
   * - R30
     - c0fb780
     - both
     - release run from a clean export: 1.0 to 4.0 hashes matched, 2.1 and 3.0 sign-off PASS and 4.0's engine PASS with the release bars, 4.0's top OPEN on its three listed items, own checks, three hand-off sets
     - 4.0: +0.385, +0.260 (engine, top), flat +0.319
     - 0
     - 4.0: +0.104, +0.153
     - 0
     - 0
     - 4,986,349 (top die)
     - R30_release_4_0
   * - R31
     - 8c71c34
     - both
     - lock check with the locked files in reach (open item, own limits include check in its place), CI, release run from a clean export: hashes matched, sign-off and own checks as R30, three hand-off sets
     - 4.0: +0.385, +0.260 (engine, top), flat +0.319
     - 0
     - 4.0: +0.104, +0.153
     - 0
     - 0
     - 4,986,349 (top die)
     - R31_release_4_0_lock
   * - R32
     - 89c50a2
     - both
     - release 1.0's own sign-off from the tree (``make signoff-1.0``) with the locked files in reach: lock item passed, both levels PASS with the release bars, own checks
     - +0.732 (engine), +2.059 (top), flat +0.546
     - 0
     - +0.149, +0.132, +0.140
     - 0
     - 0
     - 4,986,349 (top die)
     - R32_release_1_0_signoff
   * - R33
     - 25743bb
     - both
     - release 4.1 on 4.0's layouts, bench at 8.333 and 20 ns: both levels PASS with the records written, top power and IR at full rate, own checks at the grade's clocks
     - +0.385 (engine), +0.260 (top), flat +0.319
     - 0
     - +0.104, +0.153, +0.115
     - 0
     - 0
     - 452,534 (engine die), 4,986,349 (top die)
     - R33_release_4_1_signoff
   * - R34
     - 28d0cff
     - both
     - release run from a clean export with the locked files in reach: 1.0 to 4.1 hashes matched, 2.1, 3.0 and 4.1 sign-off PASS with the release bars (4.1's record check included), own checks, lock check of 34 configurations, three hand-off sets
     - 4.1: +0.385, +0.260 (engine, top), flat +0.319
     - 0
     - 4.1: +0.104, +0.153
     - 0
     - 0
     - 4,986,349 (top die)
     - R34_release_4_1
   * - R36
     - 5d83f2c
     - both
     - releases 2.2, 3.1 and 4.2, the reset mend: each top laid out again from synthesis, engines kept; both levels of each PASS with ``--record``, every own check, reset race bench on each RTL and the one before
     - 2.2: +0.442, +1.194; 3.1: +0.471, +0.578; 4.2: +0.385, +0.256 (engine, top)
     - 0
     - 2.2: +0.155; 3.1: +0.118; 4.2: +0.139 (top)
     - 0
     - 0
     - 4,986,349 and 4,089,550 (top dies)
     - R36_reset_mend_signoff
   * - R37
     - 5d83f2c
     - both
     - release run from a clean export with the locked files in reach: 1.0 to 4.2 hashes matched (21 final DEFs), 2.2, 3.1 and 4.2 sign-off PASS with the release bars and the record check, own checks with the reset race bench, lock check of 40 configurations
     - as R36
     - 0
     - as R36
     - 0
     - 0
     - as R36
     - R37_reset_mend_release

R35, which ran sign-off's bench check alone in the copies of releases 2.1 and
4.1, reached no synthesis and has its record without a row
(R35_throughput_rounds).
