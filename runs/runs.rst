Runs
====

Every run that decided something is listed here, with its record beside
this table. Timing is setup at SS in ``func`` with 5% derates and 25 ps
uncertainty, ideal clocks and placement parasitics, unless the row or
the record says otherwise. Hold is not judged before the clock tree.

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
   * - `first_full_pass`_, placement
     - detailed placement
     - +1.0
     - 0
     - not run
     - not run
     - not run
     - 81,454 cells, 16,779 um², 53%
   * - `first_full_pass`_, pass A
     - global route (stopped in repair)
     - -17.6 after the tree
     - -662 after the tree
     - 4,787 buffers at the tree
     - none
     - not run
     - 56% after the tree
   * - `first_full_pass`_, pass B
     - sign-off
     - -29.7 (SS, func)
     - -1,124
     - +1.8 at FF
     - none
     - 0
     - 90,274 cells, 11,668 um², 55.6%

.. _trial_synthesis: trial_synthesis.rst
.. _first_placement: first_placement.rst
.. _second_placement: second_placement.rst
.. _third_placement: third_placement.rst
.. _first_full_pass: first_full_pass.rst
