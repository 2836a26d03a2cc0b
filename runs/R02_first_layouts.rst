R02 First layouts of both levels
================================

Commit a9a40e0, ``make engine-gds engine-abstract top-gds`` at four to eight
threads. The engine was taken from synthesis to GDS first; its timing views
were written from the routed engine, one corner a session, and the top was
then laid out around four copies.

.. image:: images/segment_finder_R02_routed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_engine``
     - ``segment_finder``
   * - die (um)
     - 923.22 x 467.84
     - 4,906.82 x 987.36
   * - setup slack after placement, ss, ideal clocks
     - +0.27
     - 
   * - setup slack after routing, ss, extracted
     - +0.24
     - +0.65
   * - hold slack after routing, ff, extracted
     - +0.04
     - +0.04
   * - global-route overflow
     - 0 (62 edges over the adjusted capacity, all with free tracks)
     - 0
   * - antenna violations at the end of the flow
     - 0
     - 0

Placed timing at the slow corner with OCV and uncertainty was met at both
levels with no RTL change, well inside the 0.63 ns (5% of the period) that
the trial netlist allowed. The engine's core follows from its synthesized
area at 50% and came out 914.02 x 456.96 um; the top's strip follows from
four engines, three channels of 20.7 um and the west and east sections.

The top's clock tree stage read -4.29 ns before its timing repair, with the
engines' clock pins reached late against the top's own registers; the route
stage's repair closed it to +0.65 ns. Port skew and the engines' insertion
delay are judged by the sign-off runs that follow.

Not checked in this run: the sign-off command's own timing, DRC and LVS
(R03 for the engine), IR drop and the top's scan chains under simulation.
