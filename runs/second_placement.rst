Second placement
================

The RTL of commit 1eb6029 shortens the scheduler's loop (match against
the previous fetches, bank decodes and the operand file's write selects
registered at issue, a stored-valid register, victims counted in two
halves), takes the bank write accept through one flop, and deepens the
ingest and scaler pipelines. ABC's delay target was lowered from 833 to
660 ps, because it leaves out clock-to-output, setup, uncertainty and
wires. The flow was otherwise as in the first placement, on four
threads.

.. code-block:: text

   worst slack max -2.81
   tns max -8.30
   Startpoint: u_search.u_gather_scheduler.pending_release_reg
   Endpoint: u_search.u_gather_scheduler.landing[1][53]_reg

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - cells after synthesis
     - 76,253
     - 80,386
   * - placed cells
     - 79,677
     - 80,994
   * - core (um)
     - 205.7 x 146.9
     - 210.5 x 151.2
   * - utilisation placed
     - 53.8%
     - 52.7%
   * - SLVT share
     - 4.4%
     - 1.3%
   * - WNS (ps)
     - -237.1
     - -2.8
   * - TNS (ps)
     - -117,732
     - -8.3
   * - failing endpoints
     - 884
     - 4
   * - operand file region density
     - 42.4%
     - 41.2%

The four failing endpoints all start at ``pending_release`` in the
scheduler, and the fifth worst path (``pending_keep[6]`` to
``pending_allocated[6]``) has +0.6 ps. The run times were 111 s for
synthesis, 13 s for the floorplan, 8 s for the scan swap, 91 s for the
power grid, 892 s for global placement and 235 s for repair and detailed
placement. The floorplan check passed every item and ``signoff run
--early`` gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passed.

.. list-table:: Operand file ports at SS (scripts/file_ports.tcl)
   :header-rows: 1

   * - port
     - path
     - worst slack (ps)
   * - write 0 to 7
     - bank read data into the entries
     - 198.3, 212.3, 285.3, 295.4, 365.4, 362.3, 380.2, 363.6
   * - read 0 to 5
     - read select into the lane register
     - 92.0, 48.6, 120.6, 136.9, 100.7, 118.2
   * - read data, lanes 0 to 2
     - entries into the lane register
     - 312.5, 323.0, 317.4

At three lanes the file has eight write ports and six read ports. The
FF corner, hold, the clock tree and global routing were not run, so the
file's slacks at FF and its region's routing overflow are not known.
After this run the floorplan script failed on a netlist of another
size, because two abutting banks were rounded into each other (MPL-0041).
The bank channel is now a whole number of 10 nm steps.
