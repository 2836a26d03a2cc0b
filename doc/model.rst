Reference model
===============

The reference model is written from the specification alone (Segment finder
specification) and never from the RTL. It gives, bit for bit, the votes, best
bin and segment of every window, and the window grouping, drops and segment
order of the top. It is plain Python 3 in ``model/segment_model.py``, and the
tangent sweep adds numpy.

Coverage
--------

We model the top cycle by cycle from the window builder on:

- the hit input as a fixed delay of 3 cycles, with the core running,
- the window builder with its road, bunch crossing, layer and time-out rules,
  and at most one emitted window per cycle,
- the 8-deep window queue with its drop rule and the saturating drop counter,
- the dispatcher, in strict round robin with 24 cycles between windows of one
  engine.

The engines are modelled per window: the tangent unit for the 24 slots, the
histogram of that window alone, the best bin, the line fit and the segment.
The epoch tags, the written vector and the forwarding of the vote unit are
taken to produce exactly that histogram, so they are checked by the RTL
testbench and not stage by stage here. The model also gives the cycle in
which each window leaves the dispatcher, from which ``seg_valid`` follows 90
cycles later. The AHB slave, the stop handshake, resets, scan and the memories
are not modelled.

The segment quality threshold of release 1.1 is modelled as the collector's
rule alone. A segment passes QMIN when its hits used (bits [14:12]) is at
least QMIN[2:0] and, with QMIN[3] set, its rejected bit (bit 15) is 0. The
model gives the segments that pass a chosen QMIN, and for each segment of a
case the set of the 16 QMIN values that pass it. Which copy of QMIN the core
holds across starts, stops and resets is checked by the RTL testbench.

The r-t table is r(t) = min(255, floor(255 sqrt(t / 1000) + 1/2)) for the
10-bit drift time t, a smooth and monotonic stand-in for a measured table.
Radii 1 to 7 cannot occur, because r(1) = 8.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/segment_model.py --selftest``
     - table, tangent, fit, builder and queue checks, in under a second
   * - ``python3 model/segment_model.py --engine FILE --top PREFIX``
     - recomputes engine records and top cases and compares
   * - ``python3 model/segment_model.py --resolution 20000``
     - slope error of ideal tracks against their true slope
   * - ``python3 model/gen_cases.py``
     - writes ``tests/cases``, in about a second
   * - ``python3 model/sweep_tangents.py``
     - the tangent sweep, in about 3 minutes on one core

The formats of the test vectors and the figures of each case are given with
the vectors (Test vectors).

Tangent sweep
-------------

The sweep runs the integer tangent form over every radius pair (256 by 256),
every layer pair, tube offsets of -4 to 4 with the half pitch of odd layers,
and all four tangents, 14.2 million tangents in all. A sample of 20,000 is
compared with the scalar model first and agrees. The reference is the set of
common tangents in double precision, found from the direction angle of a line
that leaves each circle on a given side. Each vote is matched to the nearest
reference tangent with the side pattern that the intercept rule gives its
slot. A reference tangent with a slope inside -1 to 1 that no vote matches
counts as dropped.

Overlapping circles cannot occur on the lattice, because the closest centres
(adjacent layers, D = 255) are 510.3 LSB apart and the radii add to 510 at
most. A second, dense sweep therefore takes H = 442 with every D from -600
to 600, which includes overlapping circles and D = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lattice
     - ra + rb = H +- 2
     - Dense
   * - tangents swept
     - 14,155,776
     - 37,260
     - 314,834,944
   * - votes
     - 4,551,000
     - 8,280
     - 201,750,742
   * - worst slope error
     - 1.82/1024 (0.23 bins)
     - 1.28/1024 (0.16 bins)
     - 3.88/1024 (0.49 bins)
   * - worst bin difference
     - 1
     - 1
     - 1
   * - votes off by more than 4/1024
     - 0
     - 0
     - 0
   * - votes in a neighbouring bin
     - 52,161
     - 12
     - 4,774,361
   * - worst intercept error
     - 3.2 LSB
     - 2.8 LSB
     - 3.6 LSB
   * - dropped, exact slope within 2/1024 of 1
     - 0
     - 0
     - 5,332
   * - dropped, other
     - 0
     - 0
     - 0
   * - extra votes, exact slope within 2/1024 of 1
     - 0
     - 0
     - 5,364

The worst slope error over the whole sweep is therefore 0.49 bins, and no
tangent is lost or added away from the edge of the slope range, where the
integer slope and the exact one fall on opposite sides of 1.

The first specification took the conjugate form when s D < 0. For outer
tangents with rb < ra, R is negative and that rule picks the form that
cancels: the lattice then showed errors up to 15.5/1024 (1.94 bins) and two
lost tangents (layers 0 and 3, D = -255, ra - rb = 255, where the chosen form
is 0/0 although the tangent exists at q = -409 and 409). The rule is now
s D R < 0 in the specification, the model and the RTL. The old rule can still
be swept with ``--conjugate-rule without-r``.

Line fit
--------

The fit places each hit at the tube centre plus or minus (r K[best_bin]) >>
10, the radius scaled by the secant of the seed bin. A line of slope m
crosses the wire's height r sqrt(1 + m^2) from the wire, so the first
specification, which took r itself, put every point off by r (sqrt(1 + m^2) -
1), up to 75 LSB at m = 1. Ideal tracks with radii rounded to 1 LSB
(``--resolution 20000``) give the slope errors below, first with r and then
with the secant.

.. list-table:: Radius as drift distance
   :header-rows: 1

   * - abs(m)
     - Tracks
     - Within 4/1024
     - Within 16/1024
     - Within 64/1024
     - Further
     - Rejected
   * - 0 to 0.2
     - 3896
     - 3874
     - 21
     - 0
     - 1
     - 27
   * - 0.2 to 0.4
     - 4057
     - 1486
     - 2021
     - 115
     - 435
     - 17
   * - 0.4 to 0.6
     - 3937
     - 566
     - 1364
     - 1036
     - 971
     - 54
   * - 0.6 to 0.8
     - 4016
     - 30
     - 552
     - 2128
     - 1306
     - 1328
   * - 0.8 to 1.0
     - 4094
     - 417
     - 925
     - 2129
     - 623
     - 3394

.. list-table:: Radius scaled by the secant
   :header-rows: 1

   * - abs(m)
     - Tracks
     - Within 4/1024
     - Within 16/1024
     - Within 64/1024
     - Further
     - Rejected
   * - 0 to 0.2
     - 3896
     - 3895
     - 0
     - 0
     - 1
     - 30
   * - 0.2 to 0.4
     - 4057
     - 3613
     - 2
     - 5
     - 437
     - 17
   * - 0.4 to 0.6
     - 3937
     - 2448
     - 131
     - 380
     - 978
     - 21
   * - 0.6 to 0.8
     - 4016
     - 2629
     - 0
     - 64
     - 1323
     - 10
   * - 0.8 to 1.0
     - 4094
     - 3656
     - 6
     - 6
     - 426
     - 36

The secant moves most tracks into the first column and takes the spurious
rejections of steep tracks from 83% to under 1%. It does not change the
votes, so the tracks further than 64/1024 stay. Of the 3,165 left, 3,150 have
a seed bin more than 16/1024 from the true slope. Where the wires of the four
layers lie on one line, a second line touches all four circles and gets as
many votes as the track, and the first bin to reach the count wins. The other
15 lie at abs(m) = 0.577, parallel to a diagonal row of wires. The track and
its mirror image through the row then vote the same bin, the seed intercept
is their mean and runs close to the wires, and the sides are taken wrongly.

The self-test therefore compares the fit with a double precision
least-squares fit of the same points, which it matches within 1.4 LSB, and
checks that a perpendicular track gives slope 0 and its position within 1 LSB.
