Release run
===========

What was run
------------

``make signoff`` at commit 8b22d9b, in one invocation, in a fresh clone
of the repository whose ``build`` was a plain empty folder, with the
specification folder beside the clone so that ``lock`` had its
reference. The recipe removed ``build/flow``, built every stage from
synthesis to the final database, the GDS and the hand-off views, then
ran ``signoff run signoff/durazno_hse.toml --record -D flow=build/flow``
and ``make -k own-checks``. Nothing was stopped, resumed or changed
while it ran. The flow ran on the threads of ``flow/config.tcl`` (4,
and 12 for detailed routing and the ECO stage).

Commit 8b22d9b holds the flow of commit ac2fedf; the commits between
change documents only.

Verdict
-------

::

    SIGNOFF OPEN durazno_hse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0: the sign-off command's verdict is OPEN, not
FAIL, and every own check passed (four-state simulation, scan shift
through ``6_final.v`` in 1,487 cycles, SLVT share 9.7%, operand file
ports, operand file region, and the lite_clk skew at 11.6 ps at SS and
-11.4 ps at FF). ``lock`` passed. The one open item is setup at SS, the
row in ``signoff/pending``. ``runs/signoff.csv`` as the run rewrote it
equals the committed file, and sign-off's ``report.json`` equals the
clean sign-off run's apart from the checks' run times.

The block is not signed off.

Equal to the clean sign-off run
-------------------------------

Every database of the run, from ``1_synth.v`` to ``6_final.odb``, and
its GDS, SPEF (apart from the date line) and four Liberty views equal
those of the clean sign-off run (runs/clean_signoff.rst) by SHA-256. The
clean sign-off run was made in two parts at two commits; this run shows
that one invocation from an empty folder builds the same block, and its
figures are the same:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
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
     - 99.3 mW, 62.9 mW of it in the SRAMs, 9.5 mW in the clock
   * - cells, utilisation
     - 88,215, 55.2%
   * - wire, M7
     - 655,695 um, 705.0 um on M7
   * - operand file ports
     - write: setup 158.4 to 399.2 ps at SS, hold 156.2 to 207.2 ps at
       FF; read: setup 20.5 to 224.9 ps at SS, hold 76.0 to 122.2 ps at
       FF (own check's table, equal to the clean sign-off run's)
   * - operand file region
     - no overflow; M2 the fullest at 84.1%
   * - DRC, LVS, router
     - clean (the deck on 71 of 352 windows)

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 118
   * - floorplan
     - 12
   * - scan insertion
     - 7
   * - power grid
     - 93
   * - global placement
     - 640
   * - detailed placement and repair
     - 209
   * - scan stitching
     - 109
   * - clock tree and repair
     - 3,438
   * - global routing and repair
     - 1,277
   * - detailed routing
     - 4,221
   * - ECO stage
     - 469
   * - final stage
     - 193
   * - GDS and views
     - 307
   * - ``signoff run --record``
     - 1,482
   * - own checks
     - 299
   * - in all
     - 12,876 (3 h 35 min)

Hold buffers: 2,627 at the tree, 136 at global routing, none in the ECO
stage (2,763 in all), as in the clean sign-off run.

Continuous integration
----------------------

``.ci/run``, in a fresh clone with an empty ``HOME`` and only ``PATH``,
``PYTHON_EXE`` and ``FLOW_HOME`` set, passed at commit 8b22d9b in 420 s
and at commit ed163a5, which adds this record, in 423 s.
