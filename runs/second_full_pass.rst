Second full pass
================

Pass C is the first run of the flow with every closure change in it:
the power grid with stacks along each macro supply pin and M8 straps
joined to their rails (closure_drop), the scheduler loop's registers
held together in global placement and the setup margins (closure
placement), the chain order (closure_scan), the clock tree with the
scheduler's own branch and a driver beside each SRAM clock pin
(closure_tree), full setup repair at global routing, and the ECO stage
on the routed database (closure_eco).

It was built in ``build/flow`` from an empty folder with ``make``, on
the flow of commit 09ca6af. The stages up to the clock tree ran before
two later changes to ``flow/config.tcl``, which raised
``route_threads`` to 12 and added ``eco_setup_margin``. Only the
detailed route and the ECO stage read them, so make was told to keep
the earlier databases (``make -o``) instead of building them again.
The global route ran twice, as below.
Thread counts are those of ``flow/config.tcl``: 4 for every stage but
detailed routing and the ECO stage, which take 12.

Placement and the tree
----------------------

Figures are the stage reports (setup at SS in ``func``, placement
parasitics, ideal clocks before the tree).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - area
   * - global placement
     - 773
     - -113.9
     - -37,168
     - not judged
     -
   * - detailed placement
     - 237
     - -4.2
     - -10.9
     - not judged
     - 16,963 um², 53%
   * - scan stitching
     - 117
     - -12.9
     - -251
     - not judged
     - 1,011 hop buffers
   * - clock tree, before repair
     -
     - -132.2
     - -9,249
     - -88.9
     -
   * - clock tree, after repair
     - 3,578
     - -14.8
     - -161
     - +10.0 (FF)
     - 17,564 um², 55%, 2,627 hold buffers

Detailed placement missed the trial's +8.7 ps: the same loop placement
on the new grid gave -4.2 ps, with the worst path now from
``stored_valid`` to the enable of a clock gate in the slot generator,
which is not among the held registers. The trial used pass B's grid,
and the routability-driven placer reads the grid's blockages.

The tree's repair found 1,397 hold endpoints and inserted 2,627 hold
buffers, against 4,008 endpoints and 4,827 buffers in pass B. Setup
repair took the tree from -132.2 ps, on the enable of the scheduler's
``u_a_gate`` clock gate, to -14.8 ps. That gate's clock pin is at
201.8 ps while the scheduler branch launches at about 357 ps, so
enable paths from the loop lose about 150 ps against the gate's own
check.

``scripts/clock_tree_report.tcl`` on ``4_cts.odb``, one corner a
session, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, min / mean / max (ps)
     - 303.0 / 363.7 / 458.3
     - 234.5 / 275.3 / 351.1
     - 195.6 / 225.4 / 290.4
   * - worst clock-pin slew (ps)
     - 43.7
     - 37.7
     - 35.2
   * - loop launch minus capture, up to (ps)
     - 16.7
     - 12.1
     -
   * - SRAM clock against the mean of its feeding registers (ps)
     - -6.0 to +22.7
     - -3.2 to +18.7
     -

No clock pin is over 50 ps at any corner. The buffer inputs inside the
tree read up to 82.2 ps at TT (a driver beside an SRAM clock pin), which
sign-off's clock-pin item does not judge.

Global route
------------

The first attempt repaired every endpoint on global-route parasitics,
to a margin of 10 ps. After 45 minutes its repair had not printed its
first progress line, which comes every 2,000 moves, and the run was
stopped. The stage went back to repairing the worst endpoint, and the
ECO stage repairs every endpoint on extracted parasitics instead.

.. list-table::
   :header-rows: 1

   * - figure
     - pass B
     - pass C
   * - wire after global routing
     - 798,392 um
     - 809,589 um
   * - overflow
     - 0 on every layer
     - 0 on every layer
   * - setup WNS before repair (global-route parasitics)
     - -65.7 ps
     - -60.2 ps
   * - setup WNS / TNS at the end of the stage
     - -20.0 ps / -604 ps
     - -20.7 ps / -956 ps
   * - hold buffers added
     - 376
     - 136
   * - stage time
     - 1,027 s
     - 1,350 s

Detailed route
--------------

Fill went in first, then the router took 77 minutes on 12 threads,
with a peak of 35.5 GB. Its violations went 40,230, 10,596, 9,151, 535,
49, 5, 5, then 0. Pass B, on 8 threads, took 99 minutes and went
37,318, 9,543, 7,816, 418, 9, then 0.

ECO stage
---------

On the routed database, extracted in a session of its own and read at
both corners, the ECO stage read setup -31.1 ps (TNS -1,247 ps, 392
endpoints) and hold +1.4 ps. The worst endpoint was an address pin of
bank 5 (``u_bank[5].u_sram.u_ram/addr_in[4]``), and the scheduler
loop's registers followed. Pass B's routed database read -29.7 ps,
-1,124 ps and +1.8 ps with the same extraction, so setup after routing
is where pass B's was.

Its setup repair, to a margin of 20 ps, took about 33 minutes (the
trial on pass B, at 5 ps and 156 endpoints, took 5.7). It ended at
+7.5 ps on its own estimate, with 19 endpoints under the margin, after
inserting 222 buffers, resizing 1,649 cells and cloning 7. Hold repair
added 106 buffers. 1,735 cells were added, resized or moved, and 4,188
nets were left to route again.

The stage was run again on the same routed database, and its repair
gave the same figures to the digit. Its detailed route went 11,533,
then 1,015 violations in its first two passes. In the third it stopped
with DRT-1231 on a pin whose net the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingest.u_median_sorter.rank\[0\]\[3\]_reg/SI does not have access point
   rerouting _002539_ for u_ingest.u_median_sorter.rank\[0\]\[3\]_reg/SI

The stage destroyed that net's wires and started the route again from
its first pass. The second route went 12,520, 2,028, 1,774, 990 and 959
violations in five passes over 46 minutes, and then held 959 through
the remaining 59 passes, each of which took under a second. The stage
wrote ``5_3_eco.odb`` with them: 457 metal spacing, 270 end-of-line
keep-out, 165 shorts, 49 end-of-line spacing, 15 cut spacing and 3 cut
shorts, spread over the die. On its own extraction of that database
setup read -12.9 ps (TNS -96.7 ps) and hold +9.1 ps. The stage took
7,032 s. Its figures were not judged by sign-off, since the route is
not clean.

Route cleanup trial
~~~~~~~~~~~~~~~~~~~

A scratch script read that database, removed the fill, destroyed the
wires of the 689 signal nets named in the router's violation report and
ran the detailed router again with the stage's settings on 12 threads.
It went 8,388, 760, 451, 17, 1, 1 and 0 violations in seven passes and
41.6 minutes, with a peak of 33.2 GB. The database was then filled and
written (``build/pass_c_clean``) and judged by sign-off, as below. The
script is not part of the flow.

Sign-off items before the ECO stage
-----------------------------------

So that the classes other than setup could be judged while the ECO
stage ran, the final stage was run on the routed database in a folder
of its own (``build/pass_c_pre``, with ``5_2_route.odb`` standing in for
the ECO checkpoint), the GDS streamed, and ``signoff run --only
clocks,ir,slack`` run on it. Its verdict is SIGNOFF FAIL, because five
rows of ``signoff/pending`` no longer had anything failing under them,
and the rows were removed.

.. list-table::
   :header-rows: 1

   * - item
     - pass B
     - pass C before the ECO stage
   * - setup, func, SS
     - -29.7 ps, 156 endpoints, -1,124 ps
     - -31.1 ps, 138 endpoints, -1,247 ps
   * - setup, func, TT / FF
     - +140.2 / +195.0 ps
     - +140.7 / +181.0 ps
   * - hold, SS / TT / FF, both modes
     - +18.2 / +9.4 / +1.8 ps
     - +6.9 / +5.3 / +1.4 ps
   * - setup, shift, SS
     - +2,443.6 ps
     - +2,418.0 ps
   * - clock-pin slew at TT
     - 86.6 ps, 19 pins over 60
     - 47.5 ps, none over
   * - port register skew, clk, SS
     - 44.5 ps against 41.65
     - 32.7 ps, 0 of 183 over
   * - static drop, VDD / VSS
     - 6.8% / 8.1%
     - 1.33% (9.3 mV at the driver beside the block buffer's clock pin) / 0.86% (6.0 mV at the hit queue)

The worst setup path runs from ``stored_valid[2]`` to bank 5's
``addr_in[4]``. Of the 138 failing endpoints, the rest are the loop's
own registers. Not run on this database: design, function, equivalence,
structure, DRC, LVS, antenna, power and the own checks.

Clean rebuild, stopped
----------------------

``make signoff`` was started in a fresh clone of commit 23d139b with no
``build`` folder, on the same machine. Every database it wrote matched
pass C's byte for byte (SHA-256) through the tree: ``1_synth.v``, the
floorplan, scan, grid, global placement, placement, stitching,
``4_1_tree.odb`` and ``4_cts.odb``. The tree took 4,809 s there against
3,578 s in pass C, since the ECO stage of pass C ran beside it. The run
was stopped in global routing once pass C's ECO stage had ended with
959 violations, because the clean run would have repeated that stage
exactly.

ECO by threshold-voltage swaps
------------------------------

ASAP7's three flavours of a cell share their footprint and pins, and
differ only in the implant layers, so a swap keeps every wire. A
scratch session repaired pass C's routed database with
``repair_timing -sequence vt_swap`` and every other move turned off, to
the stage's margin of 20 ps. It swapped 1,050 cells in about 18 minutes,
read -18.8 ps on its own estimate and left hold at +1.4 ps.

The ECO stage was changed to repair setup this way, and to route only
when hold repair adds cells. On pass C it took 753 s, routed nothing,
and read -26.4 ps (TNS -290.5 ps) on its own extraction, against -18.8
ps on the repair's estimate: the repair re-estimates every net whose
load it changes from placement, although the wire stays. A second round
of swaps on the extracted result added 366 swaps and read -19.8 ps on
its estimate and -26.3 ps extracted, so the swaps are spent. The worst
paths end at the enables of the scheduler's clock gates
(``u_slot_generator.u_stage_2_gate``, ``u_a_gate``) and at the loop's
``landing`` registers.

Full sign-off runs of both ECO variants found a second failure, which
pass C's routed database already had: 13 inputs fed by one placement
buffer (``place10669``, BUFx10, 81 loads) are over the fast corner's
slew limit of 320 ps, by up to 4.8 ps. The flow's own timing shows the
same 13 pins. A swap of the driver to its SLVT flavour left 9 over.
``repair_design`` on the routed database split the net with one buffer
and cleared them on its estimate. The ECO stage now runs it after the
swaps, and reroutes the nets named in any violations that the router
leaves.

.. list-table:: Sign-off of the ECO variants on pass C's routed database
   :header-rows: 1

   * - figure
     - full repair, route and cleanup (``build/pass_c_clean``)
     - swaps only (stage of commit 41e0dc1)
   * - setup, func, SS
     - -11.3 ps, 19 endpoints, TNS -63.7 ps
     - -26.4 ps, 42 endpoints, TNS -290.6 ps
   * - worst setup path
     - ``pending_same[1]`` to ``landing[1][43]``
     - ``stored_valid[2]`` to the enable of ``u_stage_2_gate``
   * - hold, FF / SS / TT
     - +8.6 / +16.7 / +12.0 ps
     - +1.4 / +6.9 / +5.3 ps
   * - slew at FF, limit 320 ps
     - 10 pins over, worst 324.5 ps
     - 13 pins over, worst 324.8 ps
   * - ECO stage time
     - 7,032 s, then 2,496 s of cleanup route
     - 753 s
   * - verdict
     - SIGNOFF FAIL: electrical, record; open: slack
     - SIGNOFF FAIL: electrical, record; open: slack

Every other check passed in both runs, DRC, LVS, drop and clocks
among them. ``record`` failed because the wire length (about 656,000
um) differs from pass B's figure in ``runs/signoff.csv`` by more than
its tolerance. The full repair gains 15 ps over the swaps, but its
stage takes about 2.6 hours, and the clean run of the whole flow would
then outlast a working session. The flow keeps the swaps.

Final database
--------------

The final database of pass C is the one written by the ECO stage of
commit 41e0dc1 (swaps only), with the final stage, GDS and views of the
same flow, in ``build/flow``. A full ``signoff run`` judged it:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 13 pins over; worst _127761_/A1 0.3248 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.026389 ns (at least 0), u_search.u_gather_scheduler.stored_valid[2]_reg/QN to u_search.u_gather_scheduler.u_slot_generator.u_stage_2_gate.u_icg/ENA; 42 of 18398 endpoints miss, by 0.2906 ns in all
   FAIL  record       16 of 17 items passed
           fail wire_length_um: 6.5583e+05, recorded as 6.4232e+05 (within 1.28e+04)
   SIGNOFF FAIL durazno_hse (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - pass B
     - pass C, final
   * - setup, func, SS
     - -29.7 ps, 156 endpoints, -1,124 ps
     - -26.4 ps, 42 endpoints, -290.6 ps
   * - setup, func, TT / FF
     - +140.2 / +195.0 ps
     - +140.7 / +181.0 ps
   * - hold, SS / TT / FF, both modes
     - +18.2 / +9.4 / +1.8 ps
     - +6.9 / +5.3 / +1.4 ps
   * - clock-pin slew at TT
     - 86.6 ps, 19 pins over 60
     - 47.5 ps, none over
   * - port register skew, clk, SS
     - 44.5 ps against 41.65
     - 32.7 ps
   * - static drop, VDD / VSS
     - 6.8% / 8.1%
     - 1.33% / 0.86%
   * - slew at FF, limit 320 ps
     - met
     - 13 pins over, worst 324.8 ps
   * - power at TT on the workload
     - 99.0 mW
     - 99.3 mW
   * - cells, utilisation
     - 90,274, 55.6%
     - 88,211, 55.2%
   * - DRC, LVS, router
     - clean
     - clean

The own checks passed on this database (runs/own_checks.rst). The
record item compares with ``runs/signoff.csv``, which still holds pass
B's figures, since this run was made without ``--record``.

Stage times of pass C, in seconds, on the threads of
``flow/config.tcl``: synthesis 134, floorplan 13, scan 8, grid 111,
global placement 773, placement 237, stitching 117, clock tree 3,578,
global route 1,350, detailed route 4,707, ECO stage by swaps 753, final
232. Hold buffers: 2,627 at the tree, 136 at global routing and none in
the ECO stage.

ECO stage with slew repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of commit 8b8991e adds ``repair_design`` after the swaps
and reroutes the nets named in leftover router violations. On pass C it
made the same 1,050 swaps and inserted one buffer on the slow net, so
that two nets had to be routed again. The router's first pass over the
die left 377 violations, whose cause was not traced, and its second pass stopped with DRT-1231 on
``u_ingest.u_median_sorter.rank[0][3]_reg/SI`` again, so the stage
rerouted that pin's net and started over. The second route went 716
and then 676 violations in its first two passes, falling slowly as the
full repair's route had before it stuck at 959, and it was stopped
there, since its cleanup route, final stage and sign-off could not
have finished within the working session. The stage has no result. Commit c0b40ff also repairs slew at
global routing to a 10% margin, which no run had used by then; the
clean sign-off run used it (run record "Clean sign-off run").
