Trial synthesis at three and four lanes
=======================================

The whole design was synthesised with the flow's own script
(``flow/synth.tcl``) at three and four lanes, with the ingest, search
and result paths as they stood before the search path's last revision.
The lane count was set on Yosys's command line, since the testbench may
not override it.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
     - area with macros (um²)
     - cycle model, cycles a segment
   * - 3
     - 74,811
     - 7,481
     - 14,804
     - 12,005 (1.099)
   * - 4
     - 85,676
     - 7,784
     - 15,965
     - 9,395 (1.147)

Both counts lie well above the target of about 50,000 placed cells, and
both lane counts meet the cycle bound of 1.22 in the gather cycle model.
Three lanes come nearer the target, so ``LANES`` defaults to 3. The
ingest path alone synthesised to 27,728 cells, and the search path to
about 38,000 at four lanes, of which the operand file took 16,220. Of
the 74,811 cells at three lanes, 7,479 are BUFx2 buffers that ABC's
buffering pass inserts.

The size target is missed by half. The standard-cell area (about
8,900 um² at three lanes) is also above the plan's estimate of
5,000 um² ± 30%. Five and six lanes were not synthesised, because the
cycle model puts both above the bound.
