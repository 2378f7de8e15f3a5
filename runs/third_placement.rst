Third placement
===============

The RTL of commit 4309fd6 registers more of the scheduler's allocation a
cycle ahead (the dead-landing mask, a fresh flag per bank and the
group-parity classes) and ORs the bank write address into a read address
that is zero on idle banks. Every replacement decision is the cycle
model's, and the workload still takes 12,005 cycles a segment. Before
placement the worst search-path endpoint had moved from +64.5 ps to
+126.0 ps. The flow was unchanged from the second placement, on four
threads.

.. code-block:: text

   worst slack max -0.17
   tns max -0.17
   Startpoint: u_search.u_gather_scheduler.pending_same[4]_reg
   Endpoint: u_search.u_gather_scheduler.stored_valid[13]_reg

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - second placement
     - third placement
   * - cells after synthesis
     - 80,386
     - 81,308
   * - placed cells
     - 80,994
     - 81,737
   * - core (um)
     - 210.5 x 151.2
     - 210.8 x 151.2
   * - utilisation at the floorplan, placed
     - 51.7%, 52.7%
     - 51.8%, 52.7%
   * - SLVT share
     - 1.3%
     - 1.9%
   * - WNS (ps)
     - -2.8
     - -0.2
   * - TNS (ps)
     - -8.3
     - -0.2
   * - failing endpoints
     - 4
     - 1
   * - operand file region density
     - 41.2%
     - 42.1%

.. list-table:: Five worst paths
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``pending_same[4]``
     - ``stored_valid[13]``
     - -0.2
   * - ``stored_valid[10]``
     - ``landing[0][20]``
     - 0.7
   * - ``stored_valid[10]``
     - bank 6 address pins
     - 1.3
   * - ``stored_valid[10]``
     - ``landing[0][43]``
     - 1.8
   * - ``stored_valid[10]``
     - ``landing[0][60]``
     - 1.8

All five lie in the scheduler (``u_search.u_gather_scheduler``). Run
times were 125 s for synthesis, 19 s for the floorplan, 12 s for the scan
swap, 98 s for the power grid, 856 s for global placement and 229 s for
repair and detailed placement. The floorplan check passed every item.

.. list-table:: Operand file ports at SS (scripts/file_ports.tcl)
   :header-rows: 1

   * - port
     - path
     - worst slack (ps)
   * - write 0 to 7
     - bank read data into the entries
     - 202.0, 212.8, 278.1, 283.1, 359.9, 378.3, 365.5, 343.6
   * - read 0 to 5
     - read select into the lane register
     - 94.1, 92.4, 99.3, 152.8, 146.8, 136.5
   * - read data, lanes 0 to 2
     - entries into the lane register
     - 325.9, 335.1, 322.8

Hold, the FF corner, the clock tree and global routing were not run.
