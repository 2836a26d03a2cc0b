Release notes
=============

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
