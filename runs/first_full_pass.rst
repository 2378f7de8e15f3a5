First full pass
===============

The RTL and constraints of commit 708fb10 were taken from synthesis
through scan stitching, the clock trees and global routing on four
threads, and through detailed routing on eight. Two databases were built
side by side. Pass A used the flow of commit fc329a1. Pass B started
from the same netlist with two later changes: a buffer beside the last
flop of each chain, and power straps on M8 lengthened over the grid's
own via stacks at their ends. Everything below the placement is the same
in both passes, since synthesis and placement repeat exactly.

Placement
---------

A fresh synthesis gives 81,284 cells, and two runs gave the same
netlist. The placement reaches setup with ideal clocks.

.. code-block:: text

   worst slack max 0.97
   tns max 0.00

It holds 81,454 standard cells besides taps and the ten macros.

Scan stitching
--------------

The first stitch put only 10 flops on chain 7 and the other 167
``lite_clk`` flops on chain 6. The registers of ``lite_clk`` were found
by OpenSTA's names, which lack the escaped brackets of the database's
names, so every bit of a bus was missed. The scan shift script caught it
(runs/own_checks.rst). The names are now taken from the database.

``scan_en`` had no buffer and 8,882 loads. Timed as a ``func`` input at
833 ps, the repair built a string of 20 buffers and the path failed by
1,587 ps. Sign-off holds ``scan_en`` by case analysis in both modes, so
its own paths are timed in neither. The flow frees it only so that the
shift paths through SI get hold repair, and bounds it by
``set_max_delay 3000``, the shift period less the shift mode's input
delay. A false path was tried first and left 8,882 unconstrained
endpoints. A multicycle path of six ``clk`` cycles was tried next and
gave a 3.5 ns hold requirement into the ``lite_clk`` flops, whose cycles
are twice as long.

The chains end at the north edge and the scan outputs leave from the
south, so the last flop of each chain drove about 105 um of wire.

.. code-block:: text

   20.1  259.1  155.9  155.9 ^ u_search.u_gather_scheduler.landing[1][21]_reg/QN (SDFHx1_ASAP7_75t_L)
                      -86.5   slack (VIOLATED)

A buffer beside the last flop (pass B) takes that wire off the flop's
functional net.

.. list-table:: Stitching
   :header-rows: 1

   * - figure
     - pass A
     - pass B
   * - chains 0 to 6
     - 1,230 or 1,231 flops
     - 1,230 or 1,231 flops
   * - chain 7
     - 177 flops
     - 177 flops
   * - scan wire between flops
     - 2,435 to 2,753 um a chain, 55 hops over 10 um
     - same
   * - WNS, TNS (ps)
     - -86.5, -13,119
     - -17.8, -1,657

Clock trees
-----------

The tree builder ran with BUFx4, BUFx8 and BUFx12f (LVT), the clock wires
estimated on M5 and the SRAM clock pins held out. At the registers that
exchange data ``clk`` arrived at 336.3 ps and ``lite_clk`` at 170.3 ps.
Six BUFx4 at the ``lite_clk`` root, 30 ps each, brought it to 328.0 ps.
The stage took 44 minutes, most of it in the setup repair.

.. code-block:: text

   Clock clk
    351.31 source latency u_search.u_gather_scheduler.stored_valid[7]_reg/CLK ^
   -167.73 target latency u_ingest.u_bank_writer.u_write_gate.u_icg/CLK ^

Right after the tree, setup failed by 128.6 ps in the scheduler's
one-cycle loop. The launching flop saw 344 ps of insertion and the
capturing one 281 ps, which the ideal clocks of placement did not show.
Hold failed at 4,008 endpoints at FF, by up to 79.8 ps. Of the endpoints
that one report listed, 1,045 were scan inputs, 472 SRAM inputs and 413
data inputs. The SRAMs hang on register leaves at 255 ps, and the bank
writer's gated flops that feed them see 168 ps.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - figure
     - pass A
     - pass B
   * - setup after the tree, WNS (ps)
     - -128.6
     - -122.7
   * - setup after repair, WNS and TNS (ps)
     - -17.6, -662
     - -17.3, -432
   * - hold buffers
     - 4,787
     - 4,827
   * - utilisation
     - 56%
     - 56%

Global routing
--------------

Global routing ended without overflow on any layer, so the operand
file's region is clear as well (DR-10).

.. code-block:: text

   M2              709127        353871           49.90%             0 /  0 /  0
   M3              972430        386767           39.77%             0 /  0 /  0
   M4              727626        241646           33.21%             0 /  0 /  0
   M5              794392         60797            7.65%             0 /  0 /  0
   M6              612296         54151            8.84%             0 /  0 /  0
   M7              373595           172            0.05%             0 /  0 /  0
   Total          4189466       1097404           26.19%             0 /  0 /  0

On global-route parasitics setup read -66.1 ps and hold -0.7 ps before
the stage's own repair.

Pass A used the stage's first form, which repaired setup at every
failing endpoint. Its repair had run for over 40 minutes when it was
stopped. Pass B's first global route reached the end of its repairs and
then stopped at the fill, which listed the LVT filler alone.

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Fill now lists every flavour and runs at the start of detailed routing,
after the global route is saved, and setup repair at global route works
on the worst endpoint only. Pass B's second global route took 17
minutes.

.. list-table:: Global route, pass B
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, TNS (ps)
     - -65.7, -7,074
     - -20.0, -604
   * - hold WNS (ps)
     - -0.4
     - 376 hold buffers added, not reported after
   * - utilisation
     - 56%
     - 56%
   * - overflow
     - none
     - none

Detailed routing of pass B first stopped at once on an option that the
router no longer takes.

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are now set by ``set_routing_layers`` ahead of the router.
