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

The fit places each hit at the tube centre plus or minus the radius, so for
a track of slope m every point is off by r (sqrt(1 + m^2) - 1), up to 75 LSB
at m = 1. Where the wires of the four layers lie on one line, a second line
touches all four circles and gets as many votes as the track, and the first
bin to reach the count wins. Both follow from the specification. Ideal tracks
with radii rounded to 1 LSB (``--resolution 20000``) give:

.. list-table::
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
     - 2035
     - 115
     - 421
     - 17
   * - 0.4 to 0.6
     - 3937
     - 566
     - 1373
     - 1036
     - 962
     - 54
   * - 0.6 to 0.8
     - 4016
     - 30
     - 552
     - 2119
     - 1315
     - 1328
   * - 0.8 to 1.0
     - 4094
     - 417
     - 925
     - 2117
     - 635
     - 3394

The self-test therefore compares the fit with a double precision
least-squares fit of the same points, which it matches within 1.3 LSB, and
checks that a perpendicular track gives slope 0 and its position within 1 LSB.
