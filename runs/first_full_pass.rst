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

Detailed routing and sign-off
-----------------------------

Detailed routing of pass B, with 145,588 filler cells placed first, took
99 minutes on eight threads and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37318.
   [INFO DRT-0199]   Number of violations = 9543.
   [INFO DRT-0199]   Number of violations = 7816.
   [INFO DRT-0199]   Number of violations = 418.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/durazno_hse.toml -D flow=build/flow_b -j 8
--record`` then ran every check on the final database and its GDS. It
ended in SIGNOFF FAIL, with 24 checks passed and structure, ir, slack
and clocks failed.

.. code-block:: text

   fail setup/func/SS: -0.029657 ns (at least 0), u_search.u_gather_scheduler.landing[1][49]_reg/QN to u_search.u_gather_scheduler.b_stored[1][14]_reg/D; 156 of 18398 endpoints miss, by 1.124 ns in all
   fail port_skew/func/SS/clk: 0.044466 ns (at most 0.04165), u_search.u_operand_file.g_entry[6].value[37]_reg/CLK at 0.3345, mean 0.2901; 1 of 183 port registers over
   fail slew/func/TT: 86.558 ps (at most 60), u_result.u_queue.read_valid_reg/CLK; 19 of 8791 pins over
   fail drop/VDD: 6.815 % (at most 3), 47.7 mV at u_result.u_queue.u_hit_queue.u_ram (209.936, 10.704)
   fail drop/VSS: 8.1404 % (at most 3), 57 mV at u_result.u_queue.u_hit_queue.u_ram (209.936, 9.936)

The structure check listed the 22 outputs that the specification holds
at zero and the 16 inputs that it ignores. They are now listed under
``[[allow]]`` with their reasons, and a run of that check alone passed.
The other failures stand in signoff/pending. DRC found no marker beyond
the 35,469 of the 15 rules that stock blocks break, on 71 of the die's
352 windows. None of them was M8.L.1, which a test stream of the
placed database with the earlier grid had shown. LVS, routing, equivalence with the RTL and
the synthesised netlist, gate-level simulation and power passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup WNS at SS, FF, TT (ps)
     - -29.7, +195.0, +140.2
     - +2,443.6, +2,695.2, +2,606.9
   * - setup TNS at SS (ps)
     - -1,124
     - 0
   * - hold WNS at SS, FF, TT (ps)
     - +18.2, +1.8, +9.4
     - +18.2, +1.8, +9.4
   * - clock arrival, clk and lite_clk at SS (ps)
     - 290.1, 293.8
     - 290.1, 293.8

.. list-table:: Block
   :header-rows: 1

   * - figure
     - value
   * - die
     - 215.136 x 155.520 um, 33,458 um²
   * - placed cells, cell area
     - 90,274, 11,668 um²
   * - utilisation
     - 55.6%
   * - wire length, vias
     - 642,315 um, 1,048,383
   * - overflow, router violations, DRC markers
     - 0, 0, 0
   * - power at TT on the workload
     - 99.0 mW, of which 63.0 mW in the SRAMs and 9.5 mW in the clock
   * - static drop
     - VDD 6.8%, VSS 8.1%
   * - SLVT share (own check)
     - 7.4% (6,705 of 90,274)

The project's own checks ran on the same database (runs/own_checks.rst).
All passed. The scan shift moved a pattern through the eight chains of
``6_final.v`` in 1,487 cycles. The ``lite_clk`` registers that exchange
data arrive 12.4 ps after those of ``clk`` at SS and 5.1 ps before them
at FF.

.. list-table:: Operand file ports, worst slack (ps)
   :header-rows: 1

   * - port
     - setup SS
     - hold FF
   * - write 0 to 7
     - 136.9, 143.4, 188.8, 209.7, 304.7, 342.9, 274.6, 239.1
     - 260.7, 240.3, 239.6, 224.7, 207.2, 179.9, 224.9, 226.9
   * - read 0 to 5 (select into the lane register)
     - 81.2, 49.8, 74.7, 70.2, 45.0, 86.1
     - 107.8, 99.9, 118.8, 107.6, 106.3, 96.7
   * - entries into lanes 0 to 2
     - 180.5, 202.5, 215.6
     - 106.3, 104.2, 97.7

At three lanes the file has eight write ports and six read ports. The
operand file's figures use the flow's own extraction with the same rules
as sign-off's.

Not done in this pass: the ECO stage on the routed database, the
hand-off views from the routed database, and ``make signoff`` from an
empty folder. The figures are those of pass B, whose scripts are those
of commit c1368e0 with the layer setting of commit d7c9593.
