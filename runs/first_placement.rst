First placement
===============

The first run of the flow through detailed placement took the RTL of
three lanes from synthesis (76,253 cells) to 79,677 placed cells at
53.8% utilisation, in a core of 205.7 x 146.9 um from 52% starting
utilisation at 1.4:1. Placement took 1,249 s on four threads. The
floorplan check passed every item, with the operand file's flip-flops
at 42.4% density in their region.

Setup misses by 237 ps. All of the worst endpoints lie in the gather
scheduler's one-cycle loop (DR-1):

.. code-block:: text

   worst slack max -237.06
   tns max -117732.35
   Startpoint: u_search.u_gather_scheduler.a_word[30]_reg
   Endpoint: u_search.u_gather_scheduler.entry_valid[0]_reg
       1009.6   data arrival time
        772.6   data required time

.. list-table:: Worst endpoint groups
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
   * - scheduler entry valid bits
     - 16
     - -237.1
   * - bank address and chip enable pins
     - 80
     - -226.5
   * - scheduler allocation, stored words, protection, keep bits
     - about 400
     - -226 to -145
   * - bank writer state behind the write accept
     - 13
     - -196 to -130
   * - operand file entries (bank read data)
     - 156
     - -70.1
   * - ingest powers and scaler partial products
     - 37
     - -50 to -12

The loop path is about 45 cells deep, and placement added about 190 ps
to what synthesis-time timing of the search path had shown. The bank
writer misses because the write accept leaves the loop late and passes
through the writer's pointer and credit logic. The RTL was changed at
each of these groups. Hold, global routing and the FF corner were not
run.
