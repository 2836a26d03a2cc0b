R08 Top sign-off rounds
=======================

Three sign-off runs of ``segment_finder`` on layouts rebuilt between them,
each with the engine of the same commit (R06 or R07). Two of them were
stopped once their findings were known and the layout was to change anyway.

Round 1 (commit 53b1a31, stopped in DRC)
----------------------------------------

::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net1092 on met3 at
                       u_engine0/win_in_bx[0] (ratio 588.18, at most 400.00)
    FAIL  gatesim      fail final/test=workload,case=workload,seed=1: fails from seed3:
                       Assertion failed in ...u_tangent_unit.distance_in_range
    FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst
                       u_vote3.u_bank.u_sram/din0[24] 1.583 ns (at most 1.5)
                       fail capacitance/func/ss_100C_1v60: 7 pins over; worst
                       u_table_b.u_sram/dout0[2] 41.52 fF (at most 27.56)
    PASS  structure, equiv, crossings, slack, rtl, clocks, ir, mutants, ...

- The range assertion fired from a random start before the reset had
  acted; it now waits for the reset.
- The SRAM pins were listed whole, so their outputs lost the Liberty's load
  limit; only the inputs are listed now, the top is held to 0.75 ns, and
  routing repairs slew and load with a 20% margin.
- A shared tie net had ten loads at 0.83 ns; each constant input now gets
  its own tie cell.
- The router's antenna check did not count the engines' input pins as gates
  below met4; every data input now has a diode beside its pin (R07).

Round 2 (commit a3cf99e, complete, 11 min)
------------------------------------------

::

    FAIL  crossings    fail synchroniser/u_ahb_slave.stop: u_window_queue.drop_count_gray[10]
                       to u_ahb_slave.drop_sync[10].u_sync.first_stage: stage 1 of 2 ...
                       must feed one flip-flop of its own clock and nothing else, and feeds
                       scan_out[7]
    ERROR record       runs/signoff.csv has no row for segment_finder
    PASS  drc          (and 28 other checks)
    SIGNOFF FAIL segment_finder (not signed off): 29 passed; failed: crossings, record

Setup +2.11 ns, hold +0.025 ns. Scan chain 7 (``fabric_clk``) ended on a
synchronizer's first stage. The stitch swapped such a last flop with the one
before it, which was another first stage: that chain holds seventeen. The
last element that is no first stage now moves to the end.

Round 3 (commit 591e9dc, stopped in DRC)
----------------------------------------

::

    FAIL  slack        fail hold/func/ss_100C_1v60: -0.091731 ns, u_vote1.result_bin[5]$_DFF_P_/Q
                       to u_vote1.u_bank.u_sram/addr0[5]; 4 of 7831 endpoints miss
                       fail hold/func/ff_n40C_1v95: -0.082173 ns,
                       u_vote0.written_group[6].bits[3]$_DFF_P_/Q to
                       u_vote0.written_group[9].bits[15]$_DFF_P_/SCD; 15 of 7831 endpoints miss
    FAIL  electrical   fail slew/func/ss_100C_1v60: 25 pins over; worst load_slew4109/A 1.084 ns
    PASS  crossings, lvs, ...

The rebuilt top routed differently, and hold and slew, repaired before
routing on estimates, missed on the routed wires. A timing ECO stage now
extracts the routed design and repairs hold (0.12 ns margin, to cover the
fast corner's lower RC), slew and load, routing again each round. Quick runs
of slack, electrical and antenna then passed at both levels.
