Clean sign-off run
==================

What was run
------------

``make signoff`` started at commit 0b571dd in a fresh clone with an
empty build folder, on the threads of ``flow/config.tcl``. Its stages
ran from synthesis to detailed routing. Every database through
``4_cts.odb`` equalled pass C's (SHA-256), as in the clean rebuild of
the second full pass, and global routing ran with the slew margin of
10% of commit c0b40ff for the first time.

While detailed routing ran, the ECO stage of that commit was judged
unable to finish within the session (below), and commits f41f8bd and
e2b1379 took ``repair_design`` out of it and added the slew item to the
pending list. They change ``flow/eco.tcl`` and ``signoff/pending``
only. A watcher script stopped the run once ``5_2_route.odb`` was
written, brought the clone to e2b1379, and went on with the recipe of
``make signoff`` without its first line (the removal of the build
folder): ``make gds views``, then
``signoff run signoff/durazno_hse.toml --record -D flow=build/flow``,
then ``make -k own-checks``. The content stamps of every stage before
the ECO stage were unchanged by those commits, so make kept those
databases and rebuilt the ECO stage and everything after it.

The stop missed the first run's ECO process, which ran for 71 s beside
the new ECO stage, extracted ``5_2_route.odb`` to the same SPEF file,
and then failed on reading that file while the new stage was writing
it (STA-1670). The SPEF that the new stage read equals a fresh
extraction of ``5_2_route.odb`` apart from its date line (``cmp`` after
removing line 3), and the earlier process wrote no database.

The result is thus what a clean ``make signoff`` of e2b1379 builds (and,
after the rebuild below, of ac2fedf), but it was not made in one
invocation from an empty folder. The release run (run record "Release
run") then made it, at commit 8b22d9b, and built the same databases.

Stage times, in seconds: synthesis 114, floorplan 11, scan 7, grid 93,
global placement 630, placement 204, stitching 106, clock tree 3,427,
global route 1,274, detailed route 4,304, ECO stage 484, final 191.
Hold buffers: 2,627 at the tree, 136 at global routing, none in the ECO
stage (2,763 in all).

Global routing with a slew margin
---------------------------------

With ``repair_design -slew_margin 10`` global routing found 7 nets over
the reduced limit and inserted 11 buffers, against 6 nets and 7
buffers in pass C. Setup repair and hold repair then ran as in pass C
(436 failing endpoints before repair, 136 hold buffers). The net that
failed the fast corner's slew limit at sign-off in pass C,
``net10669`` behind ``place10669`` (BUFx10, 80 loads), was not among
them: in ``5_1_grt.odb`` it still has its 80 loads, since its estimate
at global routing lies under the margin.

The slew on that net
--------------------

On pass C's final database with its SPEF, at FF (``report_checks``
through ``place10669/Y``): the driver's output slew is 22.0 ps with
84.4 fF of load, of which 24.3 fF is wire, and the loads see 225 to
325 ps with up to 73 ps of wire delay. The slew is thus the wire's
resistance over the spread of 80 loads (from about (123, 60) to
(151, 86) um), which a stronger or faster driver cannot mend: the
driver swapped to SLVT gives 322.7 ps, with 9 inputs still over. Only
a buffer that splits the loads serves, and a buffer needs a route.

The route of the ECO stage
--------------------------

On pass C, the ECO stage of commit 8b8991e inserted that buffer and
rerouted two nets. The router's first pass over the die reported 377
violations (338 of them M1 and M2 metal spacing) and its second 338;
the third stopped with DRT-1231, and after a restart the route held
716 and then 676 violations (record of the second full pass). The
cause was not traced: two runs of the router's own check
(``drt::check_drc``) on pass C's routed database, beside this run's
detailed route, stopped at their memory caps of 9 and 12 GB without a
result. Since that route was not expected to converge within the
session, the ECO stage now makes only the swaps and hold repair,
which change no wire when no hold buffer is needed, and the slew item
stands in ``signoff/pending`` with its three attempts: the slew margin
at global routing, ``repair_design`` with a route in the ECO stage, and
the driver swap. The fix belongs to placement, whose repair should
split a net of this spread before routing.

ECO stage
---------

On the stage's own extraction the routed database read -33.9 ps setup
(TNS -1,117.7 ps) and +1.6 ps hold. The stage made 1,002
threshold-voltage swaps, found no hold violation, and changed no wire,
so it did not route: -29.5 ps setup, TNS -282.8 ps. It took 484 s.

First sign-off run
------------------

``signoff run --record`` on the final database, in the clone at commit
e2b1379, ended:

::

    SIGNOFF FAIL durazno_hse (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- ``electrical`` failed only on the pending row that commit f41f8bd had
  added for the fast corner's slew: nothing failed under it. The slew
  limit is met at every corner, at most 310.1 ps at SS and 295.9 ps at
  FF against 320 ps, so the margin at global routing served, although
  the net of pass C kept its 80 loads there. Why that net now stays
  under the limit (its route differs from pass C's) was not traced.
- ``lock`` had nothing to compare, since the clone had no
  specification folder beside it.
- ``record`` wrote ``runs/signoff.csv`` and compared nothing.

The own checks passed on this database (``make -k own-checks``, exit 0).

Commit ac2fedf then dropped the slew row, brought the setup row to this
run's figure, and reworded the ECO stage's comment. The clone was
brought to ac2fedf, with the specification folder linked beside it,
and the rest of the recipe ran again: make rebuilt the ECO stage and
everything after it, since the ECO script's content had changed.

Release sign-off run
--------------------

``signoff run signoff/durazno_hse.toml --record -D flow=build/flow`` at
commit ac2fedf, on the rebuilt final database, ended:

::

    SIGNOFF OPEN durazno_hse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ECO database, final database, GDS and four Liberty views were equal
(SHA-256) to those of the first sign-off run, and its figures equal
that run's apart from the simulation's run time. ``lock`` passed. The
one open item is setup at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - clean sign-off run
   * - setup, func, SS
     - -29.5 ps, TNS -282.8 ps, 40 of 18,398 endpoints (pending); worst
       ``stored_valid[9]_reg`` to ``u_slot_generator.u_stage_2_gate`` ENA
   * - setup at TT and FF
     - +143.2 and +183.6 ps
   * - hold at FF, SS, TT (both modes)
     - +1.6, +7.1, +6.1 ps
   * - shift setup at SS
     - +2,418.4 ps
   * - clock slew at TT
     - 47.6 ps
   * - port register skew, clk, SS
     - 32.5 ps
   * - static drop
     - VDD 1.33% (9.3 mV), VSS 0.86% (6.1 mV)
   * - slew at SS and FF, limit 320 ps
     - 310.1 and 295.9 ps
   * - power at TT on the workload
     - 99.3 mW, 62.9 mW of it in the SRAMs
   * - cells, utilisation
     - 88,215, 55.2%
   * - wire, M7
     - 655,695 um, 705.0 um on M7
   * - DRC, LVS, router
     - clean (the deck on 71 of 352 windows)

The run wrote ``runs/signoff.csv``. The own checks then passed again
(run record "Own checks").
