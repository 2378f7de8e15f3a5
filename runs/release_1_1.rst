Release 1.1 run
===============

What was run
------------

``make signoff`` at commit fc94d78, in one invocation, in a fresh clone
of the repository whose ``build`` was a plain empty folder, with the
specification folder beside the clone so that ``lock`` had its
reference. The recipe removed ``build/flow``, built every stage from
synthesis to the final database, the GDS and the hand-off views, then
ran ``signoff run signoff/durazno_hse.toml --record -D flow=build/flow``
and ``make -k own-checks``. Nothing was stopped, resumed or changed
while it ran. The flow ran on the threads of ``flow/config.tcl`` (4,
and 12 for detailed routing and the ECO stage). While it ran, other
jobs shared the machine during its first stages (a sign-off run of
trial E3 of runs/closure_loop.rst and the continuous-integration
check); thread counts are fixed, so this changes times, not results.

Commit fc94d78 holds the flow of commit d9f46d1 (the ECO stage's swaps
of clock buffers and of slew drivers, runs/closure_loop.rst) and a
``signoff/pending`` with no row.

Verdict
-------

::

    SIGNOFF PASS durazno_hse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0. Every own check passed: the four-state
simulation (no control output unknown in 200 cycles after reset), the
scan shift through ``6_final.v`` (8 chains, 8,791 flops, 1,487 shift
cycles), the SLVT share (8,130 of 87,658 standard cells, 9.3%), the
operand file ports, the operand file region, and the lite_clk skew
(lite_clk mean less clk mean 14.7 ps at SS and -6.7 ps at FF, at most
30 ps). ``lock`` passed. The run rewrote ``runs/signoff.csv`` with its
figures, and that file is committed as the run wrote it. "record" is
not applicable in a run with ``--record``.

This is release 1.1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release run (1.0)
     - release 1.1 run
   * - setup, func, SS
     - -29.5 ps, TNS -282.8 ps, 40 of 18,398 endpoints
     - +1.4 ps, no endpoint failing; worst ``stored_valid[11]_reg`` to
       ``landing[0][56]_reg``
   * - setup at TT and FF
     - +143.2 and +183.6 ps
     - +126.8 and +170.8 ps
   * - hold at FF, SS, TT (both modes)
     - +1.6, +7.1, +6.1 ps
     - +0.6, +15.8, +10.7 ps
   * - shift setup at SS
     - +2,418.4 ps
     - +2,419.4 ps
   * - clock slew at TT
     - 47.6 ps
     - 54.3 ps
   * - port register skew, SS (clk, lite_clk)
     - 32.5 ps (clk)
     - 26.5 ps, 8.8 ps
   * - static drop
     - VDD 1.33% (9.3 mV), VSS 0.86% (6.1 mV)
     - VDD 1.32% (9.2 mV), VSS 0.86% (6.1 mV)
   * - slew at SS and FF, limit 320 ps
     - 310.1 and 295.9 ps
     - 300.3 and 312.6 ps
   * - capacitance, limit 23.0 fF
     - 12.8 fF
     - 12.2 fF
   * - power at TT on the workload
     - 99.3 mW, 62.9 mW of it in the SRAMs, 9.5 mW in the clock
     - 98.5 mW, 62.9 mW in the SRAMs, 8.7 mW in the clock
   * - cells, utilisation
     - 88,215, 55.2%
     - 87,658, 55.0%
   * - SLVT share (own check)
     - 9.7%
     - 9.3% (8,130)
   * - hold buffers
     - 2,627 at the tree, 136 at global routing
     - 2,262 at the tree, 126 at global routing (2,388), none in the
       ECO stage
   * - wire, M7
     - 655,695 um, 705.0 um on M7
     - 655,041 um, 709.8 um on M7
   * - operand file ports (own check)
     - write: setup 158.4 to 399.2 ps at SS, hold 156.2 to 207.2 ps at
       FF; read: setup 20.5 to 224.9 ps at SS, hold 76.0 to 122.2 ps at
       FF
     - write: setup 211.3 to 449.8 ps at SS, hold 133.1 to 212.6 ps at
       FF; read: setup 26.3 to 212.2 ps at SS (select paths 26.3 to
       70.6 ps), hold 88.5 to 139.1 ps at FF
   * - operand file region (own check)
     - no overflow; M2 the fullest at 84.1%
     - no overflow; M2 the fullest at 84.0%
   * - DRC, LVS, router
     - clean (the deck on 71 of 352 windows)
     - clean (the deck on 71 of 352 windows)

Setup at SS through the stages
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release run
     - candidate run (2328452)
     - release 1.1 run
   * - tree, after its repair (placement parasitics)
     - -14.8
     - +0.8
     - +0.8 (the same ``4_cts.rpt``)
   * - global route, after its repair
     - -20.7
     - -10.3
     - -10.3 (the same ``5_1_grt.rpt``)
   * - detailed route (extracted)
     - -33.9
     - -15.4
     - -14.0, TNS -234.1
   * - ECO stage (extracted)
     - -29.5
     - -10.2
     - +1.4, TNS 0; hold +0.6 ps
   * - sign-off
     - -29.5
     - -10.2
     - +1.4

The tree and global-route stages wrote the same reports (``4_cts.rpt``,
``5_1_grt.rpt``) and logs (``cts.log``, and ``global_route.log`` apart
from times and memory) as the candidate run's, and the databases from
``1_synth.v`` to ``3_3_stitch.odb`` are equal to its by SHA-256. The tree's database differs from the candidate run's in
2,955 bytes, while every instance, master, location, orientation and
connection read from the two is the same; the cause of the difference
was not traced. The detailed route then took its own course (40,454
violations after the first iteration against 39,658 in the candidate
run) and ended with none, at -14.0 ps, so the routed database is not
the one that trials E2 and E3 read.

The ECO stage on it: 532 swaps of data cells by ``repair_timing``, one
slew swap (``place13336`` to SLVT; no pin then over 304 ps), then
clock buffer moves ``delaybuf_16_clk`` to RVT (the clock gate
``u_previous_gate``), ``clkbuf_loop_13`` and ``clkbuf_loop_27`` to SLVT
(-3.8 to -1.4 ps), 177 more swaps of data cells, and ``clkbuf_loop_24``,
``clkbuf_loop_26`` and ``clkbuf_loop_6`` to RVT (-1.4 to +1.4 ps); 716
swaps in all, six of them clock buffers. The lowest hold slack at a
moved buffer's registers was 6.3 ps. No wire changed, and the stage
needed no route.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 114
   * - floorplan
     - 12
   * - scan insertion
     - 7
   * - power grid
     - 101
   * - global placement
     - 682
   * - detailed placement and repair
     - 213
   * - scan stitching
     - 108
   * - clock tree and repair
     - 3,243
   * - global routing and repair
     - 977
   * - detailed routing
     - 4,193
   * - ECO stage
     - 713
   * - final stage
     - 187
   * - GDS and views
     - 398
   * - ``signoff run --record``
     - 1,500
   * - own checks
     - 308
   * - in all
     - 12,668 (3 h 31 min)

The layout picture in the README (``doc/figures/layout.png``) was drawn
by ``scripts/layout_picture.py`` from this run's ``6_final.def``. It
draws cells only, and equals byte for byte the candidate run's picture
(``doc/figures/layout_candidate.png``), since the two runs' placements
are the same.

Continuous integration
----------------------

``.ci/run``, in a fresh clone with an empty ``HOME`` and only ``PATH``,
``PYTHON_EXE`` and ``FLOW_HOME`` set, passed at commit c8ef0db (the
flow of fc94d78 and the trial records) in 434 s and at commit 2caf57e,
which adds this record, in 449 s.
