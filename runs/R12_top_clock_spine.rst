R12 Top clock spine
===================

Commit 2611b8b, the top from its clock stage to GDS on the placement of
R10 (``make THREADS=3 top-final top-gds``), then ``signoff run
signoff/segment_finder.toml --only slack,clocks,electrical -j 3``. The
engines are those of R09. The structure and its derivation are in the
specification (Clocks, modes and resets, Clock distribution).

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=2.0794 hold_slack_ns=0.13904
    SIGNOFF PARTIAL segment_finder (not signed off): 3 passed

The clock stage builds the spine, the engine feeds and the region taps, then
the gated trees and the tap trees, and pads the early branches at ss. Its
log ends balanced in the third round::

    cts: round 3, target 4.965 ns, pad 0.208 ns: west 4.930 u_engine0 5.030
    u_engine1 5.026 u_engine2 4.979 u_engine3 4.866 engine:u_engine0 4.910
    engine:u_engine1 5.066 engine:u_engine2 5.023 engine:u_engine3 4.914

Engine 3's column needed no pad. The others took 41 pads in all, from 2 on
engine 2's feed to 8 on the west tap and on engine 0's tap.

Clock arrivals
--------------

``make check-clock-arrivals``, one corner a session on the routed
parasitics of that corner. Late arrivals with the 5% late derate, in ns. R10
is the layout of the same flow with the tree builder's own tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - R10
     - R12
   * - ss_100C_1v60
     - port registers (120)
     - 7.319 to 7.532
     - 4.817 to 5.062
   * -
     - engine clk pins
     - 5.198 to 5.314
     - 2.885 to 3.061
   * -
     - SRAM clock pins (``clk``)
     - 7.293 to 7.473
     - 4.853 to 5.129
   * -
     - all ``clk`` registers (3,354)
     - 7.224 to 7.551
     - 4.817 to 5.148
   * - tt_025C_1v80
     - port registers
     - 3.943 to 4.055
     - 2.619 to 2.792
   * -
     - engine clk pins
     - 2.803 to 2.866
     - 1.584 to 1.694
   * -
     - SRAM clock pins
     - 3.933 to 4.017
     - 2.646 to 2.811
   * - ff_n40C_1v95
     - port registers
     - 2.572 to 2.644
     - 1.724 to 1.850
   * -
     - engine clk pins
     - 1.824 to 1.865
     - 1.050 to 1.124
   * -
     - SRAM clock pins
     - 2.566 to 2.610
     - 1.753 to 1.863

The engine pins' mean plus the engine's own insertion (2.05, 1.09 and
0.72 ns from its views) lands 0.04, 0.02 and 0.01 ns after the mean at the
top's port registers at ss, tt and ff. In R10 it landed 0.13, 0.08 and
0.05 ns before.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12
   * - setup slack, func, ss / tt / ff (ns)
     - +1.781 / +4.431 / +5.184
     - +2.079 / +4.606 / +5.100
   * - hold slack, func, ss / tt / ff (ns)
     - +0.497 / +0.257 / +0.153
     - +0.471 / +0.244 / +0.139
   * - clock latency (ns)
     - 7.07
     - 4.83
   * - clock skew (ns)
     - 0.329
     - 0.365
   * - port skew (ns)
     - 0.121
     - 0.192

Flat timing across both levels (``make check-flat-timing``) on the same
netlists gives +0.270 ns of setup at ss (inside an engine, as in R10) and
+0.153 ns of hold at ff in both modes. On the routed netlist every scan
chain shifts (``make check-scan-top``), and the bus latency simulation
(``make check-latency``) gives 90 cycles from window issue to segment at all
four engines.

Misses on the way
-----------------

- The first layout built the gated nets in the same call as the tap trees.
  The builder did not balance them, and the registers behind the vote
  units' gates came 1.2 ns after the rest. Sign-off failed port skew at ss
  (0.981 ns, 53 of 120 port registers over) and at tt (0.555 ns). The gated
  nets are now built first.
- Estimating the clock wires on met3 and met4 (``set_wire_rc -clock``) made
  the spine slower than the global route's own estimate, which matched the
  default; the setting was dropped.
- Engine branches of two buffers (one beside the bank, one above the pin)
  cost about 0.45 ns more insertion than one ``clkbuf_16`` beside the bank.

A trial with the clk pin above engine 1 (x = 2,497 um), built from the
floorplan in a separate build folder, gave port registers at 3.97 to
4.24 ns at ss, 0.82 ns earlier, with +1.804 ns of setup and +0.157 ns of
hold by the flow's own final report. It was not signed off, and the pin
stays where the floorplan puts it.

Open
----

- Only slack, clocks and electrical were run. The whole sign-off (DRC, LVS,
  antenna, gate-level simulation, IR and the rest) has not been run on this
  layout.
- Clock-gate clock pins reach 0.315 ns of slew at ss and 0.190 ns at tt
  (R10: 0.311 and 0.183), at gates that the builder places early at the end
  of long leaf wires. Register clock pins stay at 0.161 and 0.100 ns.
- ``fabric_clk``, left to the stock builder in a call of its own, arrives at
  1.08 to 1.11 ns at ss against 0.76 to 0.77 ns in R10.
- The engine's insertion is a number in the clock script (2.05 ns), not read
  from its view, and the pads are set at ss alone. The other corners follow
  within 0.02 ns in this layout.
- Engine 1's pin lands 0.18 ns after engine 0's at ss, within one pad.
