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
