Runs
====

Every run that decided something is listed here, with its record beside
this table. Timing is setup at SS in ``func`` with 5% derates and 25 ps
uncertainty, ideal clocks and placement parasitics, unless the record
says otherwise. Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - `trial_synthesis`_
     - synthesis, 3 and 4 lanes
     -
     -
     - not run
     - not run
     - not run
     - 74,811 and 85,676 cells
   * - `first_placement`_
     - detailed placement
     - -237.1
     - -117,732
     - not run
     - 50 tiles (0.05%) in placement's estimate
     - not run
     - 79,677 cells, 16,263 um², 53.8%
   * - `second_placement`_
     - detailed placement
     - -2.8
     - -8.3
     - not run
     - not run
     - not run
     - 80,994 cells, 16,758 um², 52.7%
   * - `third_placement`_
     - detailed placement
     - -0.2
     - -0.2
     - not run
     - not run
     - not run
     - 81,737 cells, 16,802 um², 52.7%

.. _trial_synthesis: trial_synthesis.rst
.. _first_placement: first_placement.rst
.. _second_placement: second_placement.rst
.. _third_placement: third_placement.rst
